.. ------------------------------------------------------------------
.. floorplan.rst
.. Partition floorplans, power grid, scan and port budgets
.. ------------------------------------------------------------------

#######################
Partition floorplans
#######################

Each partition is a rectangle whose SRAMs stand upright in rows along
its long edges, with their pin edges facing channels of standard cells
and the rest of the logic in one band beside the rows. One side of the
rectangle is set by an SRAM row, the other by the starting utilization,
which is counted as OpenROAD counts it (cells with taps plus macros,
over the core) on the synthesized netlist before scan. Both partitions
route on M1 to M6 and bring their supplies out on M6. The figures below
are those of the current netlists and follow them when the RTL changes.

1. Partitions
=============

The next table lists the two hardened partitions.

==================  ===================  =============  =============  ========
 Partition           Die (um)             SRAMs          Start util.    Cells
==================  ===================  =============  =============  ========
 ``hje_lane``        165.760 x 136.620    7 x 256x128    53.0%          14,634
 ``hje_dispatch``    107.720 x 83.700     12 x 64x64     50.9%          12,005
==================  ===================  =============  =============  ========

The cell counts are those of the current synthesis, SRAMs included, with
``CONTEXTS`` at its RTL default of 16. Both fall short of the estimates
(22,000 and 20,000), which leaves the floorplans smaller than the plan's
first cut.

The core is inset from the die by two rows (0.54 um) at the north and
south edges and by four sites (0.216 um) at the east and west edges. The
outer rails then keep their vias to the straps and never reach the die
boundary, where they would become supply pins below M6.

2. Lane
=======

2.1 SRAM row
------------

The seven SRAMs stand in one row along the south edge, with the bucket
SRAM in the middle and three key SRAMs on each side. The SRAM pins lie
on one vertical edge, on M4, with the address and control pins at the
north end in R0 and MY. The three western key SRAMs are mirrored (MY),
so that every pin edge faces inward and the address pins face the logic
band north of the row. The row is listed in the next table from west to
east.

==============  ========  ===========  =================================
 SRAM            Orient    Left (um)    Channel on the pin side
==============  ========  ===========  =================================
 ``u_key0``      MY        0.000        7.04 um, own
 ``u_key1``      MY        23.760       7.04 um, own
 ``u_key2``      MY        47.520       13.52 um, shared with the bucket
 ``u_bucket``    R0        77.760       13.52 um, shared with key 2
 ``u_key3``      R0        101.520      7.04 um, own
 ``u_key4``      R0        125.280      7.04 um, own
 ``u_key5``      R0        149.040      7.04 um, own
==============  ========  ===========  =================================

The width is the row: 7 x 16.72 um of SRAM and channels of one unit
(6.7 um) each, two for the shared one, with every origin rounded up to
the 0.432 um grid, which gives 165.760 um. The height then follows from
53% utilization.

The channel unit is derived from the routed lane of run 10, whose
channels were 7.90 um wide (a 7.6 um unit on the grid). Counting the
vertical wires of its routed DEF that cross five lines between 10 and
80 um above the south edge, the busiest own channels used 130 of their 219 M3 tracks and 85 of
their 164 M5 tracks, and the shared channel 246 of 423 and 156 of 317.
The next table gives the new widths and the share that the same demand
takes of their tracks.

==================  ============  ==================  ==================
 Channel             Width (um)    M3 tracks used      M5 tracks used
==================  ============  ==================  ==================
 Own, run 10         7.90          130 of 219, 59%     85 of 164, 52%
 Own, now            7.04          130 of 195, 67%     85 of 146, 58%
 Shared, run 10      15.25         246 of 423, 58%     156 of 317, 49%
 Shared, now         13.52         246 of 375, 66%     156 of 281, 55%
==================  ============  ==================  ==================

Global routing gives the router 75% of the tracks on M2 to M6 (layer
adjustment 0.25), so every channel keeps its demand under that share.
A unit of 6.6 um would put the key channels on the same grid points
as 6.4 um and make the top 4.89:1, below the 4.95 that the outline
allows, and 7.1 um would make it 5.15:1. The path from the bucket word
register through the compare and the priority encoder to the key SRAM
addresses is the critical path of the lane, and the encoder sits at the
middle of the band. The outer key SRAMs have their address pins
66.2 um from the middle (69.2 um at 7.6), within the 70 um that the
path allows.

2.2 Pins
--------

Request pins are on the north edge and result pins on the south edge,
both at the inner (east) end. Lanes 2 and 3 are placed mirrored (MY) at
the top, so their inner end faces the dispatch as well. The pin groups
are listed in the next table. Pins stand 0.192 um apart on M5.

=======  ====================================================  ==============
 Edge     Ports                                                 Place
=======  ====================================================  ==============
 north    ``clk``                                               middle
 north    ``rst_n``, ``throttle``, ``scan_en``, ``scan_in``,    just east of
          ``scan_out``                                          ``clk``
 north    ``req_*``                                             east end
 south    ``res_*``, ``stat_*``                                 east end
=======  ====================================================  ==============

The result pins lie under the east SRAM, where there are no rows. In
run 12, global placement put the last inverter of ``res_build_row[19]``
between the SRAMs, and legalization moved it 67 um west to the foot of
the logic column, so that the path ran east, down the column and back
along the edge (255 um of wire for 172 um of distance, setup -1.2 ps at
SS). After legalization, flow/port_drivers.tcl now moves the chain of
single-load buffers and inverters in front of each output pin to the
placeable point nearest the pin inside the box of the chain's source
and the pin, where the Manhattan length is shortest, if that saves more
than 20 um, and legalizes again. It moved four chains in the lane; in
the trial of run 14 the lane's setup read +20.0 ps at global route
(run 12: -21.1 ps) and +10.5 ps at sign-off.

2.3 SRAM clocks
---------------

