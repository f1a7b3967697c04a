.. ------------------------------------------------------------------
.. integration.rst
.. Integration notes for the tile
.. ------------------------------------------------------------------

###############################
Hokitika-HJE integration notes
###############################

Hokitika-HJE is delivered as one hardened block, ``hje_top``, that stands in
the middle of the tile's column between the data mover and the aggregator.
Tuples come in from the data mover on the north edge, matches go out to the
aggregator on the south edge, and control, clock and resets come in on the
west edge. Ports and registers are defined in the interface document,
clocks, resets and modes in the specification, and the floorplan and grid
are derived in the floorplan document.

Every figure below is from run 11 (``make signoff`` on the stage inputs of
commit fe54587) unless another source is named. Run 12, whose layout is
release 1.0, rebuilt the same floorplan, so the outline, pin and supply
figures hold for it unchanged; its timing, drop and power figures are in
the README and runs/12_closure_rerun.rst. Timing and power figures
that include the SRAMs rest on their typical-only views, and figures that
include the sensor rest on the project's own views written from its
datasheet. Both kinds are estimates and are marked so where they
appear.

1. Outline and placement
========================

The block is a strip of aspect ratio 5:1 and is placed R0. Its outline and
contents are listed in the next table.

==============================  ==========================================
 Figure                          Value
==============================  ==========================================
 Die                             806.922 x 160.380 um (129,414 um2),
                                 ratio 5.03:1
 Core                            806.490 x 159.300 um
 Lanes 0 and 1 (``hje_lane``)    R0 at x = 10.032 and 179.808 um,
                                 y = 11.880 um, 165.760 x 136.620 um each
 Dispatch (``hje_dispatch``)     R0 at (349.584, 64.800) um,
                                 107.720 x 83.700 um
 Lanes 2 and 3 (``hje_lane``)    MY at x = 461.336 and 631.112 um,
                                 y = 11.880 um
 Sensor (``vt_sensor``)          R0 at (391.440, 5.040) um, 24 x 30 um
 Signal layers                   M1 to M7 (partitions M1 to M6)
 Supply layers                   M8 (horizontal) and M9 (vertical)
==============================  ==========================================

Every layer from M1 to M7 may carry the block's own signals anywhere over
the outline, so the tile routes no signal over the block. The tile's
wiring may cross the block on M8 and M9 only as part of the power mesh of
section 2.

1.1 Pins
--------

Signal pins lie on M4 (0.192 x 0.024 um) on the west edge and on M5
(0.024 x 0.192 um) on the north and south edges, and no pin stands on the
east edge. Bits run in ascending order from south to north on the west
edge and from west to east on the north and south edges. The next table
gives each group with its span along its edge, read from run 11's final
DEF. Spans are pin centres, measured from the south-west corner of the
die.

=======  ================================================  =====  ===================
 Edge     Ports in order                                    Pins   Span (um)
=======  ================================================  =====  ===================
 west     ``scan_en``, ``scan_in[23:0]``,                   49     y = 66.972 to 76.188
          ``scan_out[23:0]``
 west     ``clk``, ``rst_n``, ``ctl_rst_n``,                5      y = 79.788 to 80.556
          ``test_mode``, ``ctl_phase``
 west     ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``,          106    y = 84.204 to 104.364
          ``r*``
 north    ``s_tup_tdata[127:0]``, ``tkeep[15:0]``,          148    x = 396.396 to 410.508
          ``tuser``, ``tlast``, ``tvalid``, ``tready``
 south    ``m_res_tready``, ``tvalid``, ``tlast``,          147    x = 371.436 to 385.452
          ``tkeep[15:0]``, ``tdata[127:0]``
 south    ``m_res_tdata[255:128]``, ``tkeep[31:16]``        144    x = 421.452 to 435.180
=======  ================================================  =====  ===================

The west pins stand 0.192 um apart around the middle of the edge
(y = 80.19 um), and the pins of the north and south edges 0.096 um apart.
The ``s_tup_`` group is centred over the dispatch. The two ``m_res_``
groups end and start 18 um from the middle of the die, so that they clear
the sensor's halo (x = 386.44 to 420.44 um) and each lies under its half
of the dispatch's result outputs. The pin places are set by
``pin_groups`` in the top's flow settings.

2. Power
========

2.1 Supply pins and bumps
-------------------------

