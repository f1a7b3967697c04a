.. ------------------------------------------------------------------
.. 25_release.rst
.. Runs 24 and 25: release 1.1 from an empty build folder
.. ------------------------------------------------------------------

####################################################################
Runs 24 and 25: release 1.1 from an empty build folder
####################################################################

Run 23 signed off both partitions with spare cells, but the top's ECO
did not converge: the top's spare clusters under the clock root's net
had changed that net's coupling and so the tree's balance at FF
(runs/23_release_candidate.rst, section 5). This record gives the
trials that found a fix, run 24, which was stopped, and run 25, the
release run.

1. Trials on run 23's partitions
================================

Each trial built the top alone from its floorplan on hard links of run
23's partition folders (same final databases and views), with 3 to 6
threads, in a worktree and build folder of its own.

1.1 A spacing rule on the clock arms (commit e5c6fe4)
-----------------------------------------------------

The nine nets of the top tree's arms, from the buffer beside the
``clk`` port up and down the west channel and along the long channels
to the spines' roots, took a spacing rule of one free track each side
(``cts_arm_spacing``, Partition floorplans, section 9.7). At detailed
route the port buffer's net read 19.3 fF (run 22: 22.5 fF, run 23:
29.4 fF), the arms' M4 nets about 8 fF where run 22's read 15 to 21 fF,
and the mean ``clk`` register arrival at FF fell from 481.6 ps (run 23)
to 421.8 ps. In a session of FF alone, ``func`` read 66 misses under
3 ps (run 23: 147), 53 of them tuple registers with the worst at
-4.7 ps (run 23: -24.5 ps), and the worst -28.2 ps on the sensor's write
data. The ECO closed in one round: 166 cells new, moved or resized,
1,559 nets rerouted, and the second round started at +25.5 ps setup and
+18.3 ps hold at SS with no miss under 0 ps at FF in any mode.

Sign-off of that trial (signoff 1.6d, stopped after 1,282 s, before
``drc``, ``mutants``, ``goals`` and ``levels`` ended) failed three
checks and passed the other 24 that had ended:

* ``slack``: hold -31.6 ps at SS in ``shift`` and ``capture`` from
  ``s_axil_bready`` into ``u_axil_slave.write_response`` (41 endpoints),
  -4.5 ps at TT (7), -0.7 ps at FF on ``s_tup_tdata[59]`` (5).
* ``electrical``: slew 0.3271 ns at FF (limit 0.32 ns) on 12 loads of
  ``m_res_tready``'s enable net (161 um, 70 loads), where SS read
  0.3158 ns.
* ``routing``: one M6 spacing marker at (413.568, 32.528) um, where
  ``sensor_rdata[0]`` came down from M7 into a supply via column over
  the sensor, beside the VSS via pad, and up again.

In ``shift`` at SS the control registers stood 31 ps after the ``clk``
mean and at FF 33 ps before it: the test clock reaches them through a
chain of 24 buffers beside the port, while the ``clk`` registers hang
below the arms, and with the spacing rule the arms came faster than the
tree stage's estimates had balanced them. The ECO's input target for the
test clocking (24.8 ps, a mean without derates) did not cover the
derates on two clock paths that share nothing below the port buffer.
The same three defects would have repeated in any run on that commit.

1.2 Run 24
----------

Run 24 (``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on commit
e5c6fe4, from an empty build folder) started at 02:00 and was stopped at
02:26, in the partitions' stages, when the trial's sign-off had shown
the three failures above. It left no record row.

1.3 The fixes (commit 9906b41)
------------------------------

* Each ECO round times every control input in ``shift`` and ``capture``
  at SS in sessions of their own (``slow_hold_port_modes``) and raises
  the input's minimum delay in the round's session by the difference
  between the two slacks, so that the hold repair adds the test mode's
  shortfall; a round that starts clean ends the ECO only if those
  sessions read no input under 0 ps. On the first trial's routed top,
  round 1 raised 41 inputs, by up to 43.2 ps; that trial was stopped in
  its first detailed route when run 25 started.
* The ECO repairs slew with a margin of 10% at SS.
* Over the sensor's body M5 and M6 are open only round the via pads
  where the three supply columns cross the supply pins, 0.04 um wider
  on each side, which leaves no room for a signal wire with its
  spacings (``scripts/floorplan_top.py``).

