.. ------------------------------------------------------------------
.. 30_release.rst
.. Run 30: release 1.3 with the port references read after extraction
.. ------------------------------------------------------------------

####################################################################
Run 30: release 1.3 with the port references read after extraction
####################################################################

Run 30 lays out release 1.3 again (the RTL of runs/29_release.rst,
section 1) after the cause of run 29's dispatch hold miss was found in
the flow.

1. Cause of run 29's dispatch hold miss
=======================================

The port budgets count from a reference register that the constraints
choose when they are read (``at_mean_arrival``): the register whose clock
arrival, midway between early and late, lies nearest the mean of all
registers. The flow read the constraints on the stage's estimates and the
extraction after them, while sign-off reads its extraction first. On run
29's routed dispatch at FF the flow's session had chosen
``g_lane[0].u_queue.req_row[2]`` (early arrival 114.0 ps) and sign-off
``g_lane[1].u_fifo.head_match[19]`` (early arrival 109.8 ps; the mean
was 118.9 ps in both sessions). The tuple inputs' hold paths start at the
reference's early arrival, so the flow read them 4.2 ps better than
sign-off did.

Sign-off extracts once with one rule file and writes the same parasitics
for each corner; run 29's record had taken the extraction as the cause,
which was wrong. The flow's fast-hold session on run 29's final dispatch
and sign-off's own FF parasitics read +1.564 ps at
``u_inbuf.g_entry[2].data[116]`` with the old order and -2.602 ps with
the constraints read again after the parasitics, the figure and the 17
endpoints under 0 ps that sign-off reported. Commit 7d64363 makes every
flow session that reads a SPEF read the constraints again after it
(``read_parasitics`` in ``flow/load_corners.tcl``: stage extraction, ECO
rounds, fast-hold sessions), and sets the dispatch's ECO to a 3 ps hold
floor and 6 ps of repair margin in place of 4d848e6's 6 and 8 ps.

2. Run
======

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran on 7d64363 in a
clone whose ``build`` folder was a copy of run 29's, so the content
stamps reran every level from its clock-tree stage (the flow scripts that
changed are inputs of every stage from there) and the top from its
placement. A first start on f637920 (4d848e6's ECO floor) was stopped in
its ECO stages once the cause above was found. Signoff/pending was
updated in the clone during the run (32c5df6, before the top's sign-off),
and the dispatch's sign-off was run again after it, as section 2.2 gives.

2.1 Lane
--------

The clock-tree and global-route stages repeated run 29's figures, and the
final DEF is run 29's file (date lines aside). Detailed route now reads
+2.4 ps of setup at SS (+4.7 ps before the constraints were read after
the extraction) and the ECO routed in its second try after DRT-1231 at
an SE pin, as in every build. Sign-off: SIGNOFF OPEN on its power goal
alone, 26 checks passed: setup +19.3 ps, hold +5.8 ps at FF, 56.6 mW
against 44.0 mW, 14,627 synthesized cells.

2.2 Dispatch
------------

Detailed route read hold -1.8 ps at SS and -2.6 ps at FF, where run 29's
stage had read +2.3 and +1.6 ps; sign-off had read -1.9 and -2.6 ps. The
ECO's first round found 132 endpoints under 6 ps at FF (worst -2.6 ps),
raised their clock pins for repair at SS and placed 62 cells; it routed
in its second try after DRT-1231 at ``u_inbuf.g_entry[3].data[67]``'s SE
pin. The second round started at setup +13.2 ps and hold +13.7 ps at SS
with no FF endpoint under 3 ps, and ended the ECO (846.7 s).

Sign-off gave SIGNOFF FAIL on the six pending hold rows alone ("nothing
fails under the pending row: remove the row"); with the rows removed
(32c5df6) it gave SIGNOFF OPEN on the power goal alone, 26 checks
passed: setup +13.2 ps at SS, hold +4.2 ps at FF (+13.7 ps SS, +10.9 ps
TT), 41.0 mW against 40.0 mW, 11,979 synthesized cells.

2.3 Top
-------

The clock trim moved the port registers from -50.8 ps at SS and +44.2 ps
at FF to +23.7 and +31.8 ps (30 swaps). Detailed route read setup -85.5
ps and hold -52.3 ps at SS; the ECO's three rounds (673, 10 and 0 cells)
ended at setup +16.7 ps and hold +23.2 ps at SS (1,300.7 s, first try).

Sign-off: SIGNOFF FAIL, 24 checks passed. Setup +16.7 ps at SS and hold
+0.07 ps at FF (+23.2 ps SS, +14.8 ps TT) in func, shift and capture,
277.4 mW, 8,273 synthesized cells.

=====================  ==========================================================
 Check                  Result
=====================  ==========================================================
 electrical             FAIL: 29 pins over the slew limit at FF in every mode,
                        worst ``_08495_/A2`` 0.3314 ns against 0.32 ns: the
                        loads of the input stage's accept net (121 loads,
                        driven by a BUFx12f repeater), which read 0.308 ns at
                        SS, inside the 10% slew margin of the ECO's repair; the
                        ECO had ended on a round with no pin over the limit
 drc                    open on the ``tool:`` row: 456 markers of rule/M4.W.3;
                        ``drc_pin_pads`` passes with all 456 on 234 pads
 levels                 open: both partitions say OPEN (power goals)
 goals                  open: power 277.4 mW against 225.0 mW
=====================  ==========================================================

3. Own checks
=============

Every own check of ``make signoff`` passed on run 30's top: flat timing
in func, shift and capture at SS and FF (func setup +16.7 ps at SS, hold
+21.7 ps at SS and +3.0 ps at FF), clock levels (3,552 port registers,
worst +31.8 ps at SS and +32.9 ps at FF at
``u_lane2/u_verify.res_build_row[1]``, limit 44.4 ps), scan shift (24
chains, 6,611 checks), the scan false path, the floorplan check of the
top, SLVT (top 11.2%, dispatch 11.8%, lane 9.9%), drop at the sensor
(1.144% VDD, 1.200% VSS) and at each partition's pins, four-state reset
(991 cycles), droop (5, 4, 4, 5 cycles), the sensor pins and
``drc_pin_pads``.

``clock_levels`` passes for the first time since run 25: the trim left
the port registers at +23.7 ps (SS) and +31.8 ps (FF) by its own
measure, and the check reads +31.8 and +32.9 ps after the ECO. Why the
ECO moved the lanes less than in run 26 was not examined.

4. Run 31: a slew stop margin for the top's ECO
===============================================

Commit ba832f7 made the top's ECO go on until the worst pin kept the 10%
slew margin of its repair at SS (``eco_slew_stop_margin``). Run 31 ran
``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on it in a copy of run
30's build folder: the lane and the dispatch repeated run 30's final DEF,
and the top's ECO ran all five rounds (3,052.6 s). From round 3 on it
read the worst pin at 1.3% of slew slack at SS (``u_lane0``'s
``req_fp[4]`` input, 0.316 ns), and rounds 4 and 5 changed nothing:
``repair_design`` judges a net on its own estimates of the routed wires,
not on the round's extraction, so a pin that is inside the margin only
in the extraction is never repaired. Sign-off's FF report read the same
29 pins at up to 0.3314 ns as run 30, and hold 0.0 ps at FF; the run was
stopped during the top's sign-off, and commit fdfd82a reverts ba832f7.

The slew miss stays listed in signoff/pending. A repair must act on the
extracted slew itself, for example by the ECO's repeater rule for long
failing nets, taken to pins that are over the margin in the extraction;
that has not been tried.
