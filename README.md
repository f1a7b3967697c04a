# Hokitika-HJE

Hokitika-HJE is the hash-join probe engine of one tile of an analytics
processor, in ASAP7 at 1.125 GHz. It takes radix-partitioned tuples (32-bit
key, 32-bit row ID, two a beat) on a 128-bit AXI4-Stream, builds a hash
table from each partition's build side, probes it with the probe side and
returns every match, four a beat, on a 256-bit AXI4-Stream. Four hardened
lane partitions (`hje_lane`, seven 256x128 SRAMs each) hold the table, a
hardened dispatch partition (`hje_dispatch`, twelve 64x64 SRAMs) hashes,
queues and packs, and the top level (`hje_top`) holds the AXI4-Lite control
port, the clock divider, the bus stations and the voltage and temperature
sensor `vt_sensor`.

![The routed top level with its partitions](runs/hje_top_layout.png)

The picture shows the routed top level of release 1.2 (run 28, commit
d40c325); run 29's top was not drawn into runs/.

**Status (commit 4d848e6 and after): release 1.3 is not signed off.
The RTL holds the SLVERR response, the sensor's `sel` gated with the
control reset, and four result credits with a four-beat output stage
(Specification, sections 4 and 6). Run 29 (runs/29_release.rst) laid
out the changed levels: the lane repeats release 1.2 and is SIGNOFF
OPEN on its power goal alone (+19.3 ps setup, +5.8 ps hold, 56.6 mW
against 44.0); the dispatch, with a buffer at each tuple input, is
SIGNOFF FAIL on hold at the tuple inputs (-2.6 ps at FF, -1.9 ps at
SS), now listed in `signoff/pending`; the top, built on that dispatch
layout (commit 7eb1744), meets setup +18.1 ps and hold +4.2 ps and is
open on the drc `tool:` row (442 markers), its power goal (277.2 mW
against 225.0) and the levels check. Commit 4d848e6 gives the
dispatch's ECO a 6 ps hold floor; no run has been made on it. The
figures below the table are release 1.2's (run 28) unless a row names
run 29.**

The bench (twelve runs), coverage and mutants pass on the new RTL
under `signoff run --only lock,design,bench,coverage,mutants`
(survivors: the lane's `res_build_row` stuck-at and a register-file
clock-gate enable, the two of doc/verification.rst, section 7); the new
checks fail on the RTL before the fix (runs/29_release.rst, section 1).
CI (`.ci/run` in a clone with an empty HOME) ran through `make ci` on
commit 934a293 with every step passing; it has not been run on 4d848e6,
which changes the ECO stage only.