A third trial built the top of this commit on run 23's partitions with
3 threads (run 25's top takes 8, and detailed route follows the thread
count): its detailed route left no marker, its ECO closed in three
rounds, and its sign-off passed slack, electrical and routing; it failed
only ``levels`` and ``record``, which read the partitions' own runs and
runs/signoff.csv and so do not apply to a trial (its top read 235.7 mW
against the recorded 277.1 mW), with ``drc`` open on its ``tool:`` row.

2. Run 25
=========

On commit 9906b41, in a new worktree whose ``build`` link points to an
empty folder::

    make signoff THREADS=6 SIGNOFF_ARGS=--record

It started at 02:40 and ended at 05:14 (2 h 34 min) with exit status 2,
because the own check ``clock_levels`` failed at SS and at FF (section
4). Every level's sign-off run ended, and ``--record`` renewed
runs/signoff.csv.

2.1 Partitions
--------------

Both partitions repeat run 23 figure for figure (their inputs did not
change): the lane's ECO routed in its first try (1,373 s), the
dispatch's took 1,210 s.

=====================  ===============  ===============
 Figure                 Lane             Dispatch
=====================  ===============  ===============
 Verdict                SIGNOFF PASS     SIGNOFF PASS
 Setup slack, SS        +19.3 ps         +5.6 ps
 Hold slack, FF         +5.8 ps          +3.9 ps
 Placed cells           17,848           16,259
 Power                  56.63 mW         41.36 mW
 Static drop            0.263%           0.213%
 SLVT share             9.9%             12.5%
 Mutants, all           29 of 30         28 of 30
 Mutants, control       18 of 20         20 of 20
 Spare cells            180 (30 flops,   156 (26 flops,
                        15 clusters)     13 clusters)
=====================  ===============  ===============

``signoff run --release`` on each partition's run 25 databases ended in
SIGNOFF PASS with 29 checks passed, the record check among them; frozen,
antenna, rebuilt, levels and faults had nothing to judge.

2.2 Top
-------

The top's detailed route left no marker (0 violations). Its ECO raised
41 control inputs by up to 41.5 ps for the test modes at SS, changed
288 cells and rerouted 2,289 nets in one round; the second round started
at +26.0 ps setup and +18.1 ps hold at SS with no control input under
0 ps in the test modes and no miss at FF, so the ECO ended. The top's
sign-off run is SIGNOFF OPEN on the drc ``tool:`` row alone (436
M4.W.3 markers, as since run 11), with 28 checks passed; the outline
goal now passes (5.0313). Its figures against run 22:

==============================  ==============  ==============
 Figure                          Run 22          Run 25
==============================  ==============  ==============
 Setup slack, SS (func)          +0.6 ps         +18.3 ps
 Hold slack, FF (every mode)     +0.6 ps         +0.05 ps
 Hold slack, SS (func / test)    +19.8 ps        +18.1 / +12.1 ps
 Hold slack, TT                  +12.3 ps        +9.2 ps
 Power                           277.1 mW        277.1 mW
 Static drop                     1.91%           1.91%
 Wire length                     216,487 um      215,874 um
 Cell area                       1,704.7 um2     1,674.2 um2
 Placed cells                    not recorded    12,425
 SLVT share                      11.8%           15.7%
 Mutants, all / control          28 of 30 /      28 of 30 /
                                 20 of 20 (a     20 of 20
                                 check run)
 Spare cells                     none            132 (22 flops,
                                                 11 clusters)
==============================  ==============  ==============

The worst setup path at SS in ``func`` is now ``m_res_tready`` into the
output stage's skid registers (+18.3 ps); the reset path into
``u_counters.drop_step[1]`` of run 22 (+0.6 ps) is no longer among the
worst, since the reset trees. The worst hold at FF is the sensor's write
data (+0.1 ps), then tuple inputs (+2.2 ps). The ten worst paths of each
mode, as sign-off's reports list them, are in runs/25_top_paths.txt.
The top's layout picture (runs/hje_top_layout.png) is run 25's.

3. Own checks
=============

Every own check of ``make signoff`` ran on run 25's databases:

