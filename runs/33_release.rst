.. ------------------------------------------------------------------
.. 33_release.rst
.. Run 33: release 1.3 from an empty build folder, with the ECO's
.. repeater rules for the extracted slew
.. ------------------------------------------------------------------

###########################################################################
Run 33: release 1.3 from an empty build folder, with the extracted-slew ECO
###########################################################################

Run 33 lays out release 1.3 (the RTL of runs/29_release.rst, section 1)
with the ECO of commit 8ba3345, which acts on the slew that the
extraction reads, where run 30's top missed the slew limit at FF
(runs/30_release.rst, section 2.3).

1. Cause and change
===================

The top's ECO rounds time SS alone, and sign-off reads the slew limit at
FF too, where a net whose slew comes from its wire reads higher. Run 30's
input stage accept net (121 loads in a box of 24 by 7 um behind one
BUFx12f, 10.4 kohm of extracted wire) read 0.308 ns at SS and 0.3314 ns
at FF against 0.32 ns. Neither of the ECO's rules acted on it: the
repeater rule for long nets wants a far pin beyond 60 um of wire, and
``repair_design`` judges nets on its own estimates of the routed wires,
by which the net kept its 10% margin (run 31 showed that holding the
rounds on the extracted figure changes nothing).

Commit 8ba3345 (``flow/eco.tcl``; ``flow/settings/eco/hje_top.tcl``):

* a level may name a slew margin in percent of the limit
  (``eco_repeater_slew_margin``; the top 10%, the margin of the round's
  ``repair_design``): pins that the round's extraction puts within it
  count as failing for the repeater rules;
* a failing net whose pins all lie within the length rule's reach and
  that has more loads than ``eco_split_fanout`` (the top 32) has its loads
  cut into groups along the longer side of their box, each group but the
  one nearest the driver behind a repeater at its centre;
* where SS is clean, a level with a margin goes on to another round
  while the repeater rules would insert something.

The partitions keep the defaults (both rules off). A trial on run 30's
routed top split a 130-load net behind ``_08103_`` into five groups in its
first round (0.385 ns to 0.034 ns at SS) and the accept net into three in
its second; on that database the worst pin read 0.3025 ns at FF
(``_13435_/B``). The trial was stopped before its last round.

2. Run
======

Run 32 (``make signoff`` on 8ba3345 in a copy of run 30's build folder)
ended with the machine before its partitions' ECOs were done and left no
figure. Run 33 is ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on
8ba3345 in a fresh clone with an empty build folder, started at 22:04;
the partitions' GDS were written at 23:31 (dispatch) and 00:08 (lane)
and their sign-offs ended at 23:52 and 00:34; the top's GDS was written
at 01:39. ``signoff/pending`` was edited in the clone
before the top's sign-off read it (section 2.3).

2.1 Lane
--------

Detailed route 3,950 s, reading +2.4 ps of setup at SS and +6.2 ps of
hold at FF, as in run 30. The ECO's one round put repeaters on three
long nets (9 slew misses) and routed in its first try (2,760 s). The
final timing repeats run 30's (setup +19.3 ps at SS, hold +5.8 ps at
FF; design area 12,484 um2). Sign-off: SIGNOFF OPEN on its power goal
alone, 26 checks passed: setup +19.3 ps, hold +5.8 ps at FF (+25.5 ps
SS, +12.6 ps TT), 56.6 mW against 44.0 mW, 14,627 synthesized cells.

2.2 Dispatch
------------

Detailed route 2,448 s, hold -1.9 ps at SS and -2.6 ps at FF as in run
30. The ECO's first try stopped on DRT-1231 at
``u_inbuf.g_entry[3].data[67]``'s SE pin, as in every build; the second
repeated run 30's rounds (132 endpoints under 6 ps at FF, 62 cells; then
setup +13.2 ps and hold +13.7 ps at SS, no further round). Sign-off:
SIGNOFF OPEN on its power goal alone, 26 checks passed: setup +13.2 ps
at SS, hold +4.2 ps at FF (+13.7 ps SS, +10.9 ps TT), 41.0 mW against
40.0 mW, 11,979 synthesized cells, design area 5,090 um2.

2.3 Top
-------