The tree builder would put the SRAMs on a macro tree of their own, so
their clock pins are taken off before the tree is built. Each SRAM then
gets a buffer of its own (the tree's BUFx12), placed in the channel
beside its clock pin and driven from the net one level above the
nearest register leaf. In run 11 the pins hung on that leaf instead:
u_key0's pin stood 60 um from the leaf buffer, was clocked 78 ps after
its registers (hold -6.6 ps at FF at its write data) and slowed 31
register clock pins over the 60 ps limit at TT. In run 12, with the
own buffers, no clock pin of the lane was over the limit and hold at FF
read +6.8 ps at sign-off.

3. Dispatch
===========

3.1 SRAM rows
-------------

The eight queue SRAMs stand along the north edge next to the tuple
input, in four pairs, lanes 0 and 1 west of the ``tup_`` pins and lanes
2 and 3 east of them. The two SRAMs of a pair face one shared channel of
8 um. The four result FIFOs stand along the south edge in two pairs at
the corners. The two FIFOs of a pair face one shared channel of 12 um,
and their lanes' ``lane_res_`` pins stand on the south edge at the
mouth of that channel, 8 um in from the corner, so that the result buses reach both FIFOs without
crossing one. The packer fills the space between the pairs. With 8 um
channels and the pins at the corners, global route left 9 overflows in
one row above the east pair. The FIFO row stands 4.32 um above
the south edge, so that the 268 result pins above it can spread out on
M2 and M4 under the SRAMs. Without that band, a trial global route on M2
to M6 overflowed at both south corners. The SRAMs are found by their
instance names (``u_queue`` and ``u_fifo``) and taken in lane and bank
order.

The width is the queue row: 8 x 8.36 um of SRAM, four shared channels
of 8 um and an 8 um gap for the tuple input give 106.88 um, and the
origin grid makes it 107.720 um. The height then follows from 51%
utilization.

3.2 Pins
--------

The pin groups are listed in the next table. Pins stand 0.096 um apart
on M5, because the south edge carries 531 pins. Lane buses are split by
slice, lanes 0 and 1 at the west end and lanes 2 and 3 at the east end.

=======  ===============================================  ==========================
 Edge     Ports                                            Place
=======  ===============================================  ==========================
 north    ``lane_req_*`` of lanes 0 and 1                  west end
 north    ``tup_data``, with ``clk`` between its halves    middle
 north    ``tup_present``, ``tup_probe``, ``tup_last``,    from 7 um east of the
          ``tup_valid``, ``tup_credit``                    middle
 north    ``rst_n``, ``scan_*``, ``stat_*``                up to 7 um west of the
                                                           middle
 north    ``lane_req_*`` of lanes 2 and 3                  east end
 south    ``lane_res_*`` of lanes 0 and 1                  from 8 um east of the
                                                           west end
 south    ``out_valid``, ``out_last``, ``out_credit``,     ending 18 um west of the
          ``out_keep[1:0]``, ``out_data[127:0]``           middle
 south    ``out_data[255:128]``, ``out_keep[3:2]``         from 18 um east of the
                                                           middle
 south    ``lane_res_*`` of lanes 2 and 3                  ending 8 um west of the
                                                           east end
=======  ===============================================  ==========================

The sensor below the dispatch is 24 um wide with a 5 um halo, so the
halo spans 17 um each side of the middle, and the ``out_`` groups keep
1 um clear of it.

The dispatch is 52.9 um lower than a lane. With both partitions' north
edges in line and the south channel of 11.88 um, the band under the
dispatch is 64.8 um tall, and the passage between the sensor halo and
the dispatch is 24.8 um.

4. Rows, keep-outs and taps
===========================

Every SRAM has a keep-out of 2 um on all sides, in which the rows are
cut. Row pieces narrower than 3.1 um (one M5 strap pitch and a strap
pair) are cut as well, because they could miss every strap. Taps
(``TAPCELL_ASAP7_75t_L``) stand every 25 um in each row and at both ends
of every row piece. The SRAM origins lie on whole rows and on the M4
track grid, so every SRAM pin lies on a track in R0 and MY.

5. Power grid
=============

The grid of each partition is listed in the next table. The SRAMs'
supply stripes on M4 meet the M5 straps that run over them, and the M6
straps are the partition's supply pins, which the top joins from M8.

=======  ============  ===========================  ============  ============================
 Layer    Direction     Width (um)                   Pitch (um)    Use
=======  ============  ===========================  ============  ============================
 M1       horizontal    0.018                        0.54          rails on the rows
 M2       horizontal    0.018                        0.54          rails over M1
 M5       vertical      0.120 lane, 0.216 dispatch   2.70          straps, also over the SRAMs
 M6       horizontal    0.288                        5.40          straps and supply pins
=======  ============  ===========================  ============  ============================

The M5 pitch is half the kit's 5.4 um, so that every row piece in an
SRAM channel meets a strap pair. Before its register-file clocks were
gated, the dispatch's twelve SRAMs drew 92 of its 101 mW, each through
the three M5 straps that cross it, and with straps of 0.120 um its
static drop read 0.97% at an SRAM against the 0.8% limit. The M4
stripes, the M4 to M5 vias and the M5 straps took 1.6 to 2.2 mV each of
the worst 6.09 mV. The next strap width brought the solver's figure to
0.59% (VSS 0.58%) and takes 20.4% of the M5 tracks instead of 13.3%. At
41.3 mW the dispatch's drop reads 0.21% (run 11).

6. Scan
=======

Every flop except the synchronizer flops is swapped for the
``SDFHx*`` flop of its own size and flavour before placement, with
``SE`` on ``scan_en``. After global placement the flops are split into
four strips of equal count from west to east, and each strip is chained
from its ``scan_in`` pin by nearest neighbour, from ``QN`` to ``SI``, to
its ``scan_out`` pin. The chains therefore invert. The next table gives
the chain lengths.

==================  ========  =================
 Partition           Chains    Flops per chain
==================  ========  =================
 ``hje_lane``        4         800 to 801
 ``hje_dispatch``    4         680 to 681
==================  ========  =================

7. Port budgets
===============

Every partition port is a register at both ends. Each partition keeps
250 ps of the period for its own side of a port path (clock to pin, or
pin to setup), and the top keeps the rest for the channel wire and its
repeaters. The outside delay of every port is therefore the period less
the setup uncertainty and the partition's share, measured from the
mean clock arrival at the partition's registers. The budgets are listed
in the next table.

===================================  ============  ===========
 Figure                               func          shift
===================================  ============  ===========
 Period                               888.888 ps    10,000 ps
 Setup uncertainty                    27 ps         27 ps
 Partition share, each side           250 ps        250 ps
 Input and output delay (max)         611.9 ps      9,723 ps
 Input and output delay (min)         0 ps          0 ps
 Top share (channel and repeaters)    361.9 ps      9,473 ps
===================================  ============  ===========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF.
Cells and nets are derated by 5% early and late, and the SRAMs, which
have a typical view only, by 10%. In ``func`` ``scan_en`` is held at 0
and in ``shift`` at 1. The flow leaves ``scan_en`` free while it repairs
slew and fanout, because case analysis hides the net from the repair.

The mean is taken over the registers' clock arrivals, each midway
between its early and late arrival, and the budgets count from the
register whose arrival lies nearest it, chosen when the constraints are
read. Its early arrival, which starts an input's hold path, stands
about 5% under the mean: on run 29's routed dispatch at FF the mean was
118.9 ps and the chosen register's early arrival 109.8 ps. Sign-off
reads its extraction before the constraints, so every flow session that
times a SPEF reads the constraints again after it
(``read_parasitics``, ``flow/load_corners.tcl``). Before that rule the
ECO chose the register on the stage's estimates, one whose early
arrival was 114.0 ps, and read the tuple inputs' hold 4.2 ps better
than sign-off did.

8. Checks
=========

``scripts/check_floorplan.py`` holds the placed partition and the
flow's settings to the targets in the next table, and fails on any miss.

======================  =====================================================
 Check                   Rule
======================  =====================================================
 Starting utilization    within 0.5 points of 53% (lane) or 51% (dispatch)
 Settings                top routing layer M6, four chains, keep-out of
                         1 um or more
 Macros                  count and master, R0 or MY, fixed, inside the die,
                         on the M4 track grid, apart, both supplies joined
 Arrangement             lane: one row on the south edge, bucket SRAM in the
                         middle, address pins within 72 um of the middle;
                         dispatch: queues in the north half, FIFOs in the
                         south half
 Keep-outs               no cell within the keep-out of a macro
 Pin sides and layers    as in sections 2.2 and 3.2, no pin above M6
 Supply pins             on M6 only
 Scan chains             four chains from ``scan_in`` to ``scan_out``,
                         every scan flop on one, lengths within one flop,
                         every ``SE`` on ``scan_en``
 Synchronizers           no synchronizer flop feeds a chain
 Placement               every instance placed
======================  =====================================================

9. Top level
============

9.1 Outline and channels
------------------------

The partitions stand in one row from west to east: lane 0, lane 1,
dispatch, lane 2 and lane 3. Lanes 2 and 3 are mirrored (MY), so that
the inner end of every lane faces the dispatch, and all north edges are
in line. The top owns the channels around and between them, which hold
its own logic, and it routes on M1 to M7. Over a partition only M7 is
free, so every east-west bus of the top runs in the north or south
channel. The channels are listed in the next table.

==============  ===========  ==================================================
 Channel         Size (um)    Contents
==============  ===========  ==================================================
 West            10.032       AXI4-Lite slave, CSR block, divider, reset
                              synchronizers, clock entry
 North           11.880       request buses of lanes 0 and 3 with their bus
                              stations, clock trunk, throttle, input register
                              under the ``s_tup_`` pins
 South           11.880       result buses of lanes 0 and 3 with their bus
                              stations, output stage beside the ``m_res_``
                              pins
 East            10.050       rows only, as wide as the west channel so that
                              the dispatch and the sensor share the middle
 Gaps            4.016 to     north-south crossings on M5 and above; M2 to
                 4.032        M4 blocked where both partitions border them
==============  ===========  ==================================================

The north and south channels take the full 12 um that the limit allows,
less the row grid, because the height of the strip is the lane height
plus these two channels. The die is then 806.922 x 160.380 um
(129,414 um2), a ratio of 5.03:1, within the 4.95 to 5.05 and the
131,000 um2 of the outline goals. The strip reaches 5:1 through the
lane alone, whose channel unit sets its width (section 2.1). The
dispatch keeps its outline of 107.72 x 83.70 um, because its width is
the queue row of eight SRAMs with shared channels that already
overflowed at a narrower unit (section 3.1), and a narrower, taller
dispatch would have to move SRAMs off that row. The sensor band under
it grows with the lane's height.

A net between the north and south channels took M3 straight down a gap,
where no partition blocks the low layers: in the first trial of run 14,
135 um of M3 in gap 0 read 243 ps into ``u_counters.hop_step[1]`` and
0.36 ns of slew at SS. The gaps are therefore closed to signals on M2 to
M4 where both partitions border them (``channel_gap_blocked_layers``),
so that such a net takes M5 there, or M7 over a partition, at about a
half or a third of M3's resistance per um. No partition has a pin on
its east or west edge. On the same partitions and settings, the second
trial, with the gaps closed, read -3.3 ps of setup at SS after detailed
routing (first trial: -43.5 ps) and no pin over the slew limit at
sign-off after the ECO rounds (first trial: 5 pins, up to 0.362 ns).

Partition origins lie on the 0.048 um grid of the M5 tracks, with the
residue (0.024 - width) for a mirrored lane, so that every partition pin
lands on a track of the top. The lanes stand on a whole row above the
south channel, and rows are cut 1 um around each partition.

9.2 Sensor
----------

The sensor (``u_sensor``, 24 x 30 um) is placed at the middle of the die,
5.040 um above the south edge, the first point of the M4 track grid
above 5 um. Its 5 um halo holds a hard placement blockage and no rows.
Signals are kept off M1 to M6 over the body and the halo by routing
blockages, with two openings that other nets can't reach:

* the pin window above the sensor's north edge, open on M4, M5 and M6
  and closed by the halo on its east and west sides, and
* holes over the body on M5 and M6 where the three supply columns cross
  the sensor's twelve M4 supply pin stripes, each 0.04 um wider than the
  column and the stripe on every side, which hold the via pads and are
  closed by the halo on all sides.

The pins lie on M4 along the body's north edge and are reached by a V4
from M5, whose M5 end reaches below that edge. The window therefore
starts 0.1 um below the pin row, and the M5 and M6 blockage over the
body stops there. The columns end 0.5 um above the sensor's highest
supply pin (33.212 um on the run 15 floorplan), and a strip from there
to the pin row is closed on M5 and M6 across the body. With the columns
open up to the pin row, detailed route took ``sensor_rdata[1]`` from the
window down a column on M5 and up on M6 to M7, and left its M6 via
0.043 um from the column's edge: the one M6 spacing marker of runs 14
and 15 (``scripts/floorplan_top.py``). Its load stood east of the halo,
and M7 over the halo is its short way there, so the window is also open
on M6, where a sensor net can climb to M7; with the strip closed and M6
still closed in the window, a trial of run 16 took the net through the
window's M6 blockage instead. The supply reaches its pins on M7 stripes,
and M5 and M6 carry only the via pads on the pins, so the columns were
later narrowed to those holes: with each column open on M5 and M6 from
the body's south edge up, detailed route took ``sensor_rdata[0]`` down
from M7 beside a VSS via pad at (413.1, 32.6) um and up again, and left
its M6 via 0.043 um from the column's edge (trials on run 23's
partitions). A signal wire with its spacing on both sides needs 0.072 um
on M5 and 0.096 um on M6, more than a hole leaves beside a pad, and run
25's detailed route left no marker. The passage between the halo and the
dispatch is 24.76 um. The
``m_res_`` pins stand in two groups of 147 and 144 pins, 0.096 um apart
on M5, ending and starting 18 um from the middle, so that both groups
clear the halo (17 um each side) and lie under their half of the
dispatch's ``out_`` pins.