The scripts and patches of release 1.2's metal-only change (`eco/`,
`flow/eco_*.tcl`, `scripts/eco_*.py`, `flow/settings/hje_top_eco.tcl`)
stay in the tree outside the build and CI; they run at commit d40c325
(`make change LEVEL=hje_top` there).

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit. The figures are run
28's (commit d40c325).

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, run 28 | met on RTL and netlists |
| Single-hit latency | at most 29 cycles | 20 (end lanes), 18 (inner) | bench `latency`, run 28 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5, 4, 4, 5 | `make rtl_checks`, run 28 | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane +19.3 ps, dispatch +5.6 ps, top +19.0 ps (every mode and corner); flat timing +19.1 ps at SS | run 28, d40c325 | met |
| Hold | hold slack >= 0 | lane +5.8 ps, dispatch +3.9 ps (FF); top +17.6 ps at SS in every mode, +9.4 ps at TT, +2.2 ps at FF; flat timing +3.6 ps at FF in every mode | run 28 | met |
| Control clock 562.5 MHz, divided | setup slack >= 0, clock-pin slew at TT at most 60 ps | setup and hold met in `func`; the top's clocks check passes | run 28 | met |
| Scan shift 100 MHz | chains shift | all 24 chains shift through the final databases (`make scan_shift_top`, 6,876 checks); setup met in shift and capture, hold as in the hold row | run 28 | met |
| Outline | top 4.95 to 5.05:1 and at most 131,000 um2; lane 23,000, dispatch 9,050 um2 | 806.9 x 160.4 um (5.0313:1, 129,414 um2, the locked goal passes); lane 22,646; dispatch 9,016 | run 28 | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | setup met at sign-off; port registers within 44.4 ps of the mean (own clock-levels check): -33.4 ps at SS, +45.4 ps at FF at a lane 2 port register | run 28 | budgets met at sign-off; the own check misses at FF |
| Channels between partitions | at most 12 um | 11.88 north and south, 10.03 west, 4.02 gaps (closed to signals on M2 to M4) | run 28 floorplan check | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | sign-off routing check passes at every level | run 28 | met |
| SLVT share | at most 28% of cells | lane 9.9%, dispatch 12.5%, top 14.0% | run 28 | met |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.26%, dispatch 0.21%, top 1.91% (sign-off); sensor 1.149% VDD, 1.238% VSS (`make ir_sensor`) | run 28 | met |
| Power | none | lane 56.6 mW, dispatch 41.4 mW, top in all 277.1 mW | run 28 | -- |
| Cells | ceilings 30,000 / 24,000 / 15,000 | lane 14,627, dispatch 12,015, top 7,608 (synthesized with the change; 7,343 in release 1.1) | run 28 | met |
| Spare cells | about 1% of each level | lane 180 (30 flops, 15 clusters, 1.01%), dispatch 156 (26, 13, 0.96%), top 132 (22, 11, 1.05%) | run 28 final databases | met |
| Unmapped AXI4-Lite address answered SLVERR (release 1.2) | `rresp`/`bresp` 2'b10, mapped addresses OKAY | the patched bench passes on the patched RTL (sign-off bench, 15 items) and fails on the frozen one in `axil`, `ctl_reset`, `core_reset` and `both_resets` (`make bad_eco_bench`); equivalence of the changed layout with the new netlist passes; changed paths +402.0 ps setup at SS, +83.1 ps hold at FF | run 28 | met |
| Sign-off of every level | SIGNOFF PASS | lane and dispatch PASS, each also with `--release`; changed top OPEN on the drc `tool:` row | run 28, d40c325 | partitions met, top open |

The SRAM views are typical only, so every timing figure that includes them
is an estimate, and the sensor's views are the project's own, written from
its datasheet. The lane is about a third under its first estimate even at
the largest accepted CONTEXTS (16).

## Closed and open

Closed at this revision:

- The specification, interface, integration notes and review table.
- The RTL of every level, with the reference model and the self-checking
  bench: fifteen runs pass; the latency run times every probe side's
  first match to the cycle, and the mutation check catches 28 of 30 and
  20 of 20 of the top's draw, 29 of 30 and 18 of 20 of the lane's and
  28 of 30 and 20 of 20 of the dispatch's (runs 25, 26 and 28); the seven survivors
  have complete arguments (doc/verification.rst, section 7), and
  coverage runs in CI. RTL freeze at commit 18d3a78, with one change
  since: the dispatch's register files are clocked through a gate on
  each port (specification, section 6).
- The 5:1 outline, every level rerun from its floorplan, and the locked
  goal `die_aspect_ratio` (`die_width_um / die_height_um`, 5.0313).
- Spare cells in every level (floorplan, section 10): clusters of two
  inverters, two NAND2, two NOR2, an AOI22, an OAI22, an AO22 as the
  multiplexer, a buffer and two flops, inputs on a tie cell, gates
  `dont_touch`, flops free and hung on a clock leaf; the AXI4-Lite
  slave and the counters have six spare flops each.
- The lane and the dispatch: SIGNOFF PASS in runs 14 to 28, in runs 23,
  25, 26 and 28 with spare cells and with `signoff run --release` passing. The
  lane's ECO routes in its first try: the nets on the SDFH flops' 1.02
  um SE strips lose their wires in every round, since a router worker's
  edge across such a strip stopped run 22's first try on DRT-1231. The
  lane's output drivers are moved back beside the way to their pins
  after legalization (floorplan, section 2.2), and each SRAM has a clock
  buffer of its own beside its pin (section 2.3).
- The top's timing: setup and hold in func, shift and capture at SS,
  TT and FF (runs 25, 26 and 28). The top tree's arms carry a spacing rule,
  so their extraction no longer follows the router's neighbours (run
  23's spare clusters had slowed the north arm by 11 ps at FF). The ECO
  times the control inputs in shift and capture at SS in sessions of
  their own, and repairs slew with a 10% margin. The routed tree is
  trimmed by buffer flavour at SS and FF before the ECO, against the
  mean of the port registers (floorplan, section 9.7).
