.. ------------------------------------------------------------------
.. 23_release_candidate.rst
.. Run 23: release candidate 1.1 from an empty build folder
.. ------------------------------------------------------------------

####################################################################
Run 23: release candidate 1.1 from an empty build folder
####################################################################

Run 23 is the first ``make signoff`` with spare cells in every level
(Partition floorplans, section 10), the spare flops hung on their leaves
after the tree, planned reset trees at the top, the lane's ECO rerouting
the nets on long pin shapes, and the own check ``drc_pin_pads``. Both
partitions signed off, and each passed the release bars. The top's ECO
did not converge, and the run was stopped in its second round, so release
1.1 was not made.

1. What was run
===============

On commit 9a644bb, in a new worktree whose ``build`` link points to an
empty folder::

    make signoff THREADS=6 SIGNOFF_ARGS=--record

It started at 20:39. The partitions were built side by side to GDS and
views, and their sign-off runs followed. The top was built through
detailed route, and its ECO was stopped at 23:03 in its second round
(section 4), which ended the run. The top's sign-off run, its IR
analysis and the own checks across the levels were not reached.

The lane's first sign-off run failed its lock check alone: the copy of
the shared lock that the worktree's parent folder holds for worktrees
outside the repository still had the old outline goal
(``width_um / height_um``). The copy was refreshed from the shared
lock, and the lane's sign-off run was repeated on the same databases,
with ``--record``. The dispatch's run started after the refresh.

2. Partitions
=============

The lane's ECO routed in its first try, for the first time since run 12
(no DRT-1231, no ``eco_try1.log``). Its round destroyed the wires of 142
nets on long pin shapes besides those near changed cells and took
1,169 s, against 922 s and 1,077 s for run 22's two tries. The
dispatch's ECO took 962 s.

The sign-off figures of both partitions are compared with run 22's in
the next table.

=====================  ===============  ===============  ===============  ===============
 Figure                 Lane, run 22     Lane, run 23     Dispatch, 22     Dispatch, 23
=====================  ===============  ===============  ===============  ===============
 Verdict                SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
 Setup slack, SS        +10.5 ps         +19.3 ps         +6.9 ps          +5.6 ps
 Hold slack, FF         +5.2 ps          +5.8 ps          +5.4 ps          +3.9 ps
 Placed cells           17,666           17,848           16,084           16,259
 Cell area              2,588.3 um2      2,607.2 um2      2,202.2 um2      2,223.2 um2
 Wire length            202,835 um       202,544 um       137,495 um       137,850 um
 Power                  56.62 mW         56.63 mW         41.31 mW         41.36 mW
 Static drop            0.251%           0.263%           0.212%           0.213%
 SLVT share             9.8%             9.9%             12.7%            12.5%
 Mutants, all           29 of 30         29 of 30         26 of 30         28 of 30
 Mutants, control       17 of 20         18 of 20         20 of 20         20 of 20
=====================  ===============  ===============  ===============  ===============

``signoff run --release`` on each partition's run 23 databases ended in
SIGNOFF PASS with 29 checks passed, the record check among them (16
figures within 2% of runs/signoff.csv); frozen, antenna, rebuilt, levels
and faults had nothing to judge.

The spare cells of the final databases were counted by instance name:
180 in the lane (30 flops, 15 clusters, 1.01% of 17,848 cells) and 156
in the dispatch (26 flops, 13 clusters, 0.96% of 16,259), each with its
tie cell. Every gate and tie keeps ``dont_touch``, no flop has it, every
input is on its cluster's tie net, every output is open, and every spare
flop's clock pin is on a clock leaf net.

3. The top before its ECO
=========================

The top's stages read as in the next table against run 22 (the flow's
``timing:`` lines, SS unless marked).

=============================  ==================  ==================
 Stage                          Run 22              Run 23
=============================  ==================  ==================
 Tree, setup                    -14.6 ps            -0.2 ps
 Global route, setup            -2.3 ps             -3.5 ps
 Detailed route, setup          -4.6 ps             +5.0 ps
 Detailed route, hold           -68.0 ps            -97.8 ps
 Detailed route, hold at FF     -182.2 ps,          -206.0 ps,
                                TNS -838.3 ps       TNS -2,465.6 ps
=============================  ==================  ==================

The reset trees placed 61 buffers and moved ``core_rst_n`` to
(362.1, 150.3) um, in the north channel above the dispatch. The top's
132 spare cells stand in 11 clusters, one of them
(``spare_input_0``) among the tuple input registers at (408, 153) um.

4. The top's ECO
================

Round 1 started at +23.5 ps setup and -97.8 ps hold at SS. Its hold
targets differed from run 22's: no input port took an extra hold target
at SS (run 22: 125 ports for 446 register endpoints), so the FF misses
at the tuple inputs were repaired by buffers at the registers. The round
put 913 hold buffers in the north channel above the dispatch (x 350 to
460 um), where 506 had stood, against 130 more in run 22's round 1.