9.3 Pins
--------

The top pin groups are listed in the next table.

=======  ===================================================  ===================
 Edge     Ports                                                Place
=======  ===================================================  ===================
 west     ``clk``, ``rst_n``, ``ctl_rst_n``, ``test_mode``,    middle, 0.192 um
          ``ctl_phase``                                        pitch on M4
 west     ``s_axil_*``                                         from 4 um north of
                                                               the middle
 west     ``scan_en``, ``scan_in``, ``scan_out``               ending 4 um south
                                                               of the middle
 north    ``s_tup_*``                                          centred over the
                                                               dispatch, 0.096 um
                                                               pitch on M5
 south    ``m_res_tready``, ``tvalid``, ``tlast``,             ending 18 um west
          ``tkeep[15:0]``, ``tdata[127:0]``                    of the middle
 south    ``m_res_tdata[255:128]``, ``tkeep[31:16]``           from 18 um east of
                                                               the middle
=======  ===================================================  ===================

9.4 Power grid
--------------

The rows of the channels carry the rails of the partitions (section 5)
and M5 straps of their own. Above them the top adds the layers in the
next table.

=======  ============  ============  ==============  ===============================
 Layer    Direction     Width (um)    Pitch (um)      Use
=======  ============  ============  ==============  ===============================
 M5       vertical      0.216         2.7             straps of the channel rows
 M7       vertical      0.544         12.5 over a     landing pairs over the
                                      lane, 5.0       partitions and the sensor
                                      over the
                                      dispatch
 M8       horizontal    2.000         12.0, and 6.0   pairs across the die, VSS
                                      over the        3 um above VDD
                                      partitions
 M9       vertical      2.000         7 straps a      the bump column's net at 0,
                                      bump column     3 and 6 um each side under
                                                      the pad, and 10 um each side