- The top's resets: planned reset trees from the synchronizers; the
  reset path into `u_counters.drop_step[1]` of run 22 (+0.6 ps) is no
  longer among the worst paths (runs/25_top_paths.txt).
- The top's routing: the sensor's pin window is open on M6, and over
  its body M5 and M6 are open only round the supply pins, so no signal
  wire fits in the supply columns (the M6 markers of runs 14, 15 and of
  trials on run 23's partitions are gone; floorplan, section 9.2).
- The top: its grid, drop (within 2.2%), clock trees, lvs, crossings,
  power, levels, goals and the other checks pass.
- Release 1.2 (the SLVERR response to unmapped AXI4-Lite addresses,
  specification sections 1.9 and 6): the RTL and bench
  changes are patches in `eco/`, which pass on the patched copies and
  fail on the frozen RTL (doc/verification.rst, section 9). `make
  signoff` rebuilds release 1.1's top (run 28 gave its final DEF and
  GDS exactly; the top's settings keep the orientations of seven tie
  cells that the tree stage's mirroring step flipped from run to run),
  and `make change LEVEL=hje_top` maps the changed cones onto 27 spare
  gates in five clusters, routes the 55 changed nets in the metal
  layers with every other wire held, and checks the result with the
  router on the spliced database (floorplan, section 11).
  `signoff/hje_top.toml` signs the changed top off against its start
  with `[frozen]` and equivalence with the new netlist;
  `signoff/hje_top_base.toml` judges release 1.1's top.
- The hand-off folder (`make handoff`), built from run 28's final
  databases on commit d40c325 after its sign-off: GDS, LEF, Liberty at
  SS, TT and FF (each corner in a session of its own, with the clock
  port undriven), netlists, SPEF and constraints by mode of every
  level (the top's from the changed top), the sensor's views and a
  manifest (runs/28_handoff_manifest.txt; release 1.1's is
  runs/26_handoff_manifest.txt, release 1.0's
  runs/13_handoff_manifest.txt).

Open (each in `signoff/pending` with its figure, or listed here):

- `clock_levels` (a pending row since release 1.1): the own check fails
  at FF in runs 26 and 28 (+45.4 ps at `u_lane2/u_verify.res_build_row[1]`,
  limit 44.4 ps; it passes at SS with -33.4 ps). The trim of the routed tree had brought
  the port registers to -33.1 and +32.7 ps by its own measure, but the
  ECO's hold buffers beside the north spine added 4 fF of coupling to
  its root's net and put lanes 2 and 3 11 ps later at FF; the four
  buffers on lane 2's path are SL already, and an SL stage gains only
  2 ps at FF (runs/26_release.rst, section 4). A trial with the arms'
  spacing rule on the spine's nets too held the lanes within 13 ps at
  FF, but put the top's registers up to 83.5 ps from the mean at SS,
  because the tree stage balances on estimates of unruled wires
  (section 6 there). A fix must let the tree stage estimate the ruled
  spine; release 1.1's base layers, and so release 1.2, keep the miss.
- The top's drc: 436 M4 width markers over the dispatch's register files,
  which the top's check reads as empty black boxes (a `tool:` row, tried
  again in runs 16 to 28 with sign-off 1.6d); the dispatch's own drc
  passes. The own check `make drc_pin_pads` stands in for this item.
  It places the twelve `fakeregfile_64x64` M4 pins from the kit's LEF
  through the dispatch's and the top's DEF, and requires every
  `rule/M4.W.3` marker of the top's drc to lie on dispatch M4 that one
  pin holds whole, so that the merged M4 there is the pin stripe that
  the dispatch's own drc passes. On run 28's files it passes with all
  436 markers on 224 pads over VDD and VSS pins of 8 register files
  (the deck samples windows, so only their markers are judged), and
  `make bad_drc_pin_pads` fails on a marker moved onto a dispatch wire.
- The metal change's router holds the clock arms' wires but not their
  spacing rule, so a changed wire keeps only the minimum spacing from
  them; the two tie cells that the change leaves without a net stay
  placed, and sign-off counts them as removed.

Made: run 28 (d40c325, runs/28_release.rst), release 1.2, a `make
signoff` from an empty build folder that rebuilt release 1.1 exactly and
took the change, with the verdicts above; run 27 (runs/27_rebuild_and_change.rst), a rebuild of commit
6ab1be1 to GDS, which repeated both partitions exactly and the top up
to detailed placement, and the trial of the metal change on run 26's
databases; run 26 (6ab1be1), release 1.1, a `make signoff` from an empty
build folder that ran to the end (doc/release.rst, section 5); run 25 (9906b41) missed
`clock_levels` at SS and FF; run 24 (e5c6fe4) was stopped
in the partitions' stages when a trial's sign-off had shown three misses
that it would repeat; run 22 (052bd33) is the last run before spare
cells.

Weaknesses, not misses: the top meets hold at FF by 2.2 ps (a dispatch
output into lane 3's bus station); the ECO's FF sessions aim at 3 ps
and read no miss under 0 ps, and sign-off's extraction reads a little
less. The clock trim measures the routed database before the ECO, so
the ECO's own routing can move the partitions' clocks again (run 26);
its partitions' port registers are found from the netlist cones, 161 a
lane and 1,679 in the dispatch, where the own check counts 155 and
1,419 from timing paths. The reset-tree script
repeats the obstacle and snap procedures of the top's clock-tree
script; they were left apart so as not to change the top's tree stage.

## Releases

Release 1.2 is commit d40c325, the layout of run 28: release 1.1's
partitions and top, with the top changed in its metal layers alone to
answer unmapped AXI4-Lite addresses with SLVERR, and the hand-off folder
that `make handoff` built from run 28's final databases (its manifest
is runs/28_handoff_manifest.txt). Both partitions passed `signoff run
--release`; the changed top is SIGNOFF OPEN on the drc `tool:` row, so
the release bars were not run on it. doc/release.rst, section 6, gives
the change, the spares used, the frozen figures, the timing of the
changed paths, the verdicts and the known limits. Release 1.1 stays
buildable: on this commit `make signoff` builds its layout exactly in
`build/hje_top` before the change (run 28), and `TOP_DIR=build/hje_top
TOP_SIGNOFF=signoff/hje_top_base.toml make signoff` judges it with
release 1.1's configuration (its record check then compares with release
1.2's rows of runs/signoff.csv and fails on the cell count). Its own
commit 6ab1be1 builds too, but there the top's tree stage may mirror
seven tie cells the other way (run 27), which later commits prevent.

Release 1.1 is commit 6ab1be1, the layout of run 26 (tags do not carry
into a clone, so the commit is its name), with the hand-off folder that
`make handoff` built from run 26's final databases (its manifest is
runs/26_handoff_manifest.txt). Both partitions passed `signoff run
--release`; the top is not signed off, so the release bars were not run
on it. doc/release.rst, section 5, lists its verdicts, spare cells,
mutation figures, pending rows, estimates and the checks that were not
run.

