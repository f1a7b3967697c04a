# ------------------------------------------------------------------
# hje_top.tcl
# Flow settings of the top level
# ------------------------------------------------------------------

# ==================================================================
# Stage scripts and views
# ==================================================================
set flow_floorplan_script    floorplan_top.py
set flow_pdn_script          pdn_top.tcl
set flow_scan_script         scan_top.py
set flow_check_script        check_floorplan_top.py
set flow_macro_views {
    build/hje_lane/views/hje_lane.lef
    build/hje_dispatch/views/hje_dispatch.lef
    views/vt_sensor.lef
}

set flow_macro_gds {
    build/hje_lane/final.gds
    build/hje_dispatch/final.gds
}

set flow_macro_libs {
    build/hje_lane/views/hje_lane_ss.lib
    build/hje_dispatch/views/hje_dispatch_ss.lib
}

lappend macro_lefs {*}$flow_macro_views
lappend macro_libs {*}$flow_macro_libs views/vt_sensor.lib

# ==================================================================
# Synthesis
# ==================================================================
set synth_rtl                rtl/*.sv
set synth_blackboxes         {hje_lane hje_dispatch vt_sensor}
set synth_clock_ps           888.888
set synth_abc_load_ff        3.9
set synth_cell_target        10000

# ==================================================================
# Floorplan
# ==================================================================
# Partitions in one row from west to east. Lanes 2 and 3 are mirrored
# so that every lane's inner end faces the dispatch.
set floorplan_row {
    {u_lane0    R0}
    {u_lane1    R0}
    {u_dispatch R0}
    {u_lane2    MY}
    {u_lane3    MY}
}

# Channels in um. The north and south channels take the full 12 um, so
# that the outline comes as near 5:1 as the partition row allows. The
# east channel matches the west one and keeps the dispatch and the
# sensor at the middle of the die.
set channel_west             10.0
set channel_east             10.0
set channel_north            12.0
set channel_south            12.0
set channel_gap              4.0
# Signals stay off these layers in the gaps between partitions
# (floorplan_top.py, routing blockages in the gaps)
set channel_gap_blocked_layers {M2 M3 M4}
set channel_limit            12.0
set partition_halo           1.0
set route_top_layer          M7

# Sensor at the middle of the south edge, lifted off the die edge, with
# an empty halo that only its own signals may cross below M7
set sensor_instance          u_sensor
set sensor_lift              5.0
set sensor_halo              5.0
set sensor_blocked_layers    {M1 M2 M3 M4 M5 M6}

set row_min_width            3.1

# Pin groups: edge, anchor, alignment, pitch in um and port patterns in
# order. The anchor is a fraction of the edge (0 west or south) with an
# offset in um, or the name of a partition, whose middle it takes.
set pin_groups {
    {west  0.50       center 0.192 {clk rst_n ctl_rst_n test_mode ctl_phase}}
    {west  0.50+4.0   start  0.192 {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}}
    {west  0.50-4.0   end    0.192 {scan_en scan_in* scan_out*}}
    {north u_dispatch center 0.096 {s_tup_tdata* s_tup_tkeep* s_tup_tuser s_tup_tlast s_tup_tvalid s_tup_tready}}
    {south 0.50-18.0  end    0.096 {m_res_tready m_res_tvalid m_res_tlast m_res_tkeep*@0 m_res_tdata*@0}}
    {south 0.50+18.0  start  0.096 {m_res_tdata*@1 m_res_tkeep*@1}}
}

# ==================================================================
# Power grid
# ==================================================================
# Rows in the channels take the partitions' rails. Their M5 straps are
# wider than the partitions' own, because the densest top logic sits
# up to 9 um from the nearest M8 row of its channel.
set pdn_m5_width             0.216
set pdn_m5_pitch             2.700

# Bumps of the tile: VDD and VSS each on a 50 um pitch, the VSS array
# shifted by 25 um in x and y, with pads of 16 um. Every bump stands
# over an M9 strap of its own net.
set bump_pitch               50.0
set bump_first_vdd           {25.0 25.0}
set bump_size                16.0

# M8 and M9 at the kit's widest strap. M8 pairs, VSS 3 um above VDD,
# stand 12 um apart, so that one pair runs in each of the north and
# south channels. Over the partitions a second set of pairs halves the
# pitch. M9 runs under every bump column, and each column's net takes
# further M9 straps at the offsets below, two on each side under the
# pad and one in the gap towards each neighbouring column, because M8
# carries current only east and west. No M9 of the other net passes
# under a pad.
set pdn_m8_width             2.000
set pdn_m8_pitch             12.0
set pdn_m8_partition_pitch   6.0
set pdn_m8_first             {3.0 6.0}
set pdn_m9_width             2.000
set pdn_m9_pitch             50.0
set pdn_m9_offsets           {-10.0 -6.0 -3.0 3.0 6.0 10.0}

# M7 landing pairs over the partitions, one at the middle of each and
# the rest at the pitch of its master. The dispatch draws the most
# current for its area, some of it in 2 mA points under its SRAMs, and
# its M6 straps have 1.3 ohms a micron between landings.
set pdn_m7_width             0.544
set pdn_m7_spacing           0.500
set pdn_m7_pitch             {hje_lane 12.5 hje_dispatch 5.0}
set pdn_v6_cut_pitch         {0.08 0.08}

# Sensor supply: M7 landing straps over the body, one VDD and VSS pair
# at each end and one at the middle, with via stacks down to its M4
# stripes. The columns are left open in the signal blockages over the
# body.
set sensor_stack_width       1.488
set sensor_stack_columns     {2.794 12.000 21.206}
set sensor_m7_width          0.544
set sensor_m7_spacing        0.400

# Power of each macro for the drop analysis, in mW, from each
# partition's own sign-off run (the bench's activity): the lane from
# run 10, the dispatch with its register-file clocks gated from run 11
# (23.3 mW of cells and SRAMs, 12 x 1.5 mW per SRAM on top)
set power_estimate(hje_lane)        57.0
set power_estimate(hje_dispatch)    41.3
set power_estimate(vt_sensor)       1.5

# ==================================================================
# Scan
# ==================================================================
# The top's own chains follow the partitions' on the scan ports. Three
# run on clk and one in the control domain, whose clock leaves the test
# clock mux.
set scan_first_port          20
set scan_chains              4
set scan_clock_chains        3
set scan_control_clock_pin   u_clock_mux.u_mux/Y

# Every port that switches takes a buffer. The clock port feeds the
# tree directly, and the test controls are static in every mode, so
# those stay bare.
set port_buffer_master       BUFx2_ASAP7_75t_L
set port_unbuffered          {clk scan_en test_mode}

# ==================================================================
# Reset trees
# ==================================================================
# Synchronized resets: each register drives a planned tree of its own
# (flow/reset_tree.tcl) in place of the buffers that timing-driven
# placement put on it. Run 22's core reset ran up over the dispatch to
# the north channel and back down across lane 0 to the lane event sums
# in the south channel, whose gate then drove the result north again.
set flow_reset_tree_script   flow/reset_tree.tcl
set reset_tree_registers {
    u_core_reset_sync.rst_n$_DFF_PN0_
    core_rst_n$_DFF_P_
    u_control_reset_sync.rst_n$_DFF_PN0_
}
# The core reset's single register, which no synchronizer stage
# flanks, stands at the middle of its loads
set reset_tree_centred       {core_rst_n$_DFF_P_}
set reset_tree_buffer        BUFx12f_ASAP7_75t_SL
set reset_tree_leaf_size     24
set reset_tree_leaf_span     60.0
# Repeaters stand closer than the clock tree's, because global route
# lays the reset trunks on M2 at 46 ohm/um
set reset_tree_segment       80.0
set reset_tree_clearance     1.5

# ==================================================================
# Placement
# ==================================================================
set place_density            0.55
set place_padding            1
set place_repair_timing      1
set place_setup_margin       0.0

# Spare clusters: region name, cluster count and instance patterns. The
# AXI4-Lite slave with its registers and the counters take three
# clusters each, six spare flops apiece (Partition floorplans, section 10)
# Instance names keep the netlist's escaped brackets (g_end\[0\]), so ?? matches
# each bracket
set spare_regions {
    {axil      3 {u_axil_slave.* u_csr.*}}
    {counters  3 {u_counters.*}}
    {input     1 {u_input_stage.*}}
    {output    2 {u_output_stage.*}}
    {station_0 1 {g_end??0??.*}}
    {station_3 1 {g_end??3??.*}}
}

# ==================================================================
# Corners of the ECO
# ==================================================================
# With both corners in one session, OpenSTA gave ctl_clk the slow
# latency up to its divider at FF too (run 14: a control register's
# clock at 633.6 ps against 416.4 ps in a session of FF alone). Hold
# repair met false misses of up to 190 ps at FF, so that run 14's ECO
# inserted 2 hold buffers for 911 failing endpoints and left -75.4 ps at
# SS on scan_in[23] into the control domain. The ECO (the stage whose
# input is route_detail) therefore times the slow corner alone, and its
# hold at FF is measured in a session of that corner for each mode at
# the start of each round (load_corners.tcl, fast_hold_misses). A BUFx2
# stage read 29.1 ps at SS and 12.6 ps at FF on average in run 14's
# sign-off reports (a ratio of 2.3), so an FF shortfall is repaired at SS
# with a ratio of 2.5.
#
# The stages before it keep both corners. Run 15 timed SS alone from the
# tree stage on, with FF hold from placement estimates at the
# tree stage: after detailed route the top's registers came up to 39 ps
# later at FF than those estimates gave (the spine's M4 stages), 408
# output-stage endpoints missed hold at FF by up to 29 ps, setup read
# -78.0 ps, and the ECO's incremental global route after the hold repair
# had not ended after 40 minutes, so that run was stopped. The target
# at FF is 3 ps, since a round's reroute moved hold at SS by 4 ps (run
# 11) and moves it less at FF, and run 14's routed top missed at FF by
# at most 7.0 ps before its ECO.
if {[info exists stage_input] && $stage_input eq "route_detail"} {
    set flow_session_corners {slow}
}
# The FF sessions time func alone. With shift and capture as well, the
# ECO of run 15 raised 154 registers, 120 of them tuple-input registers
# whose test-mode port reference stood 26 ps earlier at FF than in func
# (403.1 against 429.0 ps), and its incremental global route after
# repairing 293 endpoints in the north channel had not ended after 30
# minutes. With func alone a trial on the same database raised 39
# registers and finished both rounds in 15 minutes.
# The AXI4-Lite outputs then missed hold at FF in shift by up to 35.5 ps
# (a one-corner sta session of a trial ECO), because the ECO measures
# the test clocking's output targets at SS alone. The test modes' FF
# sessions therefore give their output ports, whose FF shortfall is
# added to those targets; a trial on the same database then read -1.1
# ps at FF in func and shift, -4.1 ps of setup at SS.
set fast_hold_modes          {func}
set fast_hold_port_modes     {shift capture}
# The test modes' FF sessions also give the core clock's input ports,
# whose registers miss at FF there alone, an extra hold target at SS
# (flow/eco.tcl, fast_hold_input_extras): the tuple inputs count from a
# port reference that stood about 26 ps earlier at FF in those modes
# than in func, and a trial on run 15's routed top read -15.9 ps at FF
# in shift on them after an ECO that timed only their outputs there. A
# port whose setup slack at SS would fall under eco_hold_setup_margin is
# left out (m_res_tready, which enables 512 output-stage registers).
#
# The trial after two rounds still read -4.1 ps of setup at SS in func,
# on nets that the second round made and that it timed on estimates. A
# third round repairs on the extraction of the second, and its FF
# sessions, and those of every round after it, time the registers in
# every mode. A round that starts clean at SS ends the ECO only if the
# FF sessions read no miss either.
set fast_hold_late_modes     {func shift capture}
# The control inputs' hold in the test modes at SS, in sessions of their
# own (flow/eco.tcl, slow_test_port_slacks): the test clocking's targets
# are means without derates, and the two clock paths share nothing
set slow_hold_port_modes     {shift capture}
set fast_hold_late_round     3
set fast_hold_ratio          2.5
set fast_hold_target         3.0

# ==================================================================
# Clock tree and repair
# ==================================================================
# BUFx12f drives a spine stage about 7 ps sooner than BUFx12 at SS,
# and every tree buffer takes it
set cts_buffer               BUFx12f_ASAP7_75t_L
set repair_setup_margin      20.0
set repair_hold_margin       10.0
set repair_buffer_percent    40
set repair_slew_margin       20
set repair_cap_margin        20

# The sensor's clock pin leaves the tree builder, which would clone the
# control clock's driver for it, and hangs on a leaf of the control
# tree. The divider register moves up the clk tree to align the two
# domains.
set cts_detached_masters     {vt_sensor}
set cts_divider_register     {u_divider.divided$_SDFFE_PN0P_}
set cts_divided_clock        ctl_clk

# Control domain: the test clock mux and its select inverter move next
# to the divider's output buffer, and the tree starts at the mux
set cts_divider_buffer       u_divider.u_buf
set cts_control_mux          u_clock_mux.u_mux
set cts_control_select       u_clock_mux.u_select_n
set cts_control_net          control_clk

# Partition and test clock pins hang on a tree buffer within this
# reach in um, and the sensor's clock pin has its last repeater this
# near
set cts_hang_reach           40.0
set cts_sensor_reach         20.0

# Own tree: a binary spine in the north and south channels, 16 taps
# each, with bisected local trees below the taps. Every register sits
# about the same number of buffers below the port, and no wire between
# two buffers is much longer than the segment, so that both corners see
# the same balance. Leaves then gain or lose a buffer to meet the mean
# at SS. Every port path loses 5% of the insertion to each derate.
# Segments of 120 um in place of 90, with BUFx12f, took the mean
# insertion at SS from 854 to 705 ps on placement parasitics and from
# 900 to 750 ps after global route. Partition clock pins hang where the
# rest of the tree matches the mean clock arrival of the partition's
# registers at SS, timed on its handed-off netlist.
set flow_cts_tree_script     flow/cts_top_tree.tcl
set flow_cts_balance_script  flow/cts_top_balance.tcl
set cts_tree_spine_levels    4
set cts_tree_leaf_size       24
set cts_tree_leaf_span       60.0
set cts_tree_segment         120.0
set cts_tree_clearance       1.5
set cts_tree_trunk_offset    5.0
set cts_divider_tolerance    10.0
# One free track each side of the arms' nets (flow/cts_top_tree.tcl)
set cts_arm_spacing          {M4 0.072 M5 0.072 M6 0.096 M7 0.096}

# Flavour trim of the routed tree (flow/clock_trim.tcl): offsets from the
# port registers' mean beyond the goal are squared into the penalty
set flow_clock_trim_script   flow/clock_trim.tcl
set clock_trim_goal          20.0
set clock_trim_gain          0.01
set clock_trim_share         0.25
set clock_trim_steps         60

# ==================================================================
# Routing
# ==================================================================
set route_layer_adjustment   0.25
# Layer assignment by resistance (route_critical_percent 10) raised
# setup at global route from -8.0 to +3.0 ps on run 11's tree, but in
# run 12 detailed route then read -42.0 ps and slow hold -43.1 ps, where
# the same tree routed without it read -21.1 and +16.6 ps. It is off.

# ==================================================================
# ECO
# ==================================================================
set eco_repair               1

# The round's reroute moved the sensor's write data hold by 4 ps after
# repair (run 11), and sign-off read an input path 10 ps below the
# round's own setup, so both margins stand above the defaults. Its
# first electrical pass takes no slew margin, because a net that crosses
# a partition under the limit gains nothing from a buffer, which lands
# beside its driver.
#
# Hold at FF on the dispatch's result outputs into the output stage
# read -6.6 ps at sign-off in run 13 after a round aimed at +6 ps on
# estimates of its new nets, which its reroute then missed. A second
# round now repairs on the extraction of the first, and both aim at 15
# ps. In a trial of run 14 that closed hold (+6.0 ps at sign-off), but
# with no setup margin six BUFx2 went onto a tuple input path that then
# missed setup by 56 ps after the first round (-34.3 ps after the
# second), so a hold buffer must now leave 30 ps of setup. A third
# round repairs what the second left on its new nets (see the FF
# sessions above).
#
# Run 18's third and last round closed hold at FF, but its reroute took
# 5.9 ps from a setup path that started the round at +0.5 ps (an
# OA211x2 driving 142 um of wire to the north edge: the same cell,
# places and load, 5.9 ps more cell delay on the rerouted wire), and
# sign-off read -5.3 ps at SS, which no round measured. Up to five
# rounds run; a round that starts clean at SS and FF ends the ECO, so
# the bound costs nothing where the third round leaves nothing.
set eco_setup_margin         15.0
set eco_hold_margin          15.0
set eco_hold_setup_margin    30.0
set eco_rounds               5
# The ECO repairs slew at SS alone. Sign-off read 0.3271 ns at FF on a
# load of m_res_tready's enable net (161 um, 70 loads), where SS read
# 0.3158 ns (trial on run 23's partitions with the arms' spacing rule):
# on long wires the fast corner's slew ran 3.5% over the slow one's. A
# margin of 10% keeps both under the 0.32 ns limit.
set eco_slew_margin          10

# A repeater on a net that crosses a partition stands near one end, so
# it drives most of the wire on its own
set eco_repeater             BUFx16f_ASAP7_75t_R

# Estimates and repair_design's buffering take a net straight over a
# partition, and the legalizer then moves the buffer beside its driver
# in the channel (run 11: a BUFx2 after a BUFx16f drove 28 fF across a
# lane, with 0.38 ns of slew and 30 ps more on the reset paths). The
# weak buffers are kept out of the round's electrical and setup repair.
set eco_weak_buffers {
    BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7* BUFx5_ASAP7*
}

# The AXI4-Lite ports meet control registers, which the test modes clock
# through the test clock mux, while the ports count from the core
# clock's mean. That tree came 78 ps ahead of the mean at FF in run 11
# (output hold), and after it at SS in run 12 (input hold -29.5 ps in
# shift and capture). Their hold in the test modes is repaired in the
# func session with those offsets as their hold targets.
set eco_test_port            test_mode
set eco_test_clock           clk
set eco_control_clock        ctl_clk
set eco_control_outputs {
    s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid
}
set eco_control_inputs {
    s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
    s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready
}
