.. ------------------------------------------------------------------
.. 12_closure_rerun.rst
.. Closure of run 11's open rows and a full rerun
.. ------------------------------------------------------------------

##################################################
Runs 12 and 13: closure of run 11's open rows
##################################################

Run 11 left the lane OPEN on its key SRAMs' clock, and the top OPEN on
the ECO round, the test modes' output hold and overlapping M8 rows. Each
cause was judged in a trial on run 11's inputs, and run 12 then took
every level through one ``make signoff THREADS=6 SIGNOFF_ARGS=--record``
from an empty build folder on commit 197fb52. Run 13 rebuilt the top
alone on commit bcf8578 after two causes found in run 12.

1. Trials before the run
========================

1.1 Lane SRAM clocks
--------------------

Each SRAM now has a buffer of its own beside its clock pin, fed from the
net one level above the nearest register leaf (floorplan, section 2.3).
The trial rebuilt the lane from its floorplan with the new settings and
took it to sign-off's timing, clocks and electrical checks. The next
table compares it with run 11.

===================================  ====================  ====================
 Figure                               Run 11                Trial
===================================  ====================  ====================
 SRAM clock against register mean     +78 ps (u_key0)       -15 to +13 ps
 (after the tree, SS, estimates)
 Global route, setup / hold FF        -5.8 / -0.7 ps        -21.1 / +10.0 ps
 Detailed route, setup / hold FF      -16.1 / -1.8 ps       -16.8 / +6.8 ps
 ECO retry after DRT-1231             all 18,862 nets,      369 nets, 18 min
                                      37 min
 Sign-off setup / hold FF             +4.4 / -6.6 ps        +0.3 / +6.8 ps
 Clock pins over 60 ps at TT          31 (95.1 ps)          0
===================================  ====================  ====================

The worst setup path at global and detailed route was the output
``res_build_row[19]``, which the round repaired. The round's reroute
took 4 ps of its 5 ps setup margin, so the lane's round aims at 10 ps.

1.2 Top ECO round
-----------------

On run 11's routed top the round was repeated three times with
sign-off's timing and electrical checks after each. Its first electrical
pass had put BUFx2 buffers beside the drivers of nets that cross a lane
(the legalizer cannot place them over the partition), which cost the
reset paths 30 ps and left slews up to 0.458 ns. The round now bars
BUFx2 to BUFx5 from electrical and setup repair, takes no slew margin on
extracted nets, leaves nets with unchanged pins out of its last pass,
and repairs the AXI4-Lite outputs' hold against the test clocking's
offset (77.4 ps at FF), measured on the built tree with ``test_mode``
set.

===================================  ====================  ====================
 Sign-off figure                      Run 11                Third trial
===================================  ====================  ====================
 Setup, SS func                       -32.0 ps (2)          -0.8 ps (1)
 Hold, FF func                        -2.3 ps               +4.0 ps
 Output hold, shift and capture FF    -33.9 ps (37)         +18.8 ps
 Slew pins SS / TT / FF               4 / 3 / 1             3 / 2 / 2
===================================  ====================  ====================

The pins left were on nets between the north and south channels. A
global route of run 11's tree with layer assignment by resistance on
the worst tenth of the nets raised M7 use from 0.16% to 1.0% and setup
at global route from -8.0 to +3.0 ps (first route -75.6 to -13.7 ps),
with no overflow, and was taken for the top.

1.3 Top grid
------------

pdngen's channel repair had added VSS M8 rows at 151.836 and 153.516 um
in the north channel, which the row join then ran across each other, so
their V8 arrays collided (807 V8.S.1-2 and 1,074 V8.W.1 markers). Every
M8 row now stands on one die-wide grid (floorplan, section 9.4). On the
new grid a geometric check found no overlapping rows and no colliding
cuts, the kit's V8, M8 and M9 rules found no marker on the grid alone,
and the placed drop did not move (dispatch 1.98% VDD, sensor 1.14%).