* Floorplan checks of the three levels, SLVT share (lane 9.9%, dispatch
  12.5%, top 15.7%, limit 28%), four-state reset and droop (5, 4, 4 and
  5 cycles, limit 6), the sensor's drop (1.149% VDD, 1.240% VSS, limit
  2%) and the partitions' drop at their pins (worst 2.304%, the
  dispatch's VDD, limit 3%): pass.
* Scan shift through the top's final databases: pass, 24 chains of 101
  to 803 flops, 6,876 checks. The scan false-path proof: pass.
* Flat timing on the three levels' netlists and merged parasitics: pass
  in every mode at both corners (func +18.1 ps setup at SS, +0.1 ps
  hold at FF; shift and capture +11.6 ps hold at SS, +0.1 ps at FF).
* ``drc_pin_pads``: pass, all 436 M4.W.3 markers on 224 pads inside
  register-file pins of 8 of the 12 ``fakeregfile_64x64``.
* ``clock_levels``: **fail** at SS and at FF. The worst port register
  stands +49.2 ps from the mean of the 3,290 port registers at SS
  (+46.5 ps at FF), against the limit of 44.4 ps, at
  ``u_lane2/u_verify.res_build_row[1]``; run 22 read -40.9 ps at SS and
  +35.6 ps at FF.

4. Cause of the clock-levels miss
=================================

Each port register of a lane sits up to about 34 ps from its lane's
mean (the lanes' own trees), so the check leaves each lane's mean about
10 ps of room against the mean of all port registers. The tree stage
hangs each partition's clock pin on the north spine by placement
estimates, which know neither the routed coupling nor the arms' spacing
rule, and the hang points and buffer counts are those of run 22. In
sessions of SS alone on the final databases, the four lanes' clock pins
read 492.8, 519.4, 523.5 and 509.2 ps in run 22 and 448.8, 462.8, 484.4
and 464.3 ps in run 25: every lane came 39 to 57 ps earlier, lane 2
least, so that it now stands about 20 ps after the other three, where in
run 22 lane 0 stood early by about as much (-40.9 ps at SS). The arms'
rule moves every partition alike, since all five hang below the north
arm; the spread between the lanes comes from the routed spine below the
hang points, whose nets keep the router's coupling. The lanes' balance
therefore has to be measured on the routed extraction, not on placement
estimates; a trial with the rule on the port buffer's net alone
(section 5) was built to see how much of the shift the arms' rule
makes.

5. Trial: the spacing rule on the port buffer's net alone
=========================================================

A trial on run 25's partitions (hard links of its folders) rebuilt the
top from its tree stage with the rule on the port buffer's net alone
(the net that run 23's spares had loaded), 6 threads. At detailed route
it read +1.0 ps setup at SS, 39 misses under 3 ps at FF in ``func`` (16
in the bus stations, 15 tuple registers), and the lanes' clock pins at
SS read 515.0, 535.1, 519.6 and 501.0 ps: a spread of 34.1 ps between
the lanes, against 30.7 ps in run 22 and 35.6 ps in run 25, with lane 1
latest this time. The ECO does not move the clock tree, so the spread
stays; the trial was stopped in its ECO's third round, before its
clock-levels check. The arms' rule is therefore not what spreads the
lanes: each routing of the spine below the hang points places them
differently by some 30 to 36 ps, and the check leaves them about 10 ps
of room each side. The next step is to hang the partitions' clock pins
on the routed extraction (a step of the ECO on the clock pins' chains,
or a spacing rule on the spine's nets as well), judged by
``clock_levels`` on a trial before the release run is repeated.

6. Release bars and hand-off
============================

``signoff run --release`` passed on both partitions (section 2.1). The
top is SIGNOFF OPEN on its ``tool:`` row, so the release bars were not
run on it: no level passes them while such a row stands. Release 1.1
keeps every check of run 22, and run 25 misses ``clock_levels``, so
release 1.1 was not made and release 1.0 stands.

``make handoff`` ran on run 25's databases after its sign-off and built
the hand-off folder; its manifest is runs/25_handoff_manifest.txt. The
manifest names one uncommitted change, runs/signoff.csv, which
``--record`` had renewed; the file was committed unchanged after the
run.

7. Not run
==========

* ``signoff run --release`` on the top (see section 6).
* The release of 1.1, its section in doc/release.rst and its tag.
