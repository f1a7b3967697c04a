.. ------------------------------------------------------------------
.. 15_eco_corners.rst
.. The top's ECO with one corner a session, run 15
.. ------------------------------------------------------------------

##################################################
Run 15: the top's ECO with one corner a session
##################################################

Run 14 left the top OPEN on one hold miss of -75.4 ps at SS
(``scan_in[23]`` into ``u_csr.u_sensor_if.sensor_wdata[1]``), with the
partitions signed off. Run 15 traced that miss to the two-corner sessions
of the top's stages, changed the ECO to time one corner a session, and
ran ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` from an empty build
folder.

1. Cause of run 14's hold miss
==============================

Run 14's record put the miss on the divider clock's buffer chain, which
placed the control leaves 97 ps after ``clk``'s port reference. Timing
run 14's routed top again in sta sessions of one corner showed two
further parts, each measured on its final database and SPEF:

* The 97 ps are mostly derate. The nominal mean arrival of the control
  registers at SS lies 12.5 ps after that of the core registers
  (720.7 against 708.2 ps, late derate applied to both), but a hold check
  from a ``clk`` port reference into a ``ctl_clk`` register takes the
  reference early (x0.95) and the control leaf late (x1.05), and the two
  clocks share no credit for their common path. A path from a port into
  the control domain therefore needs about 50 ps of hold delay at SS even
  with the two domains aligned.
* Hold repair never added it. With the slow and the fast corner loaded
  in one session, OpenSTA gave ``ctl_clk`` the slow corner's latency up
  to the divider at FF as well: the control register's clock read
  633.6 ps at FF in a session of both corners and 416.4 ps in a session
  of FF alone, so the path read -190.2 ps at FF where FF alone reads
  +27.1 ps. Each hold repair of the top met such false misses (911
  endpoints in run 14's ECO, 864 at its tree stage), could not repair
  them within the setup margin and left the real SS miss (RSZ-0064); run
  14's ECO inserted 2 hold buffers. ``signoff help closing`` (version
  1.6d) names the same trap.

2. The ECO with one corner a session
====================================

``flow/load_corners.tcl`` now takes a session's corners from a level's
settings (``flow_session_corners``) or from ``SESSION_CORNERS``, and
``flow/fast_hold.tcl`` measures hold at FF in a session of that corner
alone, one session for each mode (``func``, ``shift``, ``capture``) with
``scan_en`` free. A register that misses the FF target there takes a
raised hold uncertainty at its clock pin while hold is repaired at SS,
so that the repair adds 2.5 times its FF shortfall (a BUFx2 stage read
29.1 ps at SS and 12.6 ps at FF on average in run 14's sign-off
reports). The partitions keep both corners in every session; their
layouts are unchanged.

2.1 First part: the stages at SS alone (commit 35ffe4b)
-------------------------------------------------------

The first version timed SS alone in every top stage from the tree on,
with FF hold from placement estimates at the tree stage. The run went
from an empty build folder; both partitions repeated run 14 figure for
figure and were signed off (SIGNOFF PASS). A trial of the top on run
14's partitions at 8 threads ran ahead of it:

===========================================  ===================  ===================
 Figure                                       Run 14               First version
===========================================  ===================  ===================
 Tree stage: hold buffers                     2,299                1,513
 Tree stage: hold after repair, SS (ps)       -104.4               +8.4
 Global route: setup / hold SS (ps)           -4.2 / -89.5         +20.2 / +21.4
 Detailed route: setup / hold SS (ps)         -25.6 / -75.3        -78.0 / +10.1
 Detailed route: FF hold, sessions of FF      -7.0 (func)          -29.0 (func, 408
 alone (ps)                                                        endpoints below 0)
===========================================  ===================  ===================

SS hold was closed at every stage, but the routed spine put the top's
registers up to 39 ps later at FF than the placement estimates on which
the tree stage had judged FF hold (the spine's long M4 stages read 7 to
18 ps slower each once extracted; the dispatch's clock pin, high in the
tree, did not move). 618 output-stage endpoints lost hold at FF, the ECO
raised 667 registers and repaired 1,214 endpoints, and its incremental
global route had not ended after 40 minutes. Both the trial and the run
were stopped at the top's ECO.

2.2 Second part: only the ECO at SS alone
------------------------------------------

Commit 7cd6526 kept the stages before the ECO at both corners (run 14's
flow) and timed SS alone in the ECO only, with FF hold from the sessions
of its own at a target of 3 ps. The same command went on in the same
build folder; the partitions were not rebuilt and the top was rebuilt
from its floorplan. Its detailed route read setup +6.8 ps and hold -78.6
ps at SS (run 14: -25.6 and -75.3 ps). At SS only 2 endpoints stood
under 15 ps of hold (func, ``scan_en`` free); the FF sessions found 40
endpoints under 3 ps in ``func`` (worst -4.1 ps) and 200 in ``shift`` and
``capture`` (worst -17.3 ps), 120 of them the tuple-input registers, so
the ECO raised 154 registers and repaired 293 endpoints. Its incremental
global route then ran for over 30 minutes, as did a trial of the same
ECO on run 14's routed top (185 registers, 357 endpoints). Commit d92979d
moved the FF sessions from the start of the round to just before hold
repair, on the round's database as repaired so far; the counts did not
change, and the run was stopped again at the top's ECO.

The tuple-input registers miss in the test modes because the port
reference moves: in a session of FF alone on this database, the
reference of ``s_tup_tkeep[14]`` stood at 429.0 ps in ``func`` and at
403.1 ps in ``shift``, while the register's clock arrived at 471.8 ps in
both, so the same path read +9.7 ps in ``func`` and -16.2 ps in
``shift``. Why the mean clock arrival of the test modes lies 26 ps
earlier at FF was not traced. Hold buffers for these 120 registers all
stand in the north channel beside the tuple pins, where the incremental
global route did not converge.

2.3 Third part: FF sessions in func alone (commit f95a0d1)
----------------------------------------------------------

A trial on the same routed database with the FF sessions in ``func``
alone raised 39 registers, inserted 110 hold buffers and routed its
first round in about 8 minutes:

===========================================  ===================
 Figure (ECO trial, flow's own figures)       After round 1
===========================================  ===================
 Setup SS (ps)                                -4.7 (tns -6.2)
 Hold SS, ``scan_en`` free (ps)               +20.9
 Hold FF ``func``, sessions of FF alone (ps)  +0.2 (11 under 3)
 Slew violations at SS                        1
===========================================  ===================

Commit f95a0d1 takes that setting, and the same command went on once
more in the same build folder from the top's floorplan.

3. Run 15
=========

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` started from an empty
build folder on commit 35ffe4b and went on in the same folder on commits
7cd6526, d92979d and f95a0d1 (sections 2.1 to 2.3). Each of those commits
changed only the top's ECO or its settings, or ``flow/eco.tcl``; the
content stamps rebuilt the partitions' ECO and later stages once (on
d92979d, figure for figure as before) and the top from its floorplan
on f95a0d1, and the last invocation ran to the end in 1 h 14 min. Both
partitions repeated run 14 figure for figure.

