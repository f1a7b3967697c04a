.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes for the tile
.. ------------------------------------------------------------------

###############################
Hokitika-HJE integration notes
###############################

Hokitika-HJE is delivered as one hardened block, ``hje_top``, that stands in
the middle of the tile's column between the data mover and the aggregator.
This document lists what the tile must provide and what the block assumes of
its surroundings. Ports and registers are in the interface document, clocks
and resets in the specification.

1. Placement and outline
========================

The block is a strip of aspect ratio 5:1, placed R0. Tuples enter on the
north edge over the dispatch, results leave on the south edge on both sides
of the sensor, and AXI4-Lite, clock, resets and scan are on the west edge.
The sensor stands at the middle of the south edge for the thermal plan, so
the tile must keep its own wiring below M7 out of the sensor's halo where it
reaches the block edge.

The block uses M1 to M7 for signals and M8 and M9 for power. The tile's
wiring may cross the block on M8 and M9 only as part of the power mesh.

2. Clocks
=========

``clk`` is the only clock input. It must arrive at the west pin with a
period of at least 888.888 ps in function and 10 ns in scan. The block
divides it by two for the control domain. ``ctl_phase`` is high in the
``clk`` cycle that ends with a rising edge of ``ctl_clk``, and the tile's
AXI4-Lite master must launch and capture on the ``clk`` edges at the end of
those cycles. The AXI4-Lite budget of 890 ps each way counts from the mean
arrival of ``ctl_clk`` at the block's control registers.

3. Resets
=========

The two reset pins may be asserted at any time and in any order, and are
synchronized inside. At power-up both must be low together, since the
clock divider is reset only while both are low. The tile must hold each low for at least the minimum
lengths of the specification, section 3.2: 16 ``clk`` cycles for ``rst_n``,
8 ``ctl_clk`` cycles for ``ctl_rst_n``, and 16 ``clk`` cycles with both low
when both are used. The AXI4-Lite master must use ``ctl_rst_n`` as its own
ARESETn, and must not step on ``ctl_phase`` while both pins are low, since
``ctl_clk`` then stops. After ``rst_n`` rises the block clears its tables for
about 260 cycles and holds off tuples when its buffers fill.

4. Port environment
===================

The block's ports are timed against the environment in the next table,
which is the specification's.

=====================  =================  ==================
 Ports                  External delay     Clock
=====================  =================  ==================
 ``s_tup_*`` inputs     355 ps             ``clk``
 ``s_tup_tready``       400 ps             ``clk``
 ``m_res_*`` outputs    400 ps             ``clk``
 ``m_res_tready``       355 ps             ``clk``
 ``s_axil_*``           890 ps each way    ``ctl_clk``
 ``scan_*`` (shift)     3 ns each way      ``clk`` at 10 ns
=====================  =================  ==================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
with 4 fF. ``test_mode`` is static and must be set before ``clk`` starts in
test.

5. Power
========

The block's supply pins are its M9 straps. The tile's bump array is taken
as VDD and VSS bumps each on a 50 um pitch, staggered by 25 um, with the
first VDD bump at (25, 25) um and pads of 16 um. Each bump stands over
the M9 strap of its own net, which is 2 um wide and runs the height of the
block, with six more straps of the same net, four under the pad and two
beside it. The 16 um pad is an assumption of the drop analysis, and
a smaller pad raises the drop. The static drop limit of 3% a rail is
shared as 2.2% from the bumps to each partition's pins and to the top's
own cells, and 0.8% inside each partition. Sign-off counts each SRAM at
its view's power with the workload's activity and adds 4 mW for each
256x128 SRAM and 1.5 mW for each 64x64 and for the sensor. At that count
a lane draws 56.7 mW and the dispatch 41.3 mW (run 11), whose
register files are clocked only in the cycles that they access.

6. Hand-off views
=================

The next table lists the views that ``make views`` builds for the tile.

=========  =====================================================
 View       Contents
=========  =====================================================
 GDS        the block with both partitions and all macros
 LEF        abstract with pins, obstructions and M9 supply pins
 Liberty    SS and FF timing views, each written in a session
            with one corner loaded
 Netlist    the top and partition netlists after scan
 SPEF       parasitics of each level, for flat timing
 SDC        constraints of the top for ``func``, ``shift``
            and ``capture``
=========  =====================================================

The sensor's own views (LEF abstract, Liberty model and Verilog stub) are
written from its datasheet and are estimates until the analog team's views
replace them.