1.4 Drc of the nested register files
------------------------------------

Sign-off 1.6d was run on run 11's top with ``--only drc``: rule M4.W.3
still reads 436 markers over the dispatch's register files, whose cells
inside the dispatch's GDS the top's check does not fill with their pins.
The row stays a tool row.

1.5 Lane second ECO round (after the run)
-----------------------------------------

Run 12's lane missed output setup by 1.2 ps (below). A second ECO round,
with the level's ECO settings in a file of their own so that only the
round reran, was tried on run 12's routed lane. Its first try stopped on
DRT-1231 at ``u_request_buffer.g_entry[1].request[42]`` (SE pin) in the
first round, as in the run, and its second try stopped at the same pin
in the second round although the wires around it had been taken. The
trial was stopped there, and the change is not in the flow.

2. Run 12
=========

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran from an empty build
folder on commit 197fb52 in 1 h 50 min. The lane and the top were then
signed off again on the same layouts with the pending rows of this run,
so that their verdicts name what is open. The next table gives the
verdicts.

==================  =======================  =====================================
 Level               Verdict                  Open or failing
==================  =======================  =====================================
 ``hje_dispatch``    SIGNOFF PASS             none
 ``hje_lane``        OPEN (27 checks pass)    output setup -1.2 ps (1 endpoint)
 ``hje_top``         OPEN (24 checks pass)    setup, test-mode hold, 1 slew,
                                              M4.W.3 (tool row), aspect-ratio
                                              goal (lock row), levels
==================  =======================  =====================================

The next table compares the figures by class with run 11.

===========================================  ===================  ===================
 Figure                                       Run 11               Run 12
===========================================  ===================  ===================
 Lane setup / hold FF (ps)                    +4.4 / -6.6          -1.2 / +6.8
 Lane clock pins over 60 ps at TT             31                   0
 Dispatch setup / hold FF (ps)                +6.9 / +5.4          +6.9 / +5.4
 Top setup SS func (ps, endpoints)            -32.0 (2)            -33.3 (147)
 Top hold FF func (ps)                        -2.3                 +3.7
 Top hold SS shift and capture (ps)           passed               -29.5 (40)
 Top output hold FF shift and capture (ps)    -33.9 (37)           -3.5 (4)
 Top slew pins over 0.32 ns at SS             4 (0.458 ns)         1 (0.3209 ns)
 Top drc V8.S.1-2 / V8.W.1                    807 / 1,074          0 / 0
 Top drc M4.W.3 (tool row)                    436                  436
 Top drop VDD / VSS (%)                       1.91 / 1.61          1.91 / 1.61
 Top power (mW)                               277.3                277.2
 Flat timing SS setup / FF hold (ps)          -33.4 / -6.6         -33.3 / -2.1
 Clock levels, worst port register (ps)       +69.3 (lane)         -87.7 (station)
===========================================  ===================  ===================

The lane's own clocks are closed: no SRAM clock pin hangs on a register
leaf, and flat timing no longer reads the key SRAMs' hold. Its last miss
is one output path, ``u_verify.res_build_row[19]`` to its port, which
runs through a long wire, a buffer and an inverter to the south-east
pins. The ECO round aimed 10 ps and read +1.4 ps itself after its
reroute, and sign-off read -1.2 ps.

The top's grid is clean (no V8 marker), its clocks, drop, lvs, routing,
crossings and port paths in ``func`` pass, and the ECO's weak buffers are
gone (one slew pin left, 0.9 ps over). Its setup got worse: detailed
route read -42.0 ps where global route read -2.3 ps, with slow-corner
hold at -43.1 ps, and hold repair in the two-corner session then put up
to six hold buffers on the ``s_tup_tvalid`` input paths and twelve on the
``clk`` to ``ctl_clk`` counter paths. A detailed route of the same tree
without the resistance-aware layer assignment read -21.1 ps and hold
+16.6 ps at SS (global route +10.2 ps), so that assignment made detailed
routing worse on this grid. In the test modes the control tree now comes
after ``clk``'s mean at SS (input hold -29.5 ps) and before it at FF
(output hold -3.5 ps). An ECO trial on run 12's routed top that also sets
the AXI4-Lite inputs' hold target (26.2 ps measured) cleared the input
hold at sign-off (setup -29.7 ps, output hold -5.4 ps, the same slew
pin).