=======  ============  ============  ==============  ===============================

The tile's bumps are taken as VDD and VSS arrays on a 50 um pitch, the
VSS array shifted by 25 um in both directions, with the first VDD bump
at (25, 25) um and pads of 16 um. Each bump column has five M9 straps
of its own net under its pads, 3 um apart, and one more 10 um to each
side, so the straps of two neighbouring columns stand 3 um apart in
the 9 um between their pads. No M9 of the other net passes under a
pad. The sign-off feed points lie every 2 um along each of the five
straps under a pad, 40 points a bump, and ``scripts/bump_sources.py``
fails when a bump has no strap of its net under its middle.

The M8 pairs run the full width of the die, over the channels and the
partitions, and meet M9 wherever they cross it. In the channels they
stand 12 um apart, so that one pair runs in each of the north and south
channels, and the channel rows reach them through via stacks from their
M5 straps. Over the partitions a second set of pairs lies halfway
between, because there M8 carries the partition current sideways to
the landing pairs and takes no via stacks to lower layers.

Every M8 row of the die lies on one grid, with VDD rows at 3 um and
VSS rows at 6 um plus whole multiples of 6 um. pdngen keeps its own
rows 1 um clear of every partition, which takes the VSS row at 150 um
off the north channel over the partitions, and the channel's M5 straps
start above that row. Its channel repair then adds a VSS row of its
own to each stretch of the channel, and in run 11 two of them stood at
different heights (152.836 and 154.516 um) and overlapped over lane 1,
where their V8 arrays collided under every M9 strap. Each row off the
grid is therefore moved, with its stacks and V8 arrays, to the nearest
place of its net on the grid that keeps 1 um from every other row and
lies on the M5 straps of its stacks. The north channel then carries
one VSS row at 156 um and the VDD row at 159 um. The VSS row at 150 um
takes stacks only in the west and east channels and the gaps, and over
the partitions its joined pieces meet only the M9 straps.

