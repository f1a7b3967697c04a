.. ------------------------------------------------------------------
.. 18_eco_rounds.rst
.. The top's ECO rounds: buffer removal and the round bound, runs 18 to 21
.. ------------------------------------------------------------------

###########################################################################
Runs 18 to 21: the top's ECO without buffer removal, and up to five rounds
###########################################################################

Run 17 left both partitions signed off and the top open on one hold
endpoint at FF (-0.43 ps, ``u_dispatch/out_data[131]`` into
``u_output_stage.spare_data[1][131]``) in every mode. The ECO round that
would have repaired it had not run: the second round stopped in setup
repair (RSZ-0074), and in the new session that took over, the round
after stopped with signal 11 in the resizer's buffer removal
(``UnbufferMove``) on the database that the round before had routed
(runs/16_flat_views_test_hold.rst, section 6).

1. Run 18: setup repair without buffer removal after the first round
=====================================================================

Commit 9fde81f: ``repair_timing -setup`` takes ``-skip_buffer_removal``
in every round after the first, counted on across a new session (the
Makefile passes the number of rounds that the stopped session routed,
``ECO_ROUNDS_BEFORE``). The buffers that such a round would remove are
mostly the repeaters and hold buffers that the rounds before it placed
and routed. The partitions run one round, so their results do not
change.

Run 18 ran in a copy of run 17's build folder. The partitions' ECO ran
again, since ``flow/eco.tcl`` is among its inputs, and gave the same
databases (their Liberty views at SS, TT and FF are byte for byte run
17's); the top's ECO ran from run 17's routed database, whose inputs are
unchanged; then ``make signoff THREADS=6 SIGNOFF_ARGS=--record``.

The top's ECO (the flow's own figures, one corner a session):

=========================  ==========================  ===================================
 Round                      Start, SS (ps)              At FF, then the round's changes
=========================  ==========================  ===================================
 1                          setup -4.6, hold -68.0      107 func endpoints under 3 ps (worst
                                                        -10.7), 37 test-mode outputs (worst
                                                        -23.4); 694 cells
 2                          setup -5.8, hold +19.8      82 func endpoints under 3 ps (worst
                                                        -5.1); setup repair ended, with no
                                                        RSZ-0074 this time; 207 cells
 3 (the last)               setup +0.5, hold +19.8      3 endpoints under 0 ps (one in func,
                                                        worst -4.9 ps in the test modes),
                                                        every mode timed; 71 cells, 1,078
                                                        nets rerouted
=========================  ==========================  ===================================

Sign-off of run 18 (``make signoff``, 9fde81f):

* ``hje_lane``: SIGNOFF PASS (+10.5 / +5.2 ps, 56.6 mW);
  ``hje_dispatch``: SIGNOFF PASS (+6.9 / +5.4 ps, 41.3 mW).
* ``hje_top``: SIGNOFF OPEN (exit 0), 26 checks pass. Hold met in every
  mode and corner (+0.4 ps at FF, +12.3 ps at TT, +19.8 ps at SS), so
  run 17's FF miss is closed; setup -5.3 ps at SS in func on one of
  4,012 endpoints, the reset ``core_rst_n`` into
  ``u_counters.drop_step[1]``; drc (the M4.W.3 ``tool:`` row, 436
  markers) and goals (the lock row) as before. Power 277.1 mW.
* Own checks: flat timing fails in func at SS on the same path (-5.3
  ps); every other own check passes (flat timing at FF and in the test
  modes, clock levels -40.9 ps at SS and +35.7 ps at FF against
  44.4 ps, scan shift through 24 chains with 6,876 checks, sensor drop
  1.146% VDD and 1.234% VSS, SLVT 11.8% at the top, floorplan, four-state
  reset and droop).

The setup path read +0.6 ps in run 17 and +0.5 ps at the start of the
third round. Its cells, places and loads are the same in both runs'
databases (``openroad`` on both ``eco.odb``): an OA211x2 at (165.0,
8.6 um) drives 34.4 fF, 142 um of wire, to a BUFx12f at (159.9,
150.7 um). The third round rerouted that wire, and the OA211x2's delay
at SS rose from 180.9 to 186.8 ps for the same total load (the wire's
resistance lies otherwise). The third round was the last, so no round
measured that. The same path was the worst setup path in a trial of run
16 too (-27.4 ps after three rounds).