The block's supply pins are M9 straps, 2 um wide, that run the height of
the die. VDD has 18 such pins and VSS 17, as listed in the next table
(run 11's final DEF).

=====  ======================================================  ======
 Net    Strap centres (x, um)                                   Pins
=====  ======================================================  ======
 VDD    25 + 50k for k = 0 to 15, and 3.156 and 804.516         18
 VSS    50 + 50k for k = 0 to 15, and 6.196                     17
=====  ======================================================  ======

The grid assumes the tile's bump array in the next table. Each bump stands
over the pin strap of its own net. Each bump column's net has six more M9
straps that are not pins, at 3 and 6 um on each side under the pad and at
10 um on each side beside it, joined to the pin strap through the M8 pairs
(floorplan, section 9.4). No M9 strap of the other net passes under a pad.

===========================  ==========================================
 Item                         Value
===========================  ==========================================
 Pitch, each net              50 um in x and y
 VDD bumps                    x = 25 to 775 um, y = 25, 75, 125 um
                              (48 bumps)
 VSS bumps                    x = 50 to 800 um, y = 50, 100, 150 um
                              (48 bumps), the array of VDD shifted by
                              25 um in x and y
 Pad                          16 um square
 Sign-off feed points         every 2 um along the five straps under a
                              pad, 40 a bump (24 for the east VSS column,
                              whose pads reach past the die edge)
===========================  ==========================================

The 16 um pad is an assumption of the drop analysis, and a smaller pad, a
different pitch or a shifted array raises the drop. The feed points are
generated into ``signoff/hje_top.bumps.toml`` from these settings.

2.2 Drop
--------

The static drop limit is 3% a rail at 0.63 V, shared as 0.8% inside each
partition and 2.2% from the bumps to the partitions' pins and the top's
own cells. The sensor may drop 2% at its own pins. The figures of run 11
are given in the next table. They are estimates, because the currents come
from the SRAMs' typical views and the sensor's datasheet power.

================================  ==============  ==============  ==============================
 Place                             VDD             VSS             Source
================================  ==============  ==============  ==============================
 Top, worst (limit 2.2%)           1.91%           1.61%           sign-off of ``hje_top``
 Lane, inside (limit 0.8%)         0.22%           0.20%           sign-off of ``hje_lane``
 Dispatch, inside (limit 0.8%)     0.21%           0.21%           sign-off of ``hje_dispatch``
 Sensor pins (limit 2%)            1.15%           1.24%           ``make ir_sensor``
================================  ==============  ==============  ==============================

2.3 Power at the workload
-------------------------

Power is taken at SS in ``func`` with ``clk`` at 888.888 ps and the
activity of the bench's sustained workload (9,216 builds and 8,192 probes,
10,373 ns). Each level's own sign-off run gives the figures in the next
table. Sign-off counts each SRAM at its typical view's power and adds
4 mW for each 256x128 SRAM and 1.5 mW for each 64x64 SRAM, so every
figure is an estimate.

===================  ======  ==============  ==============  ==================
 Level                Count   Macros (mW)     Cells (mW)      Total each (mW)
===================  ======  ==============  ==============  ==================
 ``hje_lane``         4       51.1            5.5             56.7
 ``hje_dispatch``     1       33.0            8.3             41.3
 ``vt_sensor``        1       --              --              1.5 (datasheet)
 ``hje_top`` own      1       --              7.9             7.9
 ``hje_top``, whole   --      269.5           7.9             277.3
===================  ======  ==============  ==============  ==================

At 0.63 V the whole block draws about 440 mA on each rail.

3. Clocks
=========

``clk`` is the only clock input. It must arrive at the west pin with a
period of at least 888.888 ps in ``func`` and 10 ns in ``shift`` and
``capture``. The block divides it by two for the control domain
(``ctl_clk``, 1777.776 ps), which clocks the AXI4-Lite slave, the CSR
block and the sensor interface. ``ctl_phase`` is high in the ``clk`` cycle
that ends with a rising edge of ``ctl_clk``, and the tile's AXI4-Lite
master must launch and capture on the ``clk`` edges at the end of those
cycles.

Every port budget counts from the mean arrival of its clock at the block's
port registers. The tile's clock tree must therefore treat the block's
``clk`` pin as a sink with the insertion delays in the next table, so
that the tile's own registers at the ports see ``clk`` at the same time as
the block's. The figures are from the top's sign-off run.

==========================================  ==========  ==========  ==========
 Figure                                      SS          TT          FF
==========================================  ==========  ==========  ==========
 ``clk`` at port registers, mean (ps)        660.0       527.8       452.2
 ``ctl_clk`` at port registers, mean (ps)    634.6       458.3       359.6
 ``clk`` in shift and capture, mean (ps)     657.8       523.6       447.1
 Port register spread, ``clk`` (ps)          24.7        20.3        19.9
 Port register spread, ``ctl_clk`` (ps)      7.7         6.1         5.3