Each partition takes M7 landing pairs, one pair straddling its middle
and the rest at the pitch of its master, with vias down to its M6
supply pins and up to the M8 pairs. Each landing is cut back to a
piece from its M6 pin to the nearest M8 row of its net, and M7 is free
for signals between the pairs. The V6 arrays use a cut pitch of 0.08
um in both directions (the deck's V6 spacing needs 0.078 um), which
puts 21 cuts under each landing on an M6 pin. pdngen builds a grid for
each partition and ends every M8 row at the last via of that grid, so
the pieces of each row are joined across the partition edges after
pdngen.

pdngen draws only the strap under each bump column. It reports an M9
strap that lies wholly inside a 4 um gap between partitions as a
channel that it can't repair (PDN-0179), so the other six straps of a
column are drawn after it, each with the via arrays of pdngen's own
M8 to M9 crossings. pdngen's strap takes the same arrays on the row
pieces that are joined after pdngen. pdngen's repair also puts narrow M9 pairs into the
west channel and the partition gaps, which would block those straps
and pass under pads of the other net, so they are removed first with
their vias and pins.

The sensor has a grid of its own: a VDD and VSS pair of M7 landing
straps at each end of its body and one in the middle, with via stacks
down to its M4 stripes and vias up to the M8 pairs that cross it. The
three stack columns are left open in the signal blockages over the
body.

9.4.1 Grid over the dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid was derived for the dispatch of run 10, which drew 100.8 mW in
its own sign-off run, 160 mA on each rail over 107.72 x 83.70 um, and brings it out on 16 M6 pins a net
(0.288 um at 5.4 um). Its own run feeds those pins as ideal sources
and takes the current down through 640 V5 landings a net. The median
landing carries 0.05 mA, and the largest carry 2.1 mA each under its
SRAMs. An M6 pin has 1.32 ohms a micron (0.380 ohm a square), so the
top's share at such a point is set by the distance to the nearest
landing pairs. The next table gives the terms of the path from a pin
to the bumps for the old and the new grid.

============================  =====================  =====================
 Term                          Old grid               New grid
============================  =====================  =====================
 Landing pitch                 25.0 um                5.0 um
 M6 from a 2.1 mA point        8.3 ohm, 17 mV         1.65 ohm, 3.5 mV
 midway between landings
 V6 cuts a landing             6 (0.34 x 0.08 um),    21 (0.08 x 0.08 um),
                               1.37 ohm               0.39 ohm
 M7 piece to the M8 row        up to 3 um, 2.2 ohm    as old
 M8 over the dispatch          2.0 um pairs at 6 um   as old
 M9 a bump column and net      2 um + 4 x 2 um        7 x 2 um, 5 of them
                               between columns        under the pad
 M7 supply over the dispatch   2.5% of its area       10.6% of its area
============================  =====================  =====================

The landing pitch follows from the M6 term. At 5 um a 2.1 mA point
midway between two landings drops 3.5 mV (0.55%) on M6, and at 2.5 um
it would drop 0.9 mV for twice the M7. The pairs take 1.6 um of every
5 um over the dispatch, so 3.4 um (53 tracks) stay free for signals
between them. The whole top routed 829 um of signal wire on M7 in run
10, so the loss costs no route. The lanes draw 57.0 mW over 2.8 times
the area, and 12.5 um serves them.

M8 is left as it was. Its 2.0 um straps need 1.0 um of spacing (M8.S.8),
so two thirds of M8 is the most it can cover, and the pairs over the
partitions already do. East and west current across the dispatch then
sees 0.014 ohm a micron on all VDD rows together. M9 carries the current
north and south to the bump rows, which are 50 um apart for each net,
and the seven straps of a column put 14 um of each net in every 50 um.

The next table gives the drop on one placement (run 10's netlist and
placement), solved with ``make ir LEVEL=hje_top`` as the solver draws a
partition (section 9.5.1), and again with each partition's current
moved to loads at its own V5 landings, in the shares of its own
sign-off run. The dispatch draws 100.8 mW, and 60 mW in the last two
columns.

=================  ============  ============  ============  ============  ============  ============
 Place              Old, middle   Old, spread   New, middle   New, spread   New, middle   New, spread
                    node                        node                        node, 60 mW   60 mW
                    (VDD / VSS    (VDD / VSS    (VDD / VSS    (VDD / VSS    (VDD / VSS    (VDD / VSS
                    %)            %)            %)            %)            %)            %)
=================  ============  ============  ============  ============  ============  ============
 Dispatch           6.56 / 7.85   7.27 / 7.34   3.11 / 4.53   2.02 / 2.55   1.88 / 2.71   1.35 / 1.53
 Lanes, worst       2.65 / 2.90   1.82 / 2.46   1.80 / 1.98   1.96 / 1.79   1.80 / 1.98   1.96 / 1.79
 Sensor             1.43 / 1.87   1.37 / 1.85   1.03 / 1.23   1.03 / 1.26   1.03 / 1.23   1.03 / 1.26
 Worst top cell     9.15 / 7.91   9.07 / 7.64   7.50 / 6.12   7.37 / 6.05   7.22 / 6.00   7.17 / 5.97
=================  ============  ============  ============  ============  ============  ============

With the spread load the dispatch is within the top's 2.2% at 60 mW
and 0.35 points over it on VSS at 100.8 mW. At 100.8 mW the middle
node reads 1.1 to 2.0 points higher than the spread load, because it
puts the whole 160 mA on the landing pair at the middle of the
dispatch. Near that pair the nearest VDD strap of M9 lies 0.5 um away
and the nearest VSS strap 5.5 um, which is why VSS reads worse there.
The worst top cells stand in the north channel over the dispatch under
the ``s_tup_`` pins (section 9.5.2), and this grid does not change
their M5 straps.

With its register-file clocks gated the dispatch draws 41.3 mW (run 11),
and sign-off of run 11's top reads 1.91% on VDD and 1.61% on VSS with
this grid.

9.5 Drop analysis
-----------------

The static drop limit is 3% per rail. Each partition holds 0.8% of it
inside itself, so the top may drop 2.2% (13.9 mV at 0.63 V) from the
bumps to the partition pins and to its own cells. The sensor may drop
2% (12.6 mV) at its own pins, and as it sits at the top level, no
partition share adds to that.

``make ir LEVEL=hje_top`` solves both nets of the placed database at
SS with the bumps as the only sources, each source being the piece of
M9 strap under a bump pad, and with the layer and cut resistances of
sign-off. It writes the worst drop of each net, the drop at each
partition's pins and at the sensor's pins, and
``scripts/ir_sensor.py`` fails the run when the sensor is over its
limit. The power is taken as in the next table.

==================  ==========================================  ===========
 Instance            Basis                                       Power (mW)
==================  ==========================================  ===========
 Lane (each of 4)    its own sign-off run, 7 x 4.0 SRAM          57.0
 Dispatch            its own sign-off run (run 11)               41.3
 Sensor              datasheet                                   1.5
 Top logic           placed, SS, input activity 0.2              36.0
 Total                                                           306.8
==================  ==========================================  ===========

Tie cells, both resets and the droop alarm have no clock to scale an
activity to, and the power model then gives their nets infinite power,
so they are held still. The scan inputs are held still as well,
because they are idle in the functional mode.

9.5.1 Partition current
~~~~~~~~~~~~~~~~~~~~~~~

The solver reads a partition as its abstract and draws its whole
current at one node in the middle of each M6 supply pin, at the x of
the instance's centre. The current file of the solver shows it: along
a lane 0 pin every segment carries a few microamperes except the two
that end at that node, which carry 1.8 and 1.3 mA. Sign-off reads the
top the same way. The figure at a partition's pins therefore holds
the path from the bumps to the middle landing pair and the M6 pins
next to it, which the partition's spread load does not use.

The size of this effect was measured on one placement with the grid
that was then in use (the first row of the next table but one). Each
partition's power was moved from the block to loads at 5.4 um steps
along each of its M6 pins, in equal shares, and the worst and mean
drop over those loads are given in the next table against the drop at
the middle node.

============  =================  =================  =================
 Partition     Middle node        Spread, worst      Spread, mean
               (VDD / VSS %)      (VDD / VSS %)      (VDD / VSS %)
============  =================  =================  =================
 Lane 0        2.89 / 2.70        1.25 / 2.90        0.80 / 1.32
 Lane 1        2.21 / 3.37        1.54 / 2.63        0.84 / 1.16
 Dispatch      3.03 / 3.92        2.46 / 2.85        1.45 / 1.87
 Lane 2        2.84 / 3.09        1.41 / 2.91        0.87 / 1.28
 Lane 3        2.62 / 3.23        1.88 / 2.93        0.92 / 1.23
============  =================  =================  =================

On VDD the middle node overstates the worst pin by 0.6 to 1.6 points.
On VSS the spread load is not much better, because its worst pins lie
along the south edge of the lanes (y = 13 um), 37 um from the first
VSS bump row at y = 50 um, with no VSS bump south of them. That part
of the drop is real, and only vertical current on M9 reaches it.

9.5.2 Grid steps
~~~~~~~~~~~~~~~~

M8 and M9 are 2.0 um wide, the widest strap that the kit allows
(``MAXWIDTH`` of M8 in the technology LEF, M8.W.5 and M9.W.5 in the
deck), so pitches and the lower layers are what the drop sets. The
next table gives the worst drop of VDD and VSS for each grid on one
placement with the power above. The first five rows are from earlier
placements of the same netlist, and the rest rebuild the grid on one
placement, so that only the grid changes between them. Rebuilt after
placement, the grid of the fourth row reads 0.3 to 0.5 points worse
at the sensor and at the worst cell than when the flow builds it
before placement, so these rows are compared only with each other.

============================  ================  =================  ===============
 Grid                          Partition pins    Sensor pins        Worst top cell
                               (VDD / VSS %)     (VDD / VSS %)      (VDD / VSS %)
============================  ================  =================  ===============
 M8 1.6 um on 24 um in the     9.82 / 11.18      2.97 / 5.47        23.10 / 24.25
 channels only, M6 to M9
 stacks under each M9 strap
 M8 1.6 um on 24 um across     8.14 / 9.64       2.94 / 4.98        8.14 / 9.64
 the die, landing pairs
 M8 2.0 um on 12 um across     4.44 / 5.02       2.34 / 3.29        5.10 / 5.78
 the die, landing pairs
 As above, 6 um over the       2.87 / 3.79       2.32 / 3.21        5.06 / 5.50
 partitions
 M8 2.0 um on 6 um across      2.87 / 3.77       2.04 / 2.90        3.66 / 4.25
 the die
 M8 as the fourth row, M9      3.06 / 3.92       1.42 / 2.61        6.52 / 4.74
 under the bump columns
 only, M5 0.12 um
 A second M9 strap of each     2.95 / 3.53       1.45 / 2.06        5.59 / 4.92
 net in the 9 um between
 two pads
 As above, M5 0.216 um         2.95 / 3.52       1.46 / 2.02        4.31 / 4.03
 M9 every 10 um a net,         2.88 / 3.40       1.42 / 1.82        4.11 / 3.90
 M5 0.216 um
 As above, M5 0.312 um         2.88 / 3.40       1.42 / 1.81        3.68 / 3.58
============================  ================  =================  ===============

The first grid fed the west channel only through a short M9 piece and
the rails from the north and south channels, and each partition only
from the M9 straps. M8 across the die and the landing pairs removed
both paths, and the wider and denser M8 lowered the drop along the M8
rows that carry a partition's current to its middle landing pair.

The later rows follow the three misses of the fourth row. Zero-current
probes on the wires of that grid show where the drop of the worst
cell, 37.8 mV of VDD in the top row of the north channel over the
dispatch, lies:

==============================================  ===========
 Point                                           VDD drop
==============================================  ===========
 M9 under the bump at (425, 125) um              0.0 mV
 Same strap at y = 135 um                        2.0 mV
 Same strap at the north channel M8 row          11.6 mV
 M8 row above the middle of the dispatch         14.4 mV
 M5 strap at the M8 row, then 3, 6 and 8.5 um    15.0, 20.1,
 above it                                        25.6, 28.7 mV
 Worst cell in the top row                       37.8 mV
==============================================  ===========

About a third of it lies on the one M9 strap that carries the current
of the north channel and the top of the dispatch 22 um north of its
bump, and the rest on the 0.12 um M5 straps and the M2 to M5 stacks
of the channel rows under the ``s_tup_`` pins. M8 and M9 carry power
only, so more M9 costs no signal track. M9 straps every 10 um a net
take the sheet resistance for north and south current on M9 from 10
to 2 ohms a square, against 1.2 for east and west current on M8 over
the partitions, and they bring the sensor's VSS drop under its limit,
because VSS straps now cross the sensor. An M5 strap of 0.216 um has
0.56 times the resistance of one of 0.12 um. The 0.312 um strap gains
0.4 points more but takes a further 0.19 um of M5 in every 2.7 um of
channel, so it is not used. A second M8 pair in each channel was not
taken up, because it closes M6 tracks in a further 2 um of the
channels' 11.88 um for 1.3 to 1.4 points (fifth row against the
fourth).