2. Run 19: up to five rounds
============================

Commit 9be4d8a: the top's ECO runs up to five rounds (``eco_rounds``
5), and the FF sessions time the registers in every mode from the third
round on (``fast_hold_late_round`` 3, ``fast_hold_late_modes``, in place
of the last round alone). A round that starts clean at SS, and whose FF
sessions read no miss in any mode, ends the ECO as before, so the bound
costs nothing where the third round leaves nothing. The rounds of a new
session after a crash count towards the same bound.

Run 19 ran in a copy of run 18's build folder. The partitions' ECO ran
again for the new ``flow/eco.tcl`` and gave the same databases (views
byte for byte run 17's). The top's settings changed, so the top ran
from synthesis; its detailed route read the same timing as run 18's,
and its first three ECO rounds read as run 18's.

=========================  ==========================  ===================================
 Round                      Start, SS (ps)              At FF, then the round's changes
=========================  ==========================  ===================================
 1 to 3                     as in run 18                as in run 18
 4                          setup -5.3, hold +19.8      9 endpoints under 3 ps after setup
                                                        repair (worst -1.8 ps in the test
                                                        modes); 18 cells, 458 nets rerouted
 5                          setup +0.6, hold +19.8      no endpoint under 0 ps in any mode:
                                                        the ECO ends
=========================  ==========================  ===================================

Sign-off of run 19 (``make signoff``, 9be4d8a):

* ``hje_lane`` and ``hje_dispatch``: SIGNOFF PASS, figure for figure as
  in runs 17 and 18.
* ``hje_top``: SIGNOFF FAIL, and on one item alone: the pending row
  ``hje_top:slack:*`` had nothing left under it (``nothing fails under
  the pending row``). Setup and hold are met in every mode and corner:

  =========  ==================  ==================  ==================
   Mode       SS setup / hold     TT setup / hold     FF setup / hold
  =========  ==================  ==================  ==================
   func       +0.6 / +19.8        +132.8 / +12.3      +173.4 / +0.6
   shift      +6,431 / +19.8      +6,558 / +12.3      +6,628 / +0.6
   capture    +6,431 / +19.8      +6,558 / +12.3      +6,628 / +0.6
  =========  ==================  ==================  ==================

  (ps; the worst setup path is still ``core_rst_n`` into
  ``u_counters.drop_step[1]``, the worst hold endpoint at FF
  ``u_output_stage.spare_data[1][137]``). drc (the M4.W.3 ``tool:`` row,
  436 markers) and goals (the lock row) stand open under their rows.
  Power 277.1 mW.
* Own checks, all passing: flat timing in func (SS +0.6 / +19.8 ps, FF
  +2.8 ps hold), shift and capture (FF +0.4 ps hold); clock levels
  -40.9 ps at SS and +35.6 ps at FF against 44.4 ps; sensor drop 1.146%
  VDD and 1.235% VSS; scan shift through 24 chains (6,876 checks); scan
  false path; SLVT 11.8% at the top; floorplan, four-state reset and
  droop.

The slack row was removed (commit a34164b), and run 20 ran ``make
signoff`` again on that commit in run 19's build folder. Every stage's
inputs are the same, so only the sign-off ran.

3. Run 20: sign-off on the closed top
=====================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit a34164b,
which wrote runs/signoff.csv:

* ``hje_lane``: SIGNOFF PASS (setup +10.5 ps, hold +5.2 ps, 56.6 mW).
* ``hje_dispatch``: SIGNOFF PASS (setup +6.9 ps, hold +5.4 ps, 41.3 mW).
* ``hje_top``: SIGNOFF OPEN (exit 0), 27 checks pass; open are drc and
  goals alone, each under its pending row. Timing as in run 19 (setup
  +0.6 ps at SS, hold +0.6 ps at FF, met in func, shift and capture at
  SS, TT and FF). Power 277.1 mW; static drop 1.91% VDD and 1.61% VSS
  (the worst node of the tool's ``ir/VDD.voltage.csv`` and
  ``ir/VSS.voltage.csv`` against 0.63 V); design area 102,151 um2.
* Own checks as in run 19, all passing.

Before and after, by class, at the top's sign-off:

==============================  ==================  ==================  ==================
 Class                           Run 17 (a75bf77)    Run 18 (9fde81f)    Run 20 (a34164b)
==============================  ==================  ==================  ==================
 Setup, worst (SS)               +0.6 ps             -5.3 ps (1          +0.6 ps
                                                     endpoint)
 Hold at FF, worst               -0.43 ps (1         +0.4 ps             +0.6 ps
                                 endpoint)
 Hold at SS / TT                 +19.8 / +12.3 ps    +19.8 / +12.3 ps    +19.8 / +12.3 ps
 Flat timing                     pass                fail (func, SS)     pass
 drc (M4.W.3, ``tool:`` row)     436                 436                 436
 Verdict                         OPEN: slack, drc,   OPEN: slack, drc,   OPEN: drc, goals
                                 goals               goals
==============================  ==================  ==================  ==================

4. Open after run 20
====================

* The top's drc: 436 M4.W.3 markers over the dispatch's register files,
  which the top's check reads as empty black boxes (the ``tool:`` row,
  tried again in runs 18 to 20 with sign-off 1.6d); the dispatch's own
  drc passes.