Its incremental global route then sent nets of that channel around the
whole dispatch. ``s_tup_tdata[92]`` runs from its pin at (405.2,
160.2) um to its new hold buffer at (416.8, 158.2) um, 14 um away, but
its guides lead down the dispatch's west side, along y = 64 um under it
on M2 and up its east side: 414.6 um of wire (3.3 um before the round).
The scan net ``_01183_`` between two tuple registers 8 um apart took the
same 414.6 um. Round 2 therefore started at -372.3 ps setup (TNS
-3,391.3 ps), with 78 slew violations and repeaters on nets of 390 to
414 um. Its incremental global route had not ended after about 40
minutes, as in run 15, so the run was stopped.

The detour shows that the incremental global route found no horizontal
room in the 12 um north channel between the tuple pins and the new
buffers once round 1's hold buffers stood there. Section 5 traces why
those buffers were needed.

5. Diagnosis after the stop
===========================

The FF hold misses at the start of the ECO were listed again on each
run's routed top, in a session of the FF corner alone with the routed
parasitics (``flow/fast_hold.tcl``, target 3 ps). In run 22, func had
107 misses, none at the tuple inputs (the output stage's
``spare_data`` and ``head_data`` held 91). In run 23, func had 147, 131
of them at ``u_input_stage.tup_data`` (worst -24.5 ps), which the ECO
repairs at the registers and not through the ports' targets. At FF the
tuple registers' clock arrived at 489.0 ps against a mean of 481.6 ps
over all registers, where run 22 had 463.6 against 473.1: they moved
17 ps later against the rest.

The top's own tree has the same buffers, places and wire lengths in
both runs, but its second net (from the root buffer beside the ``clk``
port up the west edge to the north channel, 198.8 um) reads 29.4 fF in
run 23's extraction against 22.5 fF in run 22's, at the same
resistance, and takes 47.7 ps at FF against 36.3 ps. The spare clusters
of the AXI4-Lite slave and the counters stand under that net, at x 0 to
6 um. Three builds of the top on run 23's partitions, each through
detailed route, separated the causes (the second net's capacitance and
the tuple registers' hold at FF are read as above).

==============================  ===========  ======================  ==========================
 Top build                       Second net   ``tup_data[92]`` hold   ECO round 2 starts at
                                              at FF
==============================  ===========  ======================  ==========================
 Run 22, no spares, no trees     22.5 fF      +20.6 ps                -5.8 ps
 Run 23, spares and trees        29.4 fF      -15.0 ps                -372.3 ps
 Spares, no reset trees          32.7 fF      -8.4 ps                 -364.8 ps
 Reset trees, no top spares      24.1 fF      +14.3 ps                -14.4 ps
 Spares kept out of the west     --           +19.9 ps                not run
 edge, reset trees
==============================  ===========  ======================  ==========================

The top's spare clusters are therefore the cause, and the reset trees
are not: without the top's spares the ECO's second round starts at
-14.4 ps with hold met at SS. That build's ECO stopped twice on
DRT-1231 at ``u_input_stage.tup_valid$_SDFF_PN0_/SI`` (in rounds 1 and
2 of its first two tries). Its third try, with every wire taken,
started round 3 at +10.0 ps setup and +21.7 ps hold at SS and was then
stopped, so its end is not known. Keeping the clusters out of the strip
under the root net (x below 10 um above y = 75 um, and the corner up to
x = 30 um in the north channel) brought the tuple registers back to
11.5 ps before the mean, but the func misses at FF rose to 303, 266 of
them in the output stage (worst -15.6 ps against -10.7 ps in run 22),
whose two clusters stand in the south channel under the tree's other
arm. That trial was not taken into the flow. The spare cells at the top
need a place or a shielding of the tree's nets that leaves its
extraction as it was; the partitions' spares changed nothing of the
kind (both signed off). A last trial gave the top tree's 427 nets a
spacing rule of one free track each side (spares as in run 23): the
tree came 90 ps faster at FF (mean 390.7 ps), the tuple registers still
6 ps after the mean, 128 of 142 func misses at FF sat there (worst
-24.9 ps) and the FF hold TNS read -4,844.7 ps at detailed route, so a
spacing rule alone is no fix.

6. Not run
==========

* The top's ECO to its end, its final database, GDS, IR analysis and
  sign-off run.
* The own checks across the levels: flat timing, clock levels, sensor
  drop, scan shift through the top, scan false path, ``drc_pin_pads``,
  and the top's floorplan and SLVT checks. The partitions' floorplan and
  SLVT checks and the four-state reset and droop checks ran and passed.
* ``make handoff``.