Release 1.0 is tagged `v1.0`: the partitions of run 12 (commit 197fb52)
and the top of run 13 (commit bcf8578), with the hand-off folder that
`make handoff` builds from them (its manifest is
runs/13_handoff_manifest.txt). The dispatch passed `signoff run
--release`; the lane and the top are not signed off, so the release bars
were not run on them. doc/release.rst lists the verdicts, every pending
row with its figure, the estimates (typical-only SRAM views, the
project's own sensor views) and the checks that were not run.

## Building the deliverables

The flow needs these installed tools: `signoff` (the sign-off command,
configured in `signoff/`; `signoff help` lists its checks), OpenROAD,
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
`FLOW_HOME` must name the OpenROAD flow folder that holds
`platforms/asap7` (`/opt/orfs/flow` on the CI machine), because every
stage, the RTL checks and the scan simulation read the kit from there.
Every stage writes into `build/LEVEL/`, which the flow makes (a link to a
cache folder may stand in for `build/`), and adds its run time to
`build/LEVEL/times.log`. `THREADS` (default 4) sets the thread count of
every OpenROAD stage, and a level's layout repeats only at the same count.

The next table gives the command for each deliverable and its time in
run 11 (commit fe54587, six threads for each partition and eight for the
top, on a 15-core machine; run 22's `make signoff` from an empty build folder took 2 h 35 min with the same thread counts, and run 28's, with the metal change, 2 h 6 min). A full run takes about 6 GB of `build/`.

| Deliverable | Command | Time in run 11 |
|---|---|---|
| RTL checks (four-state reset, droop, sensor pins) | `make rtl_checks` | about 1 s (not timed in run 11; measured on commit 20cd5db) |
| Bench, coverage and mutants of every level | `make ci_function` | bench 4 min, coverage 4 min, mutants 13 min (timed in the top's sign-off run) |
| One partition to GDS | `make final LEVEL=hje_lane THREADS=6` | lane 1 h 44 min, dispatch 1 h 16 min |
| A partition's views for the top | `make views LEVEL=hje_lane VIEW_SOURCE=final` | under 2 min |
| The top to GDS | `make final LEVEL=hje_top THREADS=8`, after both partitions' GDS and views | 29 min |
| Every level, its sign-off run and the project's own checks | `make signoff THREADS=6` | about 3 h (each sign-off run about 30 min) |
| Hand-off folder (GDS, LEF, Liberty, netlists, SPEF, SDC, sensor views, manifest) | `make handoff` | not run in run 11 |
| Layout pictures `runs/LEVEL_layout.png` | `make picture LEVEL=hje_top` | 6 to 31 s |

The top reads the partitions' views and GDS, so every stage of
`LEVEL=hje_top` from the floorplan on stops with "No rule to make target
'build/hje_lane/views/hje_lane.lef'" until both partitions have their
views (`VIEW_SOURCE=place_detail` is enough for a placement trial).
`make signoff` builds them in order. `make final` also reports the SLVT
share and redraws the committed picture in `runs/`. A dry run
(`make -n`) of `signoff`, `ci`, `scan_false_path`, `scan_shift_top` or
`ir_sensor` stops at the same message in an empty `build/`, because the
dry run writes no views. The sign-off figures of a level are in
`build/signoff/LEVEL/report.json`.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: `make ci` after installing what is missing |
| `make ci` | own RTL checks (four-state reset, droop, sensor pins at power-up), the bench outside the sign-off command, the merge test of flat parasitics, `signoff run --only lock,design,bench,coverage,mutants` of the top, each partition through detailed placement with its floorplan check and `signoff run --early`, and the top placed on their views with `signoff run --early` |
| `make place LEVEL=hje_lane` | one level through detailed placement (also `synth`, `floorplan`, `pdn`, ...) |
| `make cts LEVEL=hje_lane` | one level through a later stage (`cts`, `route_global`, `route_detail`, `eco`) |
| `make ir LEVEL=hje_top` | the top's drop analysis from the bumps on its placed database, and the sensor check |
| `make scan_false_path` | the proof of the top's false paths through the lanes' scan pins, on the flat netlists (builds every level first if it is missing) |
| `make scan_shift_top` | shift simulation through all 24 chains of the final databases (builds every level first if it is missing) |
| `python3 scripts/scan_shift.py LEVEL DB [PARTITION_DB ...]` | shift simulation through every chain of one database; the top takes its partitions' databases after its own |
| `make bench` | the top's bench, built with Verilator as the sign-off builds it, the twelve runs of `design.json` (about 1 min, `both_resets` from a random start state); `BENCH_RTL` and `BENCH_TB` name other folders for `rtl/` and `tb/` |
| `python3 tests/generate_cases.py` | regenerates `tests/cases/` from the reference model (about 20 s) |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, and renews `runs/signoff.csv` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, pipelines, clocks, resets, modes, sizes |
| `doc/interface.rst` | ports, registers, partition buses, ordering |
| `doc/floorplan.rst` | floorplans, power grids, port budgets and their derivation |
| `doc/integration.rst` | what the tile must provide |
| `doc/verification.rst` | reference model, bench, runs, mutants, own checks |
| `doc/design_review.rst` | review findings, fixes and cover |
| `doc/release.rst` | releases 1.0 to 1.3: verdicts, hand-off, known limits |
| `runs/runs.rst` | table of runs and their records |
