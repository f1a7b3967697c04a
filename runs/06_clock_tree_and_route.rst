.. ------------------------------------------------------------------
.. 06_clock_tree_and_route.rst
.. First clock tree and routing of both partitions
.. ------------------------------------------------------------------

==============================================
First clock tree and routing of the partitions
==============================================

1. Clock tree
=============

Both partitions start from the placed databases of the partition flow
(lane +10.5 ps, dispatch +22 ps of setup slack at SS with ideal clocks).
The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated
on M5. The SRAM clock pins are taken off before the tree is built and
connected afterwards to the register leaf whose buffer is nearest, so
no SRAM sits on a macro tree. Timing is repaired at SS and FF in one
session, with scan_en left free for the hold pass.

The clock gates were first suspected of arriving 150 ps early, because
``report_clock_skew`` paired a gate clock pin (140 ps) with a register
behind another gate (291 ps). That pair is a gating check, not skew
between registers. Two runs that moved the gates closer to the root
made the gated registers arrive early instead:

.. code-block:: text

    291.58 source latency u_contexts.g_context[13].pending$_SDFFE_PN0P_/CLK ^
   -140.07 target latency u_contexts.g_context[2].u_gate.u_icg/CLK ^

With an expanded clock path, the ungated registers were found at about
290 ps, like the gated ones, so the stock tree had already balanced
them. Both changes were reverted. The next table gives the lane after
the tree and repair for each variant.

=====================================  =========  =========  ========  ============
Lane variant                           Setup SS   Hold FF    Hold TNS  Hold buffers
=====================================  =========  =========  ========  ============
Gates on trunk net at depth 2          -52.9 ps   -25.2 ps   -1492 ps  not counted
Gates on own branch, ICGx4             -14.6 ps   +7.7 ps    0         not counted
Stock tree (kept)                      -27.0 ps   +7.7 ps    0         2,916
=====================================  =========  =========  ========  ============

The dispatch stopped in hold repair with ``RSZ-0060 Max buffer count
reached`` at the default 20% buffer allowance, after 3,097 buffers. At
40% it finished with 4,604 hold buffers. Most of these buffers are on
partition inputs, whose registers stand up to 48 ps after the mean clock
arrival at FF while the input budgets count from that mean with a
minimum delay of zero.

2. Global route of the dispatch
===============================

The dispatch overflows at the south edge, along the top of the result
FIFOs of lanes 2 and 3 and at the west FIFO corner, where the result
buses meet the 531 south pins. Lowering the layer adjustment reduced the
overflow but did not remove it. Global route with CUGR was worse. The
following table lists the attempts.

==========================  ==========  ========================  ========
Attempt                     Overflow    Hot spot                  Time
==========================  ==========  ========================  ========
Adjustment 0.25             8,345       y 0 to 30 um, x 0 to 100  576 s
Adjustment 0.10             1,924       FIFO corners, y 0 to 20   437 s
Adjustment 0.0              9           y 12 um, x 89 to 107      350 s
CUGR, adjustment 0.0        4,950       not read                  stopped
==========================  ==========  ========================  ========

All nine remaining overflows lie in one row of GCells just above the
FIFO row at x 89 to 107 um. The fix belongs to the floorplan (a larger
FIFO inset, or the lane 2 and 3 result pins spread further east), so
the dispatch was not detail routed.

3. Detailed route of the lane
=============================

The lane global route had no overflow and -11.7 ps of setup slack at SS.
Detailed routing reached zero violations (6,606 after the first pass,
898 after the second, 358 after the third) in 2,594 s on four threads.
The fill step then stopped with ``DPL-0050 No fillers found for RVTN``,
because rows keep the implant of the RVT and SLVT cells in them. The
fill list now holds the filler cells of every flavour, and the stage was
run again. The second run reached zero violations in 1,561 s on seven
threads, with 268,527 filler cells.

Sign-off read the routed lane before any repair round, with this
result:

.. code-block:: text

    FAIL  slack  setup/func/SS: -0.015583 ns, u_bucket.u_ram/rd_out[113] to
                 u_build_engine.other_half[52]$_DFFE_PP_/D; 12 of 7383 endpoints miss
    FAIL  electrical  slew/func/SS: 73 pins over, worst 0.5876 ns (at most 0.32)
    FAIL  electrical  port_buffers: scan_out[0] to scan_out[3] have no buffer

The repair round on the routed database, with the extracted parasitics
read for each corner, started from -15.6 ps of setup at SS and +5.5 ps
of hold at FF and changed 88 cells.

4. Not checked
==============

The layer adjustment of 0.0 on the dispatch leaves the detailed router
no reserve, and its effect on routing time is unknown. Port register
skew against the mean arrival (48 ps at FF on the lane inputs) was not
measured against the sign-off limit before the sign-off run.