The top's detailed route differs from run 30's, which had started from
run 29's build folder: before the ECO it read setup -64.7 ps and hold
-5.4 ps at SS (run 30: -85.5 and -52.3 ps). The clock trim moved the
port registers from -45.6 ps at SS and +38.3 ps at FF to +31.2 and
+35.2 ps (31 swaps). The ECO's three rounds (2,361.9 s, first try):

====== ==================================================================
Round  What the round did
====== ==================================================================
1      setup -23.7 ps, hold -36.5 ps, 73 slew misses at SS; 21 repeaters,
       four of them splitting the 130 loads of ``net2840`` into groups
       of 26; 591 cells new, moved or resized, 2,052 nets rerouted
2      setup -3.2 ps, hold +21.4 ps, no SS miss; the accept net
       ``net2196`` (121 loads) within the 10% margin, split by three
       repeaters into groups of 30, and one repeater on a long net;
       7 cells, 124 nets rerouted
3      setup +19.5 ps, hold +21.4 ps at SS; no control input under 0 ps
       of hold in the test modes, no FF endpoint under the floor, no pin
       within the 10% margin: no further round
====== ==================================================================

Sign-off, with ``signoff/pending`` as committed before the run: SIGNOFF
FAIL, 24 checks passed, failed on electrical alone, and there only on
the three pending slew rows of runs 30 and 31 ("nothing fails under the
pending row: remove the row"): every slew and capacitance item passes,
worst slew 0.2877 ns at SS (``_08105_/Y``), 0.2787 ns at TT and
0.2765 ns at FF (``_13435_/B``) against 0.32 ns. The rows were removed in
the clone and in a second clone of the same commit sharing the build
folder, and ``signoff run signoff/hje_top.toml --record -j 4`` ran again
beside it (``--out build/signoff/hje_top_r2``, started at 02:06) on the
same files:

=====================  ==========================================================
 Check                  Result
=====================  ==========================================================
 electrical             pass: 19 of 19 items; worst slew 0.2877 ns (SS),
                        0.2765 ns (FF); worst capacitance 12.45 fF of 23.04
 drc                    open on the ``tool:`` row: 456 markers of rule/M4.W.3;
                        ``drc_pin_pads`` passes with all 456 on 234 pads
 levels                 open: both partitions say OPEN (power goals)
 goals                  open: power 277.3 mW against 225.0 mW
=====================  ==========================================================

Verdict: SIGNOFF OPEN, 25 checks passed; open: drc, levels, goals. The
rows for the top that it wrote to runs/signoff.csv are the same as those
of the first sign-off, which are the committed ones. The pending rows' texts were refreshed with run 33's
figures after the run; no row was added and none other was removed.

Setup +19.5 ps at SS in func (shift and capture +6,364.7 ps), hold
+4.3 ps at FF (+21.4 ps SS, +13.9 ps TT) in every mode, 277.3 mW, 8,273
synthesized cells, design area 102,270 um2, 222,447 um of wire, drop
1.92%.

3. Own checks
=============

Every own check of ``make signoff`` passed on run 33's top: flat timing
in func, shift and capture at SS and FF (func setup +18.9 ps at SS, hold
+21.4 ps at SS and +4.2 ps at FF), clock levels (3,552 port registers,
worst +39.6 ps at SS and +39.0 ps at FF at
``u_lane2/u_verify.res_build_row[1]``, limit 44.4 ps), scan shift (24
chains of 101 to 803 flops, 6,611 checks), the scan false path (20 scan
inputs and 20 outputs), the floorplan checks of every level (the top's 8
items), SLVT (top 11.3%, dispatch 11.8%, lane 9.9%), drop at the sensor
(1.143% VDD, 1.199% VSS) and at each partition's pins (worst the
dispatch's VDD, 2.350% with its own share, limit 3.0%), four-state reset
(991 cycles), droop (5, 4, 4, 5 cycles), the sensor pins (``sel`` low on
50 and 51 control clock edges in reset) and ``drc_pin_pads`` (all 456
markers on 234 pads over VDD and VSS pins of 8 register files).

4. Hand-off
===========

``make handoff THREADS=4`` ran in run 33's clone after its ``make
signoff`` and wrote the hand-off folder from the final databases (37
files; runs/33_handoff_manifest.txt). The manifest lists the clone's two
uncommitted files: runs/signoff.csv as the run wrote it and
signoff/pending with the three slew rows removed. ``signoff run
--release`` was not run, since no level passes sign-off.