==================  =======================  =====================================
 Level               Verdict                  Open or failing
==================  =======================  =====================================
 ``hje_dispatch``    SIGNOFF PASS             none
 ``hje_lane``        SIGNOFF PASS             none
 ``hje_top``         FAIL (24 checks pass)    hold in shift and capture, 1 M6
                                              spacing, M4.W.3 (tool row),
                                              aspect-ratio goal (lock row);
                                              electrical fails only on its
                                              pending row, which had no miss
                                              left under it
==================  =======================  =====================================

The next table compares the top by class with run 14.

===========================================  ===================  ===================
 Figure                                       Run 14               Run 15
===========================================  ===================  ===================
 Detailed route setup / hold SS (ps)          -25.6 / -75.3        -28.0 / -77.6
 ECO hold buffers, round 1 / round 2          2 / --               186 / 19
 Top setup, every mode and corner (ps)        -0.06 (1)            +7.1
 Top hold SS, every mode (ps)                 -75.4 (1)            +21.7
 Top hold FF func (ps)                        +3.1                 +2.4
 Top hold shift and capture FF (ps)           -1.7 (10)            -32.0 (37 outputs),
                                                                   -2.8 (11 inputs)
 Top hold shift and capture TT (ps)           +13.8                -2.7 (6 outputs)
 Top slew pins over 0.32 ns at SS             1 (0.374 ns)         0
 Top routing markers                          1 (M6 spacing)       1 (the same)
 Top drc M4.W.3 (tool row)                    436                  436
 Top power (mW)                               277.1                277.0
 Flat timing SS setup / hold (ps)             -0.4 / -75.6         +7.1 / +21.7
 Flat timing FF hold (ps)                     -3.0                 -3.3
 Clock levels worst, SS / FF (ps)             +38.1 / +36.9        -42.0 / +34.6
===========================================  ===================  ===================

``func`` is closed at every corner: the -75.4 ps SS miss and the last
setup path are gone, and so is the slew pin. What remains at the top is
the test modes' hold at FF and TT on the AXI4-Lite read data outputs,
whose ECO targets were measured at SS alone (section 2.3 and commit
36abd61, which adds their FF shortfall; its trial read -1.1 ps but has
not been through ``make signoff``), the tuple inputs' test-mode hold at FF
(-2.8 ps), the M6 marker at the sensor halo (the same point as in run
14), the M4.W.3 ``tool:`` row, which signoff 1.6d read again at 436
markers, and the locked aspect-ratio goal.

The own checks: floorplan, SLVT (lane 9.8%, dispatch 12.7%, top 12.6%),
scan shift (24 chains, 6,876 checks), four-state reset and droop, drop
at the sensor, the scan false path proof and clock levels pass; flat
timing passes at SS and fails at FF (-3.3 ps, TNS -58.2 ps, from
``g_end[3].u_station.throttle_out`` into ``u_lane3/throttled``, a lane
input that the lane's timing view reads better than the flat netlist).

4. Not done
===========

* A ``make signoff`` on commit 36abd61, whose ECO adds the control
  outputs' FF shortfall in the test modes.
* The cause of the test modes' earlier port reference at FF (26 ps),
  which puts 120 tuple-input registers under the FF target in shift and
  capture.
* The M6 spacing marker at the sensor halo: which stage first draws it.
* Flat timing's FF hold into the lanes (-3.3 ps), which needs margin in
  the lane or at the top's stations.
* The divider clock's alignment in both directions; with the ECO at SS
  alone the control domain's SS hold closed without it.
