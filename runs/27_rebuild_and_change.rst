.. ------------------------------------------------------------------
.. 27_rebuild_and_change.rst
.. Run 27: rebuild of release 1.1 and the change's trial
.. ------------------------------------------------------------------

####################################################################
Run 27: rebuild of release 1.1 and the trial of the metal change
####################################################################

Release 1.1 was made from run 26 (Releases, section 5), after
``clock_levels`` went into signoff/pending. This record gives the
release bars run again with that list, a rebuild of the release commit
to find whether the top repeats, and the first trial of the SLVERR
change in the top's metal layers (Partition floorplans, section 11).

1. Release bars
===============

``signoff run --release`` ran again on run 26's partition databases
with the release's pending list (worktree on commit a0b6da4 plus the
new row, outputs under a folder of their own): ``hje_lane`` SIGNOFF
PASS, 29 passed, and ``hje_dispatch`` SIGNOFF PASS, 29 passed; frozen,
antenna, rebuilt, levels and faults had nothing to judge.

2. Rebuild of commit 6ab1be1
============================

``make -j3 level_hje_top THREADS=6`` ran on commit 6ab1be1 from an
empty build folder, 11:57 to 14:29, and was compared with run 26's
folder stage by stage. Databases were compared through DEF written
from them, with the date lines left out, and GDS with the dates of the
library and structure headers left out.

====================  ==========================================  ==========================================
 Level                 Equal to run 26                             Different from run 26
====================  ==========================================  ==========================================
 ``hje_lane``          netlist, every database compared byte for   SPEF (date line), GDS (header dates)
                       byte (final included), final DEF,
                       Liberty at SS, TT and FF, GDS without
                       dates
 ``hje_dispatch``      netlist, DEF of global and detailed         database bytes from global route on,
                       route, final DEF, Liberty at SS, TT and     GDS (header dates)
                       FF, GDS without dates
 ``hje_top``           netlist, databases up to detailed           tree stage: seven cells mirrored;
                       placement byte for byte                     every later stage
====================  ==========================================  ==========================================

The top's tree stage gave the same cells at the same places but with
``clkbuf_control3283``, ``clkbuf_control3366``, ``clkbuf_control3367``,
``clktree2964``, ``clktree2965``, ``clktree3342`` and ``hold5344``
mirrored the other way, and its FF hold TNS read -1,336.3 ps against
-1,336.2 ps. From there the routing differs (the routed DEF holds one
component more), and the trim swapped ten buffers to -28.8 and +34.1 ps
against nine to -33.1 and +32.7 ps. The flow's final report reads setup
+22.6 ps at SS against +21.6 ps. Release 1.1's top therefore cannot be
rebuilt byte for byte from its commit.

Two more runs of the top's tree stage on the same detailed placement
(commit 6ab1be1, 8 threads, each in a folder of its own) differed from
each other and from both builds in three or four of the same seven
cells. The same stage without its last ``optimize_mirroring`` gave the
same database byte for byte in two runs. The mirroring step breaks ties
between equal wire lengths in an order that differs from run to run,
and the seven cells are such ties.

The stages after the tree stage (global route, detailed route with the
trim, the ECO and the final stage, 8 threads) were then run on run 26's
own tree-stage database. The trim read -41.4 and +43.8 ps before and
-33.1 and +32.7 ps after its nine swaps, as in run 26, and the final
DEF equals run 26's line for line. Only the mirroring in the tree stage
keeps release 1.1's top from repeating.