The own checks: floorplan, SLVT (lane 10.1%, dispatch 12.7%, top
13.1%), scan shift (24 chains, 6,876 checks), four-state reset and
droop, drop at the sensor (1.15% VDD, 1.23% VSS) and the scan false path
proof pass. Flat timing fails on the top's input setup and on one bus
station register into the dispatch's result FIFO at FF (-2.1 ps), and
clock levels fails on the same station's registers (-87.7 ps at SS).

2.1 Run 13: the top again
-------------------------

The top was rebuilt from its floorplan on commit bcf8578, which turns the
resistance-aware layer assignment off and adds the AXI4-Lite inputs'
hold target to the ECO round, on the partitions of run 12 (their only
changed stage input, the ECO script, adds code that their settings do
not enable). Sign-off ran on it with the pending list of run 13. The
next table compares it with run 12.

===========================================  ===================  ===================
 Figure                                       Run 12               Run 13
===========================================  ===================  ===================
 Global route setup / hold SS (ps)            -2.3 / -11.5         +10.2 / +26.0
 Detailed route setup / hold SS (ps)          -42.0 / -43.1        -21.1 / +16.6
 After the ECO, flow's setup SS (ps)          -8.1                 +9.4
 Sign-off setup, every mode and corner        -33.3 ps (147)       met
 Sign-off hold FF func (ps, endpoints)        +3.7                 -6.6 (9)
 Sign-off hold shift and capture              -29.5 ps at SS       -6.6 ps at FF (26)
 Sign-off output hold, test modes FF (ps)     -3.5 (4)             met
 Slew pins over 0.32 ns (SS / TT / FF)        1 / 0 / 0            2 / 1 / 1
 Flat timing SS setup / FF hold (ps)          -33.3 / -2.1         +9.4 / -12.3
 Clock levels worst (ps, SS / FF)             -87.7 / -52.8        -52.2 / +46.0
===========================================  ===================  ===================

The ECO measured 90.1 ps of output hold target and none at the inputs on
this tree. What is left at the top is hold at FF on the dispatch's
result outputs into the output stage (and, in flat timing, on the
dispatch's queue outputs into the lane 3 station), where the flow's
two-corner session still read -47.6 ps of fast hold after its round,
and two slew pins on one placement buffer's net. The own checks of run
13: floorplan, SLVT (top 12.4%), scan shift (6,876 checks), scan false
path, drop at the sensor (1.15% VDD, 1.24% VSS) and flat setup at SS
pass; flat hold at FF (-12.3 ps) and clock levels (-52.2 ps at SS,
+46.0 ps at FF, at lane registers) fail.

3. Hand-off
===========

``make handoff`` built ``build/handoff`` from run 12's final databases
with no level rebuilt (the top's views took three sessions); its
manifest is 12_handoff_manifest.txt. The folder was built again with the
top of run 13 (the top's views, then ``make handoff_folder``), and that
manifest, 13_handoff_manifest.txt, is the release's. Both are copies of
the file that scripts/handoff.py wrote; the second names commit 197fb52
with the changes that became commit bcf8578 uncommitted.

4. Not done
===========

* A second ECO round of the lane that routes (section 1.5).
* The top's ECO with one corner a session, which would keep hold repair
  off the false fast-corner misses of the two-corner session.
* A full ``make signoff`` from an empty build folder on commit bcf8578
  (run 13 rebuilt the top alone).
* The cause of the clock-levels spread at the lane leaves.
