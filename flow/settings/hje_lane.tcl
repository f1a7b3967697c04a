# ------------------------------------------------------------------
# hje_lane.tcl
# Flow settings of the lane partition
# ------------------------------------------------------------------

# ==================================================================
# Synthesis
# ==================================================================
set synth_clock_ps           888.888
set synth_abc_load_ff        3.9
set synth_cell_target        22000

# ==================================================================
# Floorplan
# ==================================================================
# The width follows the SRAM row and the height the utilization
set floorplan_utilization    0.53
set floorplan_width          row
set floorplan_height         {}
set route_top_layer          M6

# SRAM classes by instance name, each taken in name order
set macro_master             fakeram_256x128
set macro_class(bucket)      *bucket*
set macro_class(key)         *key*

# Channel unit and keep-out around each SRAM, in um. The unit sets the
# lane's width and with it the top's aspect ratio (floorplan, section
# 9.1). At 7.6 um the busiest routed channels used 59% of their M3 and
# 52% of their M5 tracks, so 6.7 um (7.04 um on the origin grid) keeps
# them under the router's 75% share.
set macro_channel            6.7
set macro_halo               2.0

# Row pieces narrower than one M5 strap pitch and a strap pair could
# miss the grid, so they are cut
set row_min_width            3.1

# One row along the south edge, bucket SRAM in the middle and three key
# SRAMs each side. Every pin edge faces a channel of its own, and the
# bucket shares the middle channel with the key SRAM west of it.
# Each row is an edge and its slots, and each slot is class,
# orientation and channels before it.
set macro_rows {
    {south {
        {key    MY 0} {key    MY 1} {key    MY 1}
        {bucket R0 2}
        {key    R0 1} {key    R0 1} {key    R0 1}
    }}
}

# Pin groups: edge, position along it (0 west or south, 1 east or
# north), alignment at that position, and port patterns in order.
# The inner end is east, lanes 2 and 3 are mirrored at the top.
set pin_pitch                0.192
set pin_groups {
    {north 0.50 center {clk}}
    {north 0.54 start  {rst_n throttle scan_en scan_in* scan_out*}}
    {north 0.98 end    {req_valid req_op* req_bucket* req_fp* req_key* req_row* req_credit}}
    {south 0.98 end    {res_valid res_end res_credit res_probe_row* res_build_row* stat_*}}
}

# ==================================================================
# Power grid
# ==================================================================
# M5 straps at half the kit pitch, so that every row segment in an
# SRAM channel meets one
set pdn_m5_width             0.120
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
set place_density            0.62
set place_padding            1
set place_repair_timing      1
set place_setup_margin       0.0
# The result pins lie on the south edge under the east SRAM: drivers of
# output ports go beside the shortest way to their pins when that saves
# more than 20 um of wire (port_drivers.tcl; run 12 lost res_build_row[19]
# by 1.2 ps on a 255 um detour)
set place_port_drivers       {*}
set place_port_min_gain      20

# Spare clusters: region name, cluster count and instance patterns. Late
# changes are most likely in context control and the build engine, then
# in the request buffer and the key check (Partition floorplans, section 10)
set spare_regions {
    {contexts  7 {u_contexts.*}}
    {build     5 {u_build_engine.*}}
    {request   2 {u_request_buffer.*}}
    {verify    1 {u_verify.* u_compare.*}}
}

# ==================================================================
# Clock tree and repair
# ==================================================================
set cts_buffer               BUFx12_ASAP7_75t_L
# A leaf cluster that straddles an SRAM joins registers in two channels
# over a 23 um wire, whose clock pins reached 160 ps of slew at TT in
# run 10. Clusters narrower than an SRAM (16.72 um) stay on one side.
set cts_cluster_diameter     12
# On the nearest register leaf, u_key0's clock pin hung 60 um from the
# leaf buffer and was clocked 78 ps after its registers in run 11, with
# 31 clock-pin slews over 60 ps on that leaf at TT. Each SRAM gets a
# buffer of its own beside its clock pin, fed from the net above a leaf.
set cts_sram_clock_level     1
set cts_sram_buffer_site     pin
# Hold repair and legalization after the setup pass cost up to 18 ps at
# global route, so setup repair aims 20 ps above zero
set repair_setup_margin      20.0
set repair_hold_margin       10.0
set repair_buffer_percent    40

# The round's reroute took 4 ps of the 5 ps setup margin in a trial on
# the tree with the SRAMs' own buffers (sign-off read +0.3 ps), so the
# lane's round aims higher
set eco_setup_margin         10.0

# Nets on pin shapes this long above M1 (the SDFH flops' 1.02 um SE
# strip) lose their wires in every ECO round. Run 22's first try stopped
# on DRT-1231 where a router worker's edge crossed such a strip that an
# old wire ran along.
set eco_long_pin             0.5

# Estimated slew and load read up to a quarter low against the extracted
# ones, so repair_design aims a fifth under the limits
set repair_slew_margin       20
set repair_cap_margin        20

# ==================================================================
# Routing
# ==================================================================
set route_layer_adjustment   0.25