The tree stage now sets the seven cells back to release 1.1's
orientation after the mirroring, each in place
(``cts_kept_orientations`` in the top's settings). Two runs of the
stage so made, and a third with the committed scripts, gave run 26's
tree-stage database byte for byte. A first version of the step, which
set the orientation without keeping the cell's place, shifted five of
them by a cell width. A whole rebuild of the top with the step was not
run.

3. Trial of the change
======================

``make change LEVEL=hje_top THREADS=4`` ran on a copy of run 26's
databases (commit 1e4f1d9 and the edits after it), and
``signoff run signoff/hje_top_eco.toml`` on its result.

==========================================  ==========================================
 Figure                                      Trial
==========================================  ==========================================
 Cone of the new netlist                     57 cells, 23 register pins
 Spares used                                 26 in five clusters (6 INVx1, 10 NAND2x1,
                                             8 NOR2x1, 2 OAI22x1)
 Nets routed, wire                           54, 1,151 um on M1 to M4
 Held nets                                   13,565, wires unchanged
 ``s_axil_bresp[1]`` setup / hold            +285.4 / +210.8 ps SS, +557.2 / +104.7 FF
 ``s_axil_rresp[1]`` setup / hold            +487.5 / +164.1 ps SS, +664.6 / +82.7 FF
 frozen                                      pass (added 0, removed 2, resized 0,
                                             moved 0, nets rerouted 56)
 equiv, rtl, bench, coverage, mutants        pass (mutants 28 of 30, 20 of 20)
 Setup / hold of the top                     +19.0 ps SS / +2.2 ps FF, as run 26
 routing, drc                                fail: six corner-spacing markers
                                             (M2.S.6 once, M3.S.6 five times)
 record                                      fail: 7,608 synthesized cells against
                                             7,343 recorded
==========================================  ==========================================

The two removed cells of the frozen check are the tie cells of the
response codes' port buffers, which lost their nets and stay placed.
The own checks on the trial: flat timing passes in every mode at both
corners, scan shift through all 24 chains passes (6,876 checks), the
scan false-path proof and the SLVT share (14.0%) pass, and
``clock_levels`` reads -33.4 ps at SS and +45.4 ps at FF, as run 26.

The six markers stand between a changed wire and a held wire, each a
corner 2 to 3 nm inside the 20 nm corner spacing. The router keeps
corner spacing only between routed wires, and the held nets are
special wiring in its session, so neither its detailed route nor its
own check in that session saw them. The tries that followed are
recorded in the next table.

=============================================  ==========================================
 Try                                           Result
=============================================  ==========================================
 Spacing rule of twice the minimum on all      149 violations after 23 of 64 iterations,
 54 changed nets                               stopped
 Same rule on the six nets of the markers      10 violations (spacing and shorts)
 Obstruction over the held shape at each       1 violation: ``eco_slverr_31`` at the
 marker, 1 or 2 nm wider                       output pin of ``spare_axil_2_nand_1``
 ``spare_axil_2_nand_1`` left out, mapping     one NAND2 on ``spare_counters_2``, 90 um
 as before                                     away; clean at the third try, but
                                               ``s_axil_bresp[1]`` misses setup by
                                               128.1 ps at SS
 The same spare counted as used by the         27 gates in the same five clusters;
 mapping; obstructions added up over tries     markers 14, 3, 2, 4 and none at the fifth
                                               try; timing met
=============================================  ==========================================

The last try is the change as it stands (commit a1c1fcf). Its
figures are given in the next table.

==========================================  ==========================================
 Figure                                      Final trial
==========================================  ==========================================
 Spares used                                 27 in five clusters (7 INVx1, 8 NAND2x1,
                                             10 NOR2x1, 1 AOI22x1, 1 OAI22x1)
 Nets routed, wire                           55, 1,263 um, 23 held shapes obstructed
 Held nets                                   13,565, wires unchanged
 ``s_axil_bresp[1]`` setup / hold            +402.0 / +242.7 ps SS, +627.0 / +126.7 FF
 ``s_axil_rresp[1]`` setup / hold            +456.5 / +165.2 ps SS, +648.7 / +83.1 FF
 Sign-off (``signoff/hje_top_eco.toml``)     29 checks pass, routing among them;
                                             drc OPEN on its ``tool:`` row (436);
                                             record fails on 7,608 synthesized
                                             cells against 7,343 recorded
 frozen                                      pass (added 0, removed 2, resized 0,
                                             moved 0, nets rerouted 57)
 Setup / hold of the top                     +19.0 ps SS / +2.2 ps FF, as run 26
 Own checks                                  flat timing, scan shift (6,876
                                             checks), scan false path and SLVT
                                             (14.0%) pass; ``clock_levels`` +45.4
                                             ps at FF, as run 26
==========================================  ==========================================

4. Not run
==========

``make signoff`` was not run on any commit of this record. The change's
trials had no ``ir_sensor`` and no ``drc_pin_pads`` run. No release 1.2
was made: its start cannot yet be rebuilt byte for byte, and ``make
signoff`` does not yet run the change.