* The locked goal ``die_aspect_ratio`` names figures that sign-off does
  not measure (the lock row); the die reads 806.922 / 160.380 = 5.03.
* Margins: the top's worst setup path (``core_rst_n`` into
  ``u_counters.drop_step[1]``) meets by 0.6 ps and hold at FF by 0.6 ps.
  The setup path runs through an OA211x2 in the south channel that
  drives 142 um of wire to the north edge; it was the worst path in run
  16's ECO trial and in runs 17 to 20, and the ECO's setup repair, aimed
  at 15 ps, has not moved it above +0.6 ps. Its cause lies in the top's
  placement of ``u_counters``, which was not changed in this work: in
  run 19's final database the OA211x2 at (165.0, 8.6 um) stands beside
  ``drop_events[0]`` (165.2, 3.2 um), the reset's buffers and
  ``drop_step[0]`` at the north edge above it, and ``drop_step[1]``
  120 um further west at (39.6, 150.7 um) (``openroad`` on
  ``final.odb``).
* Run 20 is not a ``make signoff`` from an empty build folder: its
  stages were reused, through copies of build folders, from run 16 (the
  last run from an empty folder, on commits 18e8bae to 2717313) and runs
  17 to 19, each stage where its inputs' content was unchanged. The
  partitions' ECO, GDS and views were made again in runs 17, 18 and 19,
  the top from synthesis in run 19. Run 21 (section 5) rebuilt both
  partitions from an empty folder; a ``make signoff`` of every level
  from an empty folder on the final commit was not made.

5. Run 21: the partitions from an empty folder
==============================================

On commit 314cffb, in an empty build folder, ``make LEVEL=hje_lane
THREADS=6 build/hje_lane/final.gds`` and ``make ... views
VIEW_SOURCE=final``, and the same for ``hje_dispatch``, side by side
(about 50 minutes; the lane's ECO ran again after DRT-1231 in its first try). Compared with
the folder that run 20 signed off (``cmp`` and ``diff``):

* the flow's timing lines of tree, global route and detailed route are
  the same at both levels;
* the Liberty views at SS, TT and FF, the LEF and the netlist of both
  levels are byte for byte the same; the SPEF and final DEF differ only
  in their date lines;
* the GDS files differ in their header dates (same size).

So the partitions that run 20 signed off are what the final commit
builds from nothing. The top was not rebuilt from an empty folder in
this run; run 19 built it from synthesis on 9be4d8a, whose flow inputs
are those of the final commit.