==========================================  ==========  ==========  ==========

The spread is the largest distance of a port register from the mean, and
the limit is 44.4 ps (5% of the period) on ``clk``. The partitions' own
port registers are held to the same 44.4 ps from the mean of the whole
chip. Run 11 missed this inside the lane, on the leaf that also clocks
the key SRAMs (69.3 ps from the mean at SS, clock levels check).

4. Resets
=========

The two reset pins may be asserted at any time and in any order, and they
are synchronized inside. At power-up both must be low together, because
the clock divider and ``ctl_phase`` are reset only while both are low. The
tile must hold each low for at least the lengths in the next table
(specification, section 3.2).

=====================  ==========================================
 Case                   Minimum low time
=====================  ==========================================
 ``rst_n`` alone        16 ``clk`` cycles
 ``ctl_rst_n`` alone    8 ``ctl_clk`` cycles (16 ``clk`` cycles)
 both together          16 ``clk`` cycles with both low
=====================  ==========================================

The AXI4-Lite master must use ``ctl_rst_n`` as its own ARESETn. While both
pins are low, ``ctl_clk`` stops and ``ctl_phase`` stays low, so the master
can't follow ``ctl_phase`` until the divider restarts four ``clk`` edges
after the first pin rises. The edge on which ``s_tup_tready`` rises after
``rst_n``, and the table clear that follows, are given in the
specification, section 3.2.

Each reset pin is held to one ``clk`` period (888.888 ps) from the pin to
its synchronizer, without clock latency, and has no hold check. Because
both resets are synchronized inside, the tile's reset drivers need no
timing relation to ``clk``.

5. Modes
========

The block is timed in three modes, set by the static inputs ``test_mode``
and ``scan_en``, as listed in the next table (``constraints/hje_top_*.sdc``).
The tile must hold both inputs at these values in each mode, and must
set ``test_mode`` before ``clk`` starts in test.

=========  ============  ===============  =============  ==========================
 Mode       ``clk``       ``test_mode``    ``scan_en``    Control domain clock
=========  ============  ===============  =============  ==========================
 func       888.888 ps    0                0              ``ctl_clk``, 1777.776 ps
 shift      10 ns         1                1              ``clk`` through the mux
 capture    10 ns         1                0              ``clk`` through the mux
=========  ============  ===============  =============  ==========================

6. Port budgets
===============

The block's ports are timed against the environment in the next table.
The maximum delay is the tile's share of the cycle outside the block, and
the minimum delay is 0 for every port.

==================================  ==================  ===================  ============
 Ports                               ``func``            ``shift``,           Clock
                                                         ``capture``
==================================  ==================  ===================  ============
 ``s_tup_*`` inputs                  355 ps              3 ns                 ``clk``
 ``m_res_tready``                    355 ps              3 ns                 ``clk``
 ``m_res_*`` outputs                 400 ps              3 ns                 ``clk``
 ``s_tup_tready``, ``ctl_phase``     400 ps              3 ns                 ``clk``
 ``s_axil_*``                        890 ps each way     3 ns each way        ``ctl_clk``
                                                                              (``clk`` in
                                                                              test)
 ``scan_in``, ``scan_out``           355 ps in, 400 ps   3 ns each way        ``clk``
                                     out, no data
==================================  ==================  ===================  ============

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 4 fF. A weaker driver, a longer wire or a larger load
belongs to the tile's share above. In ``func`` the scan ports carry no
data, and the paths through the lanes' scan pins are false there (proof:
``make scan_false_path``).

In run 11 every port path met these budgets in ``func`` at every corner,
the worst output (``m_res_tvalid``) with +69.1 ps at SS. The output hold of ``s_axil_rdata`` in
``shift`` and ``capture`` misses by up to 33.9 ps at FF (37 of 353
endpoints), because the control tree runs ahead of ``clk`` in test. That
miss is open and is listed in ``signoff/pending``.

7. Sensor
=========

The sensor ``u_sensor`` stands at the middle of the south edge for the
tile's thermal plan, 5.040 um above the die edge, and must stay there.
Its rules are listed in the next table.

=========================  ======================================================
 Item                       Rule or value
=========================  ======================================================
 Body                       391.44 to 415.44 um in x, 5.04 to 35.04 um in y,
                            obstructs M1 to M4
 Halo                       5 um all round (386.44 to 420.44 um, 0.04 to
                            40.04 um), no cells
 Signals over body and      none on M1 to M6 except the sensor's own pins,
 halo                       reached through a window above its north edge
 Passage to the dispatch    24.76 um
 Supply                     M4 stripes inside the outline, fed by three via
                            stacks of VDD and VSS from M7 landing straps and
                            the M8 and M9 grid
 Drop limit                 2% at its own pins (section 2.2)
 Power                      1.5 mW (datasheet)
 Register port              on ``ctl_clk``, 180 ps setup, 40 ps hold, 260 ps
                            clock to output