The sensor's stacks each pass one V5 cut (11.8 ohms), since the M7
straps over its body are 0.544 um wide and V5 keeps the 0.34 um cut
pitch of the M6 to M7 connection. A wider strap or a fourth column
would open more of M5 over the halo, which is blocked to 80.2%
against the 80% of section 9.9, so the stacks are left as they are.

With the grid of section 9.4, the placed top gives the figures in the
next table. Its top logic reads 30.2 mW on this placement.

==================  ==============  ==============
 Place               VDD drop        VSS drop
==================  ==============  ==============
 Lane pins           2.07 to 2.65%   2.37 to 2.89%
 Dispatch pins       2.82%           3.36%
 Sensor pins         1.32%           1.64%
 Worst top cell      3.79%           3.66%
==================  ==============  ==============

At 303.5 mW the top draws 482 mA, about 2.3 W/mm2 over the die. Only
the sensor meets its limit. The partition figures hold the middle node
of section 9.5.1, and on VSS the south edge of the lanes far from the
VSS bumps. The worst top cells stand in the top rows of the north
channel over the dispatch, under the ``s_tup_`` pins, up to 9 um along
the M5 straps from the VDD row of the channel's only M8 pair.

9.6 Scan
--------

The top's flops are swapped as in the partitions, except the
synchronizer flops, the four flops of the clock divider and the reset
synchronizer flops, which have no scan twin. The top has four chains of
its own on ``scan_in[23:20]`` and ``scan_out[23:20]``: three on ``clk``
in strips of equal count from west to east, and one in the control
domain, whose flops are found by their clock at the output of the test
clock mux. Each chain runs out along the south half of its strip and
back along the north half to its output pin. The next table gives the
chain lengths that the stitch stage wrote in run 11.

=======  ==========  =======
 Chain    Domain      Flops
=======  ==========  =======
 20       clk         501
 21       clk         501
 22       clk         500
 23       control     101
=======  ==========  =======

9.7 Clock tree and port buffers
-------------------------------

The top's clock tree is built by its own script, because the stock tree
builder put its root in the middle of the north channel and left the
registers of the west channel about 370 ps after the mean (run 08). A
binary spine runs in each of the north and south channels with 16 taps
at equal pitch, every node midway between its children, and two arms of
equal buffer count run from a buffer beside the ``clk`` port up and down
the west channel to the two roots. The south root stands just north of
the sensor's halo. Below each tap the registers are bisected into
leaves of at most 24 flops within 60 um, and every local tree is padded
to the same depth. Each edge of one level takes the same number of
repeaters, and no wire between two buffers is longer than 90 um, so the
delay lies mostly in cells and both corners see the same balance. The
control clock gets a tree of its own from the test clock mux. Every port
path loses 5% of the insertion to each derate, because the port budgets
count from a reference pin that shares little of the tree with the
registers, so the segment is as long as the slew allows: 90 um took the
mean insertion from 948 to 850 ps at SS against 60 um (run 09's
placement).

Each partition's ``clk`` pin hangs on the tree buffer whose arrival,
plus the midpoint of the rising minimum and maximum clock-tree-path arcs
of its SS view, comes nearest the mean register arrival. The divider
register hangs on the buffer beside the port behind buffers of its own,
added until ``ctl_clk`` is within 10 ps of ``clk``. The sensor's clock
pin, about 400 um from the control registers, takes a repeater every
segment. The next table compares the stock tree with the spine of 60 um
segments on the placement of run 08 at the tree stage, with placement
parasitics.

===============================================  ==============  ==============
 Figure                                           Stock tree      Spine
===============================================  ==============  ==============
 ``clk`` register arrival, SS (ps)                484 to 825      862 to 915
 ``clk`` register arrival, FF (ps)                400 to 561      534 to 571
 Registers over 44.4 ps from the mean, SS / FF    423 / 410       1 / 1
 Partition pin plus insertion against the mean    -67 to -123     0 to +27
 Setup after repair, SS (ps)                      -40.2           -11.0
===============================================  ==============  ==============

The arms' nets, the port buffer's among them (nine nets of up to
200 um), carry a spacing rule of one free track on each side
(``cts_arm_spacing``). They run beside the channels' signal bundles, and
without the rule their coupling changed with every routing: the port
buffer's net read 22.5 fF in run 22 and 29.4 fF in run 23, whose spare
clusters under it moved the bundles, and the north arm's stage took
47.7 ps at FF against 36.3 ps. That put the tuple registers 17 ps later
against the mean and gave 131 hold misses at FF at detailed route, whose
repair crowded the north channel (runs/23_release_candidate.rst,
section 5). With the rule on run 23's partitions and placement, the
port buffer's net read 19.3 fF, the mean ``clk`` register arrival at FF
fell from 481.6 to 421.8 ps, the FF misses in ``func`` at detailed route
fell to 66 (53 tuple registers, worst -4.7 ps there), and the ECO closed
in one round (166 cells; +25.5 ps setup and +18.3 ps hold at SS, no
miss under 3 ps at FF in any mode). The same rule on all 427 tree nets
had made the routed tree 90 ps faster than the tree stage's estimates
had balanced it, and the FF hold TNS at detailed route read -4,844.7 ps
(runs/23_release_candidate.rst, section 5); on the arms alone every
register and partition below them shifts alike.

