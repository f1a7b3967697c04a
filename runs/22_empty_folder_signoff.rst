.. ------------------------------------------------------------------
.. 22_empty_folder_signoff.rst
.. Run 22: make signoff of every level from an empty build folder
.. ------------------------------------------------------------------

##########################################################################
Run 22: ``make signoff`` of every level from an empty build folder
##########################################################################

Runs 17 to 20 reused stages through copies of earlier build folders
(each stage where its inputs' content was unchanged), and run 21 rebuilt
the partitions alone from an empty folder (runs/18_eco_rounds.rst). Run
22 builds every level from nothing on the final flow commit, in one
command, to show that the committed files give the signed-off layouts.

1. What was run
===============

On commit 052bd33, in a new worktree whose ``build`` link points to an
empty folder::

    make signoff THREADS=6 SIGNOFF_ARGS=--record

It ran from 16:23 to 18:58 (2 h 35 min) on the 15-core machine, with no
stop and no step by hand: both partitions side by side from synthesis
to GDS and views, the top from synthesis to GDS and its IR analysis,
then sign-off of the three levels and the project's own checks. Stage
times of the top (``build/hje_top/times.log``): synthesis 7 s, grid
106 s, global placement 77 s, tree 226 s, global route 268 s, detailed
route 477 s, ECO (five rounds) 2,019 s. The partitions' detailed route
took 1,476 s (lane) and 2,611 s (dispatch).

The lane's ECO stopped in its first try with DRT-1231 (no access point
at ``u_contexts.g_context[12].probe_fp[3]$_DFF_P_/SE``), and its second
try, with the wires around that pin taken out, routed; this is the
flow's scripted retry and was seen in run 21 as well.

2. The flow's figures
=====================

The flow's timing lines (``timing:`` in the log) of every stage read as
in run 19, at each level: the top's tree (-14.6 ps setup at SS), global
route (-2.3 ps), detailed route (-4.6 ps setup, -68.0 ps hold at SS),
and its five ECO rounds, which started at setup -4.6, -5.8, +0.5, -5.3
and +0.6 ps at SS, hold +19.8 ps from the second, and ended at +0.6 ps
setup and +14.3 ps hold at SS (the flow's final report).

3. Sign-off
===========

``make signoff`` wrote runs/signoff.csv; the file it wrote is byte for
byte the one that run 20 wrote on a34164b.

* ``hje_lane``: **SIGNOFF PASS**, 28 checks pass (setup +10.5 ps, hold
  +5.2 ps, 56.6 mW).
* ``hje_dispatch``: **SIGNOFF PASS**, 28 checks pass (setup +6.9 ps,
  hold +5.4 ps, 41.3 mW).
* ``hje_top``: SIGNOFF OPEN (exit 0), 27 checks pass; open are drc and
  goals, each under its pending row. Setup +0.6 ps at SS and hold
  +0.6 ps at FF, met in func, shift and capture; 277.1 mW; static drop
  1.91% VDD and 1.61% VSS (the worst node of the tool's
  ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` against 0.63 V).

  - drc, rule/M4.W.3: 436 markers, the ``tool:`` row, tried again in
    this run with sign-off 1.6d; the same figure as in runs 11 to 20.
  - goals, ``die_aspect_ratio``: the lock row; the check ends in an
    error because it names ``width_um``, which sign-off does not
    measure; the die reads 806.922 / 160.380 = 5.03.

* Own checks, all passing: floorplan (lane, dispatch, top), SLVT share
  (top 11.8%), scan shift (24 chains, 6,876 checks), four-state reset
  (991 cycles), droop (5, 4, 4, 5 cycles against 6), flat timing in
  func, shift and capture at SS and FF, clock levels at SS and FF (worst
  +35.6 ps at FF against 44.4 ps), sensor drop (1.146% VDD, 1.235% VSS
  against 2%).

4. Against run 20
=================

The final databases of run 22 were compared with those that run 20
signed off (run 19's build folder), by ``diff`` and by the hand-off
manifests' SHA-256 sums:

* the final DEF of each of the three levels is the same file;
* the Liberty views at SS, TT and FF, the LEF, the netlists and the
  resolved SDC of every mode are byte for byte the same;
* the GDS and SPEF files have the same sizes and differ in their
  header dates.

So the layouts and figures that runs 20 and 22 signed off are those that
the committed files build from an empty folder.

5. Hand-off
===========

``make handoff THREADS=6`` in the same folder wrote 37 files, from a
clean tree on 052bd33; runs/22_handoff_manifest.txt is its manifest.

6. Open after run 22
====================

* The top's two pending rows: drc rule/M4.W.3 (``tool:``, 436 markers
  over the dispatch's register files, which the top's check reads as
  empty black boxes; the dispatch's own drc passes) and the locked
  aspect-ratio goal (a misstatement of the requirement's figure in the
  lock).
* Margins: the top's worst setup path (``core_rst_n`` into
  ``u_counters.drop_step[1]``) meets by 0.6 ps at SS and hold at FF by
  0.6 ps; a placement change for ``u_counters`` was not tried
  (runs/18_eco_rounds.rst, section 4).
