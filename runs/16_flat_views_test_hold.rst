.. ------------------------------------------------------------------
.. 16_flat_views_test_hold.rst
.. Flat parasitics, view derate, sensor window and test-mode hold, runs 16 and 17
.. ------------------------------------------------------------------

###########################################################################
Runs 16 and 17: flat parasitics, view derate, sensor window, test-mode hold
###########################################################################

Run 15 left the partitions signed off and the top open on hold at FF in
shift and capture, on one M6 spacing marker at the sensor, and the flat
timing at FF on -3.3 ps. Run 16 ran ``make signoff`` with a third ECO
round and a derate on the partition views; what it and the analyses
beside it found led to the commits of run 17.

1. Flat timing dropped the wire of every partition port net
===========================================================

The flat sessions read each level's SPEF on its own, the top's first and
each partition copy's under its instance path. On run 15's data the
dispatch output ``lane_req_key[110]`` timed with 3.18 fF of wire in the
flat session, while the dispatch's own extraction holds 6.20 fF from its
driver to its port and the top's 1.15 fF from the port to the station
register. Sessions that read one file at a time showed why (``sta``,
run 15's flat netlists, FF):

=====================================  ====================
 Parasitics read                        Wire on the net (fF)
=====================================  ====================
 top only                               0.000
 dispatch only                          1.460
 top, then dispatch (the check's way)   3.184
 dispatch, then top                     0.000
 one merged net (below)                 7.348
=====================================  ====================

A partition's port node is a hierarchical pin in the flat netlist, so the
resistors and capacitors on it were dropped (4.7 fF of the dispatch's
6.2 fF sit on that node, with a 467 ohm via stack), and the top's piece
did not reach a driver inside the partition. ``scripts/flat_spef.py``
(commit 8a4b0de) now writes one SPEF for the flat session: every net
that crosses a partition pin becomes one net under the top net's name,
its pieces meeting at one node, and every other net of a copy keeps its
own net under the copy's path (1,377 nets joined across 1,680 partition
pins on run 15's data). A net named after its driver inside a partition
read as no wire, since sta keeps a hierarchical net's parasitics on its
highest net. ``scripts/flat_load.tcl`` fails when a driver with a load
has no parasitics (1,175 drivers without a load: the trees' dummy loads,
unused SRAM and port bits). ``tests/flat_spef_test.py`` checks the merge
on small hand-written cases and fails on a resistor without a value and
on a partition pin without a port net (``make flat_spef_test``, in CI);
two mutants of the merge (no node offsets, the hierarchical pin kept as a
connection) fail it. Flat timing now also runs in ``shift`` and
``capture``.

On run 15's databases the merged file changed the figures as follows:

==========================  ====================  ====================
 Flat check, run 15 data     Per-level SPEF        Merged SPEF
==========================  ====================  ====================
 func SS setup / hold        +7.1 / +21.7 ps       +7.1 / +21.7 ps
 func FF hold                -3.3 ps               -2.6 ps
 shift, capture FF hold      (not run)             -32.0 ps
 clock levels SS / FF        -42.0 / +34.6 ps      -42.0 / +34.6 ps
==========================  ====================  ====================

The station path of run 15's worst flat endpoint went from -3.3 ps to
+8.6 ps once its 7.3 fF were seen.

2. A view's arc is the slowest path of its corner
=================================================

With the merged file, the dispatch's ``out_data[159]`` into
``u_output_stage.spare_data[0][159]`` still read -2.4 ps at FF flat and
+3.1 ps on views. A session of the dispatch as its view is written
(clock port undriven, FF) gives 152.0 ps from ``clk`` to the port on its
fastest path (early derate), 160.0 ps without derate, and the FF view's
table 167.3 ps at the same load: ``write_timing_model`` keeps one table
an arc, the slowest path, so hold on views sees the partition's outputs
late. Commit 2717313 gives the views' arcs an early derate of 0.90 in
place of 0.95 (``constraints/hje_top_ports.sdc``); on run 15's top the
same path then read -5.0 ps on views, below the flat figure. The flat
netlist has no views, so its timing is unchanged.

3. Run 16
=========

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` started from an empty
build folder on 18e8bae. Before any level reached its ECO the checkout
moved to f3bfdec (a third ECO round, the last one timing registers at FF
in every mode), and before the top started to 2717313 (section 2); the
partitions' inputs are the same on all three. It ran to the end in 2 h
15 min.

* ``hje_lane``: SIGNOFF PASS, setup +10.5 ps, hold +5.2 ps, 56.6 mW,
  drop 0.251%; ``hje_dispatch``: SIGNOFF PASS, +6.9 / +5.4 ps, 41.3 mW,
  0.213%. Both repeat run 15 figure for figure.
* ``hje_top``: SIGNOFF FAIL, 25 checks pass. ``routing`` fails only on
  its pending row, because detailed route left no M6 marker this time.
  ``slack`` is open: setup is met in every mode (+9.3 ps at SS in func),
  hold at FF reads -1.4 ps in func (3 endpoints, dispatch ``out_data``
  into the output stage), -4.1 ps in shift and capture on 4 AXI4-Lite
  outputs and -1.8 ps on 7 tuple inputs; hold at TT +12.8 ps. ``drc``
  (the M4.W.3 tool row, 436 markers again) and ``goals`` (the lock row)
  are open. Power 277.1 mW, drop 1.91%.
* Own checks: flat timing with per-level parasitics passes (SS +9.3 /
  +20.4 ps, FF +161.3 / +0.7 ps); clock levels -44.3 ps at SS and
  +32.4 ps at FF against 44.4 ps; sensor drop 1.15 / 1.23%; SLVT 13.2%
  at the top; scan shift and the scan false-path proof pass.

The ECO stopped when its second round started clean at SS (+9.3 /
+21.0 ps), so the third round and its FF sessions in every mode never
ran, and the FF misses above stood.

4. The M6 marker at the sensor
==============================

Runs 14 and 15 kept one M6 spacing marker at (413.568, 34.192) um, and
the ECO rounds did not draw it: detailed route left it (one violation
after its last iteration). ``sensor_rdata[1]`` runs from its M4 pin in
the sensor's pin window to a buffer east of the halo at (420.7, 25.1) um.
M6 was closed in the window, so the router went down a supply column on
M5 (open up to the pin row), up to M6 and M7 there, and its M6 via stood
0.043 um from the column's edge. Trials of the top's flow to detailed
route on run 15's partitions:

==========================================  ==========================
 Floorplan                                   Detailed route violations
==========================================  ==========================
 run 15 (columns open to the pin row)        1 (M6 spacing, the net)
 columns closed from 0.5 um above the        2 (M6 spacing in a column,
 supply pins to the pin row                  M6 short in the window)
 as above, and M6 open in the window         0
==========================================  ==========================

Commit b1d5aa6 takes the last floorplan (``scripts/floorplan_top.py``,
``doc/floorplan.rst`` 9.x), and the top's floorplan check passes on it.
Run 16, on the old floorplan, happened to route the net without a
marker.

5. The ECO's rounds and the test modes' inputs
==============================================

Commit 4b41d3c changes two things in ``flow/eco.tcl``:

* A round that starts clean at SS ends the ECO only if the FF sessions
  of every mode read no miss on the database it starts from.
* The core clock's input ports whose registers miss at FF in the test
  modes alone take an extra minimum input delay while hold is repaired
  at SS, sized as the registers' raise. A port whose setup slack at SS
  would fall under the hold setup margin is left out: in the first
  trial, ``m_res_tready``, which enables 512 output-stage registers, took
  three BUFx2 in its buffer tree, each driving 8 to 11 fF, and the second
  round started at -93.9 ps of setup.

A trial of the ECO on the routed top of the new floorplan (the flow's
own figures, one corner a session):

==============================  ==================  ==================  ==================
 Round start                     1                   2                   3
==============================  ==================  ==================  ==================
 Setup SS (ps)                   -40.5               -27.4               -20.4
 Hold SS (ps)                    -73.8               +19.8               +19.9
 FF func under 3 ps              93 (worst -13.6)    31 (worst -8.2)     3 (worst +2.1)
 FF test modes under 3 ps        37 outputs (worst   0 outputs; 68       7 registers
                                 -23.3), 408 input   input registers     (worst -5.1)
                                 registers
 Cells new, moved or resized     1,093               70                  15
==============================  ==================  ==================  ==================

After the third round a fresh extraction read hold +2.9 ps at FF in func
and in shift, +19.9 ps at SS, and setup -27.4 ps at SS on one path, the
reset ``core_rst_n`` into ``u_counters.drop_step[1]`` through an
OA211x2 that drives 34 fF (230 ps) and a long wire; every other endpoint
met setup by at least 7.6 ps.

6. Run 17
=========

Run 17 ran ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit
a75bf77 in a copy of run 16's build folder. Its stages that have the
same inputs as run 16's were not run again: the partitions' stages up to
detailed route and the top's synthesis. The partitions' ECO ran again
for the new ``flow/eco.tcl`` and gave the same databases (their views
are byte for byte run 16's), so the top's stages, which read the views,
stand on the same inputs as a run from an empty folder. The partitions'
ECO and views and the top up to its ECO were built ahead of the command
by ``make`` targets of the same checkout, at the same thread counts.

The top's ECO:

=====================================  ============================================
 Step                                   Figures (the flow's own, one corner a session)
=====================================  ============================================
 Detailed route                         setup -4.6 ps, hold -68.0 ps at SS; 0 DRC
 Round 1                                FF: 107 func endpoints under 3 ps (worst
                                        -10.7 ps), 37 test-mode outputs (worst
                                        -23.4 ps); 125 input ports with targets,
                                        ``m_res_tready`` and ``s_tup_tvalid`` left
                                        out; 694 cells new, moved or resized
 Round 2                                started at setup -5.8 ps, hold +19.8 ps;
                                        stopped in setup repair (RSZ-0074, a net
                                        whose global route reached 42 of its 44
                                        pins)
 Round 2 again, in a new session        FF: 82 func endpoints under 3 ps (worst
                                        -5.1 ps), no test-mode output; 206 cells
 Round 3, in that session               started at setup +0.6 ps, hold +19.8 ps
                                        at SS and 3 endpoints under 0 ps at FF
                                        (-0.4 ps func, -5.0 and -4.4 ps on
                                        ``tup_present`` in the test modes); stopped
                                        in setup repair (signal 11 in the
                                        resizer's buffer removal), so round 2's
                                        database stands
=====================================  ============================================

Sign-off:

* ``hje_lane``: SIGNOFF PASS (+10.5 / +5.2 ps, 56.6 mW);
  ``hje_dispatch``: SIGNOFF PASS (+6.9 / +5.4 ps, 41.3 mW), as in run 16.
* ``hje_top``: SIGNOFF OPEN (exit 0), 26 checks pass, and every miss
  stands under its pending row. ``slack``: setup met in every mode and
  corner (+0.6 ps at SS in func, the reset path into
  ``u_counters.drop_step[1]``), hold +19.8 ps at SS and +12.3 ps at TT,
  and at FF -0.43 ps on one endpoint in func, shift and capture
  (``u_dispatch/out_data[131]`` into
  ``u_output_stage.spare_data[1][131]``); the tuple inputs and AXI4-Lite
  outputs of runs 15 and 16 meet hold. ``routing`` passes: detailed route
  and the ECO left no marker. ``drc`` (the M4.W.3 tool row, 436 markers
  again) and ``goals`` (the lock row) are open. Power 277.1 mW, drop
  1.91%, design area 102,145 um2.
* Own checks, all passing: flat timing on the merged parasitics in
  every mode (func SS +0.6 / +19.8 ps, FF +1.5 ps hold; shift and capture
  FF +0.8 ps hold, SS +19.8 ps); clock levels -41.0 ps at SS and +36.1 ps
  at FF against 44.4 ps; sensor drop 1.146% VDD and 1.234% VSS; scan
  shift through all 24 chains (6,876 checks); scan false path; SLVT
  11.9% at the top; floorplan checks; four-state reset and droop.

7. Open after run 17
====================

* Hold at FF, -0.43 ps on one endpoint (``signoff/pending``). A round
  that repairs it did not run, since the resizer stopped twice in setup
  repair. Setup repair without buffer removal in the rounds after the
  first (``repair_timing -skip_buffer_removal``) avoids the second stop;
  it was not tried.
* The top's drc (the M4.W.3 ``tool:`` row) and the locked aspect-ratio
  goal, as before.
* ``m_res_tready`` keeps no test-mode hold target, since its setup slack
  at SS (17.7 ps) is under the hold setup margin; its registers met hold
  in run 17's sign-off.
