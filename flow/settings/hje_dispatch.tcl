# ------------------------------------------------------------------
# hje_dispatch.tcl
# Flow settings of the dispatch partition
# ------------------------------------------------------------------

# ==================================================================
# Synthesis
# ==================================================================
set synth_clock_ps           888.888
set synth_abc_load_ff        3.9
set synth_cell_target        20000

# ==================================================================
# Floorplan
# ==================================================================
# The width follows the queue row and the height the utilization
set floorplan_utilization    0.51
set floorplan_width          row
set floorplan_height         {}
set route_top_layer          M6

# SRAM classes by instance name, each taken in name order (lane, bank)
set macro_master             fakeregfile_64x64
set macro_class(queue)       *u_queue*
set macro_class(fifo)        *u_fifo*

# Channel unit and keep-out around each SRAM, in um
set macro_channel            4.0
set macro_halo               2.0

# Row pieces narrower than one M5 strap pitch and a strap pair could
# miss the grid, so they are cut
set row_min_width            3.1

# Queue pairs along the north edge, lanes 0 and 1 west and 2 and 3
# east of the tuple input, which enters through a gap of two channels.
# Result FIFOs along the south edge, each pair beside its lanes' result
# pins. The two SRAMs of a pair face one shared channel. Each row is an
# edge, its slots and an optional inset from the edge in um. A slot is
# class, orientation and channels before it, where * takes the spare
# width. The FIFO row stands 4.32 um off the edge, because the result
# pins above it need horizontal tracks on M2 and M4 to spread out.
# A FIFO channel carries the pins of two SRAMs and 67 result inputs
# with their registers, and at two units it overflowed vertically at
# y 12 um, so it takes three.
set macro_rows {
    {north {
        {queue MY 0} {queue R0 2} {queue MY 0} {queue R0 2}
        {queue MY 2} {queue R0 2} {queue MY 0} {queue R0 2}
    }}
    {south {
        {fifo  MY 0} {fifo  R0 3}
        {fifo  MY *} {fifo  R0 3}
    } 4.32}
}

# Pin groups: edge, position along it (0 west or south, 1 east or
# north, with an offset in um), alignment and port patterns in order.
# A pattern@k keeps the lane slices k of a packed bus. The out_ groups
# stand clear of the sensor halo, 17 um each side of the middle. The
# result pins of each lane pair stand under its FIFO channel, so that
# they run straight up and not under an SRAM first.
set pin_pitch                0.096
set pin_groups {
    {north 0.0     start  {lane_req_*@0,1}}
    {north 1.0     end    {lane_req_*@2,3}}
    {north 0.5     center {tup_data*@0,1 clk tup_data*@2,3}}
    {north 0.5+7.0 start  {tup_present* tup_probe tup_last tup_valid tup_credit}}
    {north 0.5-7.0 end    {rst_n scan_en scan_in* scan_out* stat_*}}
    {south 0.0+8.0 start  {lane_res_*@0,1}}
    {south 1.0-8.0 end    {lane_res_*@2,3}}
    {south 0.5-18.0 end   {out_valid out_last out_credit out_keep*@0,1 out_data*@0,1}}
    {south 0.5+18.0 start {out_data*@2,3 out_keep*@2,3}}
}

# ==================================================================
# Power grid
# ==================================================================
# M5 straps at half the kit pitch, so that every row segment in an
# SRAM channel meets one
# Each SRAM draws 12 mA through the three M5 straps that cross it, so
# the straps are the kit's second width. At 0.120 um the static drop on
# an SRAM read 0.97 %, at 0.216 um it reads 0.59 %.
set pdn_m5_width             0.216
set pdn_m5_pitch             2.700
set pdn_m6_width             0.288
set pdn_m6_pitch             5.400

# ==================================================================
# Scan
# ==================================================================
set scan_chains              4

# ==================================================================
# Placement
# ==================================================================
# The tuple inputs reach the six input buffer entries with no gate
# between, so each takes a buffer at its port
set port_buffer_inputs       {tup_*}
set port_buffer_master       BUFx2_ASAP7_75t_L
set place_density            0.62
set place_padding            1
set place_repair_timing      1
set place_setup_margin       0.0

# Spare clusters: region name, cluster count and instance patterns.
# Steering covers the input buffer, the steer and barrier logic and each
# lane's queue control, and the packer is the result path
# (Partition floorplans, section 10)
# Instance names keep the netlist's escaped brackets (g_lane\[0\]), so ?? matches
# each bracket
set spare_regions {
    {steer     3 {u_inbuf.* u_steer.* u_barrier.*}}
    {queue_0   1 {g_lane??0??.*}}
    {queue_1   1 {g_lane??1??.*}}
    {queue_2   1 {g_lane??2??.*}}
    {queue_3   1 {g_lane??3??.*}}
    {packer    6 {u_packer.*}}
}

# ==================================================================
# Clock tree and repair
# ==================================================================
set cts_buffer               BUFx12_ASAP7_75t_L
# Hold repair and legalization after the setup pass cost up to 18 ps at
# global route, so setup repair aims 20 ps above zero
set repair_setup_margin      20.0
set repair_hold_margin       10.0
set repair_buffer_percent    40

# The ECO times the slow corner alone and the fast corner's hold in a
# session of its own, as sign-off does, because the port budgets'
# reference register is picked from the corners of the session. In one
# session of both corners run 29's ECO read the tuple inputs' hold at
# +2.3 ps at SS and +1.6 ps at FF, where sign-off read -1.9 and -2.6 ps.
if {[info exists stage_input] && $stage_input eq "route_detail"} {
    set flow_session_corners {slow}
}
set fast_hold_modes          {func}
set fast_hold_ratio          2.5
set fast_hold_target         3.0

# An SRAM input needs 50 ps of hold, and on a register leaf the SRAM
# clock came late, so the hold misses after the tree summed to -28 ns
# at FF. With a buffer of its own two levels above the leaf, each SRAM
# is clocked about one stage before its registers, and the sum fell
# to -9.6 ns.
set cts_sram_clock_level     2

# Each register-file port has a clock gate of its own beside it, whose
# delay comes on top of the SRAM's clock. With ICGx1 at level 3 the hold
# misses after the tree summed to -16.9 ns at SS, with ICGx3 at level 2
# to -9.4 ns (trials on one placement).
set cts_sram_gate_master     ICGx3_ASAP7_75t_L

# Estimated slew and load read up to a quarter low against the extracted
# ones, so repair_design aims a fifth under the limits
set repair_slew_margin       20
set repair_cap_margin        20

# ==================================================================
# Routing
# ==================================================================
set route_layer_adjustment   0.0