=========================  ======================================================

The halo reaches to within 0.04 um of the block's south edge, so the tile
must keep its own wiring below M7 out of the strip of the halo's width
(x = 386.44 to 420.44 um) where it meets the block edge. The sensor's
timing views are the project's own, so its paths are derated by 10% in
place of 5%.

8. Droop alarm
==============

The sensor's droop alarm is asynchronous. It passes through a two-flop
synchronizer beside the sensor, one more register, and the throttle
register of every lane, in which the lane starts no new bucket access.
From the alarm at the sensor pin to the first throttled cycle of the
farthest lane takes at most 5 ``clk`` cycles, against a limit of 6. The
path is measured on RTL by ``make rtl_checks`` at each lane's throttle
register, as in the next table. The figures are those of run 11, and
``make rtl_checks`` gave the same figures again on commit 20cd5db.

===========  ===========
 Lane         Cycles
===========  ===========
 0            5
 1            4
 2            4
 3            5
===========  ===========

The wire from the sensor's ``droop`` pin is held to one ``clk`` period.
The alarm reaches the tile only through the ``STATUS`` and
``DROOP_CYCLES`` registers (interface, section 2), and the block needs
nothing from the tile for it.

9. Scan
=======

Scan shifts at 100 MHz in ``shift`` and captures at the same clock in
``capture``. Each partition chain passes one register at the top at each
end, so it is two flops longer at the ports than in the partition. The
chains are listed in the next table, with the lengths and the inversion
that run 11's shift simulation through the final databases
(``make scan_shift_top``) traced and passed.

=============================  ==============  ================  ==========
 Port bits                      Level           Length (flops)    Inverted
=============================  ==============  ================  ==========
 [4k], [4k+2], k = 0 to 3       lane k          802               no
 [4k+1], [4k+3], k = 0 to 3     lane k          803               yes
 [16], [17], [18]               dispatch        682               no
 [19]                           dispatch        683               yes
 [20], [21]                     top, ``clk``    501               yes
 [22]                           top, ``clk``    500               no
 [23]                           top, control    101               yes
=============================  ==============  ================  ==========

The longest chain takes 803 cycles, 8.03 us at 100 MHz, to load. A chain
never mixes the two clock domains, and the synchronizer flops and the
divider register are in no chain.

10. What the tile must provide
==============================

The tile must provide:

* ``clk`` at the west pin with the periods of section 3, balanced to the
  block's insertion delay.
* Both resets low together at power-up and each held for its minimum
  length (section 4).
* An AXI4-Lite master on ``ctl_clk`` timing, in step with ``ctl_phase``,
  with ``ctl_rst_n`` as its ARESETn.
* ``test_mode`` and ``scan_en`` held at 0 in function, and at the values
  of section 5 in test.
* Port drivers and loads within the budgets of section 6.
* VDD and VSS bumps as in section 2.1, at 0.63 V or more at the bumps, for
  about 440 mA on each rail.
* No signal wires over the block, and none below M7 at the sensor's halo
  where it meets the south edge.

11. Hand-off views
==================

``make handoff`` gathers the views in the next table, made from each
level's final database, into ``build/handoff``, with a manifest that
gives each file's size and SHA-256 and the commit it was built from. It
builds a level first only where that level's stamps are not current. The top's
timing figures above are those of its sign-off run, and the views carry
the same estimates.

=============  =============================================================
 View           Contents
=============  =============================================================
 GDS            the top with both partitions, and each partition alone
 LEF            abstract of each level, with pins, obstructions and supply
                pins
 Liberty        each level at SS, TT and FF, each written in a session with
                one corner loaded
 Netlist        each level after scan insertion
 SPEF           each level at each corner
 SDC            the top for ``func``, ``shift`` and ``capture``, and each
                partition for ``func`` and ``shift``
 Sensor         LEF abstract, Liberty model and Verilog stub, written from
                the datasheet
 Manifest       size, SHA-256 and commit of every file
=============  =============================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under each corner's name. The top's Liberty
model of a corner is written on the partitions' models of that corner,
and every model from constraints without a driving cell on ``clk``. Each
SDC file is the mode's constraint file read on the level's final
database with the SS libraries and extracted parasitics and written
back, so that every port budget is resolved against a register near the
mean clock arrival. The reason for each timing exception is given in
the constraint file named on its first line.

The sensor's views are estimates until the analog team's views replace
them.