The spine's own nets keep the default spacing, and their routed
coupling still moves the partitions against each other. On run 25's
routed top the north spine's stages carried 10 to 22 fF of coupling
each (60 to 80% of their capacitance), lane 2's path 20 fF more than
lane 1's, and the lanes' ``clk`` pins came 448.8, 462.8, 484.4 and
464.3 ps at SS where the tree stage had placed them within 14 ps of
each other. A lane keeps about 36 ps of the 44.4 ps window for its own
port registers, so lane 2's registers stood up to 49.2 ps from the mean
(``clock_levels``). The routed tree is therefore trimmed in a session
of both corners right after extraction (``flow/clock_trim.tcl``). The
port registers of the top, found from the timing paths into and out of
the partitions' pins, and those of each partition, at their insertion
from their own netlist and parasitics, are measured at SS and FF, and
each offset from the mean beyond 20 ps (``clock_trim_goal``) is squared
into a penalty. For the sink furthest from the mean, every tree buffer
on its clock path is tried one flavour step toward the mean (R, L, SL,
with L the tree's own), and the swap that lowers the penalty most, by
at least 1% of it, is kept. A flavour swap leaves every pin and wire
where it was, so the extraction stands and the ECO starts from the
trimmed database. Buffers above more than a quarter of the sinks
(``clock_trim_share``), the arms and the spines' upper nodes, are not
swapped. A first trim without that limit swapped the north arm to SL,
which moved the tuple input registers 2 to 4 ps earlier at FF against
their port reference, and the ECO's third round, repairing 17 input
hold misses in ``shift`` and ``capture``, ended in global route
congestion. On run 25's routed top the trim swapped eleven buffers
(four on lane 2's path in the north spine to SL, and to R the hang
buffers of lanes 0 and 3, three nodes of the south spine, a north tap
buffer and a south leaf buffer) and moved the worst port register from
+42.5 to -31.6 ps at SS and from +43.9 to +31.8 ps at FF by its own
measure. An SL stage gains about 5 ps at SS but only 2 ps at FF, so FF
sets how far the trim can go. In run 26 the trim reached -33.1 and
+32.7 ps, but the ECO's hold buffers and their wires then came beside
the north spine, whose root's net gained 4 fF of coupling, and lanes 2
and 3 came 11 ps later at FF: ``clock_levels`` read +45.4 ps at FF
(runs/26_release.rst, section 4). A trial with the arms' rule on the
spine's nets as well kept the lanes within 13 ps at FF, but the ruled
spine routed faster than the tree stage's estimates, on which the leaves
and hang points are balanced, and the top's registers stood up to
83.5 ps from the mean at SS (section 6 there).

The top's ECO times the slow corner alone, and its hold at FF is
measured in sessions of the fast corner alone (``flow/fast_hold.tcl``),
on the round's database just before hold repair. With both corners in
one session, OpenSTA gave ``ctl_clk`` the slow corner's latency up to the
divider at FF as well: on run 14's routed top a control register's clock
read 633.6 ps at FF in a session of both corners and 416.4 ps in one of
FF alone. Hold repair then met false FF misses of up to 190 ps; run 14's
ECO inserted 2 hold buffers for 911 failing endpoints and left the real
SS miss, which reached sign-off at -75.4 ps.

Each register that misses 3 ps at FF in the ``func`` session takes a
raised hold uncertainty at its clock pin while hold is repaired at SS,
so that the repair adds 2.5 times the FF shortfall (a BUFx2 stage read
29.1 ps at SS and 12.6 ps at FF on average in run 14's sign-off reports).
The ``shift`` and ``capture`` sessions give only their ports: the FF
shortfall of each AXI4-Lite output, times the same ratio, is added to
the ECO's own hold targets for the test clocking, and each core input
port whose registers miss at FF in those modes alone takes an extra
minimum input delay of the same size while hold is repaired. In the test
modes the tuple inputs' port reference stood 26 ps earlier at FF than in
``func``, and raising those 120 registers' clock pins in every mode
also raised the scan paths into them, whose hold buffers in the north
channel kept the ECO's incremental global route from ending (run 15). A
port whose setup slack at SS would fall under the 30 ps hold setup
margin keeps its own target (``m_res_tready``, which enables 512 output
registers, took three slow buffers in its tree in a trial of run 16 and
read -93.9 ps of setup). The ECO runs three rounds; the last times the
registers at FF in every mode, and a round that starts clean at SS ends
the ECO only if the FF sessions read no miss in any mode
(runs/16_flat_views_test_hold.rst). Setup repair in every round after
the first, counted on across a new session, leaves the buffers in place:
run 17's third round stopped with signal 11 in the resizer's buffer
removal, so the hold repair that its last FF misses needed never ran
(runs/18_eco_rounds.rst).

In the test modes the AXI4-Lite inputs count from a ``clk`` register's
pin, while the control registers take the clock through the test clock
mux's own buffer chain beside the port: the two clock paths share
nothing below the port buffer, so the derates open their whole window
(at SS about 10% of 620 ps), and the test clocking's targets, which are
means without derates, leave that window out. With the arms' spacing
rule the routed ``clk`` tree came earlier against the chain (control
registers 31 ps after the ``clk`` mean at SS and 33 ps before it at FF
in ``shift``), and sign-off read -31.6 ps at SS in ``shift`` and
``capture`` on ``s_axil_bready`` after an ECO whose input target was
24.8 ps. Each round therefore also times every control input in
sessions of ``shift`` and ``capture`` at SS alone
(``slow_hold_port_modes``, ``flow/eco.tcl``); an input under the hold
margin there takes an extra minimum input delay in the round's own
session, the difference between its slack there and in the test mode,
so that the repair adds the test mode's shortfall, and a round that
starts clean ends the ECO only if those sessions read no input under
0 ps. The ECO also repairs slew with a margin of 10% at SS, since
sign-off read 0.3271 ns at FF (0.3158 ns at SS) on a load of
``m_res_tready``'s 161 um enable net.

The partitions' timing views hold the slowest path of their corner for
each arc, so the top's constraints give the views' arcs an early derate
of 0.90 in place of 0.95 (run 15's dispatch: 160.0 ps from ``clk`` to
``out_data[159]`` on its fastest path at FF, 167.3 ps in its view).
The stages before the ECO keep both corners: run 15 timed SS alone from
the tree stage on, and the routed spine's M4 stages then put the top's
registers up to 39 ps later at FF than the placement estimates on which
the tree stage had judged FF hold. The partitions have no divided clock
and keep both corners in every session.

Every top port that switches takes a BUFx2 port buffer before global
placement, except ``clk``, ``scan_en`` and ``test_mode``. The scan stage
registers of the partition chains, with the buffers and inverters
between them and their pins, stand beside their pins on the west edge,
so that the long wire to a far partition lies on the register to
partition path, which has the period less the partition's share.

9.8 Open items
--------------

* The early drop analysis misses the top's share of 2.2% at the
  partition pins (up to 2.82% VDD and 3.36% VSS) and in the north
  channel (3.79% VDD, 3.66% VSS), section 9.5. The solver draws each
  partition's current at one node in its middle, which overstates its
  VDD figure by 0.6 to 1.6 points; the VSS drop at the lanes' south
  edge, 37 um from the nearest VSS bump row, is real. A second M8 pair
  in the north channel and a wider middle landing pair are the next
  steps. The sensor meets its 2% (1.32% VDD, 1.64% VSS).

The placed top met setup at SS with ideal clocks once the partition
chains took a register at each end, the AXI4-Lite requests were
registered beside the pins, the lane event sums took a register and the
top's chains were dealt along x in serpentine order (run 07).

9.9 Checks
----------

``scripts/check_floorplan_top.py`` holds the placed top to the rules
in the next table and fails on any miss.

=========================  ==================================================
 Check                      Rule
=========================  ==================================================
 Partition row              order, orientations (lanes 2 and 3 MY), fixed,
                            north edges in line
 Channels                   every channel at most 12 um
 Sensor                     at the middle, 5 um above the south edge, fixed,
                            placement blockage over the halo, no cell in it,
                            passage of 2 um or more to the dispatch
 Blockages                  M1 to M6 cover 80% or more of the halo, closed
                            on both sides of the sensor
 Pins                       sides and places as in section 9.3, no pin above
                            M7
 Layers and supplies        top routing layer M7, supply pins on M9 only, M7
                            supply shapes no longer than the sensor
 Scan                       chains 20 to 23 unbroken, one clock domain each,
                            no synchronizer or divider flop in a chain
 Placement                  every instance placed
=========================  ==================================================

10. Spare cells
===============

Every level carries clusters of spare cells, so that a late functional
change can be made in the metal layers alone. The clusters stand where
such a change is most likely: the AXI4-Lite slave with its registers,
the counters and the bus stations at the top, the steering and the
result packer in the dispatch, and context control and the build engine
in the lane. They are placed after global placement and scan stitching
(``flow/spares.tcl``), so no spare flop is on a scan chain, and
detailed placement legalizes them with the rest.

10.1 Cluster
------------

Each cluster holds the cells in the next table, about 10 um of row in
all. The kit has no multiplexer cell, so the AO22 serves as one with a
spare inverter on its select. Every cell is LVT, the flavour of most of
the logic, in a drive that repair also uses.

================  =======  ====================================
 Cell              Count    Use
================  =======  ====================================
 ``INVx1``         2        inversion, mux select
 ``NAND2x1``       2        gating, decode
 ``NOR2x1``        2        gating, decode
 ``AOI22x1``       1        and-or terms
 ``OAI22x1``       1        or-and terms
 ``AO22x1``        1        two-input multiplexer
 ``BUFx2``         1        repeater or delay
 ``DFFHQNx1``      2        state bit (no scan)
 ``TIELOx1``       1        tie of every input in the cluster
================  =======  ====================================

Every input of a spare cell is tied low through the cluster's own tie
cell, and every output is open. The gates, the tie cell and the tie net
carry ``dont_touch``, so that repair neither removes nor resizes them.
The flops carry no ``dont_touch``, because the tree builder stops on a
``dont_touch`` sink (ODB-0370).

A spare flop's clock pin is placed on the clock net that most registers
of its region take, traced back through any clock gate to the gate's
input, so that the flop never depends on an enable. The tree stage takes
it off again before the tree is built and hangs it on the register leaf
nearest the flop afterwards, as it does with the SRAMs' clock pins. As
sinks of the tree builder the spare flops regrouped the lane's leaves
and clocked a port register 23 ps early, so they are kept out of its
clustering. Each spare flop is then clocked like its neighbours, and a
later change must not touch its clock. Such a change takes the flop's
``D`` off the tie net and its ``QN`` into the new logic, and the clock
tree stays as it was built. The cost is one clock pin on a leaf for each
spare flop (78 in all) and a constant ``D`` in every mode.

10.2 Places and counts
----------------------

A region is the set of placed cells whose instance names match its
patterns in the level's settings. Its cells are sorted along the
region's longer side and cut into equal slices, one for each cluster,
and each cluster stands at the cell nearest its slice's centroid, so it
is always on the rows that the region's logic uses. The count of each
level is about 1% of its routed cells, as the next table gives.

==================  ============================================  =========  ======  ======
 Level               Regions (clusters)                            Clusters   Cells   Flops
==================  ============================================  =========  ======  ======
 ``hje_lane``        context control (7), build engine (5),        15         180     30
                     request buffer (2), key check (1)
 ``hje_dispatch``    steering: input buffer, steer and barrier     13         156     26
                     (3), each lane's queue control (1 each),
                     result packer (6)
 ``hje_top``         AXI4-Lite slave and registers (3),            11         132     22
                     counters (3), input stage (1), output
                     stage (2), each bus station (1)
==================  ============================================  =========  ======  ======

The AXI4-Lite slave and the counters each have six spare flops, two in
each of three clusters along their logic. The cell counts leave out the
tie cells (one a cluster). In run 26 (commit 6ab1be1, as in runs 23
and 25) the lane's final database holds 17,848 cells and the dispatch's
16,259, so the spares are 1.01% and 0.96% of them; the top's holds
12,563 cells without taps and fill, so its 132 spares are 1.05% (run
25: 12,425 and 1.06%). Each level's mix in
run 26's final databases, counted by instance name: two INVx1, two
NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one AO22x1 and one BUFx2
and two DFFHQNx1 in each cluster, with its TIELOx1. Every gate and tie
keeps ``dont_touch``, no flop has it, every input is on its cluster's
tie net, every output is open, and every spare flop's clock pin is on a
clock leaf net.

11. Metal-only change
=====================

Release 1.2 made the SLVERR response to unmapped AXI4-Lite addresses
(specification, section 1.9) in the metal layers of release 1.1's top,
on spare gates, with the RTL change as the patch ``eco/axil_slverr.patch``
and its bench change as ``eco/axil_slverr_bench.patch``. The present
RTL holds the response, so the layout is built from it and ``make`` runs
none of the change's steps. The scripts, settings and patches of the
change stay in the tree and run at commit d40c325 (``make change
LEVEL=hje_top`` there), whose run records give the trial
(runs/27_rebuild_and_change.rst) and the release run
(runs/28_release.rst).

11.1 Steps
----------

At commit d40c325, ``make change`` makes the change in the steps of the
next table, with the settings of ``flow/settings/hje_top_eco.tcl``.

====================================  ==========================================
 Step                                  What it does
====================================  ==========================================
 ``flow/synth.tcl``                    synthesizes the patched RTL as the top
                                       is synthesized, into the netlist that
                                       equivalence judges the change against
 ``flow/eco_map.tcl``,                 cuts the fan-in cones of the changed
 ``scripts/eco_cone.py``               points (``s_axil_bresp[1]``,
                                       ``s_axil_rresp[1]``) back to registers,
                                       macros and ports, and maps them with
                                       ABC onto the spare clusters' gate types
                                       alone, in the mapping that takes the
                                       fewest clusters
 ``scripts/eco_edit.py``               places each gate of the cone on a free
                                       spare of its type near its neighbours
                                       (spares that the settings exclude,
                                       with their reason, stay free),
                                       takes the spare's inputs off the tie
                                       net, connects the cone, moves each
                                       changed point's load onto it and sweeps
                                       the nets that the change leaves without
                                       a load
 ``flow/eco_route.tcl``                routes the changed nets in a scratch
                                       session in which every other net is a
                                       special net with its wires as they are,
                                       and copies the new wires back
 ``flow/eco_check.tcl``                runs the router's check on the spliced
                                       database round the changed nets; a
                                       marker on a changed net fails the try,
                                       and the held shape there is obstructed
                                       in every later try, up to eight
 ``flow/finish.tcl``, GDS              final database, DEF, extraction and
                                       GDS, as for the top
====================================  ==========================================

No cell is added, moved or resized. A cone input is the base's net on
the same register's ``QN``, so the cone takes the inversion of the
scan flops into its mapping. The two tie cells that drove the response
codes' port buffers lose their nets and stay placed, unconnected.
The router checks that every held net keeps its wire byte for byte,
that no cell moved, that every changed net is connected and that
detailed route leaves no violation, and fails otherwise (``make
bad_eco_route`` names a net that the design lacks). The router keeps
no corner spacing (20 nm on M2 and M3) from special wiring, and its own
check in that session misses such corners too, so they come to light
only in the check on the spliced database, where every net is a routed
net again.

11.2 Open items
---------------

* The held clock arms lose their spacing rule in the router's session,
  so a changed wire keeps only the minimum spacing from them.
