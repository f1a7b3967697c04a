.. ------------------------------------------------------------------
.. 08_full_pass.rst
.. Partitions to GDS and the top's clock tree
.. ------------------------------------------------------------------

###########################################
Run 08: partitions to GDS, top clock tree
###########################################

Both partitions ran from placement to GDS under ``make final`` (commit
446e738), with the hand-off views written from the final databases by
``make views VIEW_SOURCE=final``, and each took a whole sign-off run. The
top then ran its clock tree and global route on those views (commits
dcd8bf0 onwards). Timing is at SS (setup) and FF (hold) with 5% OCV, 10% on
the typical-only SRAM views and the uncertainty; the sign-off figures are
from extracted parasitics.

============================  ==============  ===============
 Figure                        ``hje_lane``    ``hje_dispatch``
============================  ==============  ===============
 Setup after the tree (ps)     +8.2            -92.8
 Setup, global route (ps)      +3.8            -63.8
 Overflow                      0               0 (was 9)
 Setup, detailed route (ps)    +6.3            -42.4
 Router violations             0               0
 Sign-off setup, SS (ps)       +2.7            -37.0
 Sign-off hold, FF (ps)        +6.1            +4.0
 Sign-off drop (VDD)           0.29%           0.97% (limit 0.8%)
 Slews over 0.32 ns            25              0
 Cells (taps and fill aside)   18,531          15,633
 SLVT share                    9.8%            14.2%
 Sign-off verdict              FAIL            FAIL
============================  ==============  ===============

The lane passes 24 checks (drc, lvs, routing, ir, gatesim, equivalence,
slack and more). The gate-level simulation had failed in run 06
only because the lane's configuration then lacked the sensor model, so the
stub's undriven droop output throttled every lane. Its remaining misses
are 25 slews on one group of A2 pins that the ECO round's repair did not
clear, and one clock pin at 159.8 ps against 60 ps at TT.

The dispatch's misses were six clock-gate enable checks from ``tup_valid``
(-37.0 ps): the input buffer's gates sit about 140 ps above their
registers in the tree, so the 250 ps partition share cannot hold the
gating check. The top's input stage stands right above the tuple pins, so
the tuple inputs now keep 450 ps on the dispatch side (411.888 ps
outside). The rerun on that budget reached -26.4 ps at detailed route; its
first ECO round stopped on DRT-1231 (a pin without access point), and the
round now reroutes the nets of the cells around every changed one; the
second attempt stopped on the same pin, so the first routed database
stands. On that database the tuple budget alone brings the dispatch to
+10.6 ps setup and +4.0 ps hold in every mode (sign-off, slack only, with
the budget in both modes' SDC). Its drop, 0.97%, is
the dispatch's power density, about twice the lane's; no grid change was
tried.

At the top, the tree builder first cloned the control clock's driver
beside the sensor, which put ``ctl_clk`` 1.1 ns behind ``clk``. The sensor's
clock pin now leaves the builder and hangs on a control leaf, and the
divider register is tried on each net above its leaf until the two
domains' mean arrivals meet (-14.2 ps). After the tree and its repair the
top read -40.2 ps setup and -194.6 ps hold at SS, -360.1 ps hold at FF.
Global route then read -379.7 ps setup and -592.7 ps hold:

::

    Startpoint: u_core_reset_sync.rst_n$_DFF_PN0_
    Endpoint: s_tup_tready (output port clocked by clk)
      1122.97 1122.97   clock network delay (propagated)
      ...
                          -379.73   slack (VIOLATED)

The registers in the west channel are clocked about 370 ps after the mean
arrival that the port budgets count from. The tree builder's H-tree over a
5:1 strip, with its sinks only in the channels around the partitions,
leaves the ends of its branches far apart; a trunk along the channels with
taps is the fix, and it was not built in this pass. The top was routed
in detail with its ECO round held back (``eco_repair 0``), since a repair
round cannot close misses of hundreds of ps that come from the tree, and
streamed to GDS with the partitions' layouts; the GDS first put the
flipped lanes 2 and 3 one lane west, which the stream now corrects. A
partial sign-off run of the routed top (lock, size, placement, macros,
grid, routing, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels) passed placement, macros, grid, corners,
parasitics, constraints and exceptions, and gave:

::

    slack   setup/func/SS: -0.22089 ns, s_tup_tvalid to u_input_stage.ready
    slack   hold/shift/SS: -0.72138 ns, scan_in[23] to u_csr.u_sensor_if.sensor_wdata[8]/SI
    clocks  port_skew/func/SS/clk: 0.19181 ns (at most 0.044444)
    routing rules/Short/M5: 30, clknet_3_2_0_control_clk and obstruction at 416.748 35.011 um
    routing shorts: 1 shorts: VDD to VSS on M9 at 5.598 76.500 um

The router shorts lie where the control clock and the droop net reach the
sensor's pins across its obstruction; the supply short is on an M9 strap
added between the bump columns at the west channel. Flat timing across
the routed levels read -215.0 ps setup and -114.3 ps hold at SS, and the
clock-levels check put a port register 199.1 ps from the mean. Gatesim,
equivalence, drop, DRC and LVS of the top were not run.

The top's tree was then read branch by branch on the same placement
(commit 1544595), judged at the tree stage with placement parasitics.
Most top registers (887 of 1,552) stand in the band under the dispatch, so
the builder puts its root near x 358 um in the north channel; the clock
port's wire runs 290 um east to it, and the west channel's registers,
beside the port, take their clock out to the root and back through a
170 um tail. The builder balances levels, not such tails. Three trials
followed the stock tree:

=========================================  ================  ===========  ==================
 Tree at SS                                 Arrival min /     Registers    Partitions from
                                            mean / max (ps)   outside      the mean (ps)
                                                              44.4 ps
=========================================  ================  ===========  ==================
 Stock (as above)                           485 / 723 / 828   437          -67 to -123
 One buffer a region as taps                125 / 518 / 759   1,532        -261 to +97
 Six fixed H-tree levels                    485 / 744 / 893   1,108        -88 to -144
 Taps, tree on the tap nets, delays to      684 / 895 / 956   389          0 to +16
 the latest group at SS
=========================================  ================  ===========  ==================

The last one aligns the partitions and the group means at SS but not at
FF, where delay chains and wire scale apart, and the 887-register group
keeps a 160 ps spread of its own. More taps under the dispatch, balancing
at both corners and a placed trunk along the north and south channels are
the next steps; none of the trials reached the repository.
