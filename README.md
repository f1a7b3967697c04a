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

The picture shows the routed top level of run 33 (commit 8ba3345).

**Status (figures from run 33, `make signoff THREADS=6
SIGNOFF_ARGS=--record` on commit 8ba3345 from an empty build folder,
runs/33_release.rst): release 1.3 is laid out and not signed off; no
level fails, and each is open only on items listed in `signoff/pending`.**
The RTL holds the SLVERR response, the sensor's `sel` gated with the
control reset, and four result credits with a four-beat output stage
(Specification, sections 4 and 6).

- `hje_lane`: SIGNOFF OPEN on its power goal alone (setup +19.3 ps,
  hold +5.8 ps, 56.6 mW against the goal of 44.0 mW); its RTL is
  release 1.2's and its sign-off figures repeat run 30's (the final DEF
  was not compared).
- `hje_dispatch`: SIGNOFF OPEN on its power goal alone (setup +13.2 ps,
  hold +4.2 ps at FF, 41.0 mW against 40.0 mW).
- `hje_top`: SIGNOFF OPEN on the drc `tool:` row (456 markers), the
  levels check (both partitions OPEN) and its power goal (277.3 mW
  against 225.0 mW). Setup +19.5 ps and hold +4.3 ps at FF in func,
  shift and capture; worst slew 0.2877 ns against 0.32 ns. Its first
  sign-off in run 33 read FAIL only on the three stale slew rows of
  runs 30 and 31, which were removed before the sign-off whose verdict
  this is (runs/33_release.rst, section 2.3).
- Every own check passes on run 33's top, `clock_levels` among them
  (+39.6 ps at SS, +39.0 ps at FF against 44.4 ps).

The top's slew miss of runs 30 and 31 (0.3314 ns at FF on the input
stage's accept net) is repaired by the ECO's repeater rules of commit
8ba3345: pins that the extraction puts within a level's slew margin
count as failing, and a short net with many loads is split into groups
behind repeaters.

The bench (twelve runs), coverage and mutants pass on the release 1.3
RTL in every sign-off run of run 33 (survivors: the lane's
`res_build_row` stuck-at and a register-file clock-gate enable, the two
of doc/verification.rst, section 7); the new checks fail on the RTL before
the fix (runs/29_release.rst, section 1). CI (`.ci/run` in a clone with an
empty HOME) exited 0 on commits 8ba3345 and 2c90d98 (run 33's record);
the commits after it change the README and the release notes only.

The scripts and patches of release 1.2's metal-only change (`eco/`,
`flow/eco_*.tcl`, `scripts/eco_*.py`, `flow/settings/hje_top_eco.tcl`)
stay in the tree outside the build and CI; they run at commit d40c325
(`make change LEVEL=hje_top` there).

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit. The figures are run
33's (commit 8ba3345) unless a row says otherwise.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, run 33 | met on RTL and netlists |
| Single-hit latency | at most 29 cycles | 20 | bench `latency`, run 33 | met on RTL |
| Result port: a beat in every cycle while matches wait | 1,024 matches of 256 probes in at most 287 cycles; 600 single-hit probes a lane in at most 630 | 276 cycles with no idle port cycle; 617 to 619 cycles a lane | bench `latency`, run 33 | met on RTL |
| Sensor after power-up | THRESH 0x0258, CTRL 0, no sensor access before an AXI4-Lite request | bench `both_resets` (power-up and 36 warm power-ups) and `ctl_reset` pass; `sel` low on 50 and 51 control clock edges in reset (Icarus check) | run 33 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5, 4, 4, 5 | `make rtl_checks`, run 33 | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane +19.3 ps, dispatch +13.2 ps, top +19.5 ps (every mode and corner); flat timing +18.9 ps at SS | run 33 | met |
| Hold | hold slack >= 0 | lane +5.8 ps, dispatch +4.2 ps (FF); top +21.4 ps at SS, +13.9 ps at TT, +4.3 ps at FF in every mode; flat timing +4.2 ps at FF in every mode | run 33 | met |
| Control clock 562.5 MHz, divided | setup slack >= 0, clock-pin slew at TT at most 60 ps | setup and hold met in `func`; the top's clocks check passes | run 33 | met |
| Scan shift 100 MHz | chains shift | all 24 chains shift through the final databases (`make scan_shift_top`, 6,611 checks); setup met in shift and capture, hold as in the hold row | run 33 | met |
| Outline | top 4.95 to 5.05:1 and at most 131,000 um2; lane 23,000, dispatch 9,050 um2 | 806.9 x 160.4 um (5.0313:1, 129,414 um2, the locked goal passes); lane 22,646; dispatch 8,987 | run 33 | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | setup met at sign-off; port registers within 44.4 ps of the mean (own clock-levels check): +39.6 ps at SS, +39.0 ps at FF | run 33 | met |
| Channels between partitions | at most 12 um | 11.88 north and south, 10.03 west, 10.05 east, 4.02 gaps (closed to signals on M2 to M4) | run 33 floorplan check | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | sign-off routing check passes at every level | run 33 | met |
| SLVT share | at most 28% of cells | lane 9.9%, dispatch 11.8%, top 11.3% | run 33 | met |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.26%, dispatch 0.21%, top 1.92% (sign-off); sensor 1.143% VDD, 1.199% VSS (`make ir_sensor`) | run 33 | met |
| Power (goals of the locked limits) | lane 44.0, dispatch 40.0, top 225.0 mW | lane 56.6 mW, dispatch 41.0 mW, top in all 277.3 mW | run 33 | missed; power work deferred, rows in `signoff/pending` |
| Cells | ceilings 30,000 / 24,000 / 15,000 | lane 14,627, dispatch 11,979, top 8,273 synthesized | run 33 | met |
| Spare cells | about 1% of each level | lane 180 (30 flops, 15 clusters, 1.01%), dispatch 156 (26, 13, 0.97%), top 132 (22, 11, 0.98%) | run 33 spares stages | met |
| Unmapped AXI4-Lite address answered SLVERR | `rresp`/`bresp` 2'b10, mapped addresses OKAY | in the RTL; bench runs `axil`, `ctl_reset`, `core_reset` and `both_resets` pass | run 33 | met on RTL |
| Slew | at most 0.32 ns | every level passes; top worst 0.2877 ns at SS, 0.2765 ns at FF | run 33 | met |
| Sign-off of every level | SIGNOFF PASS | lane and dispatch OPEN on their power goals; top OPEN on the drc `tool:` row, levels and its power goal | run 33 | open |

The SRAM views are typical only, so every timing figure that includes them
is an estimate, and the sensor's views are the project's own, written from
its datasheet. The lane is about a third under its first estimate even at
the largest accepted CONTEXTS (16).

## Closed and open

Closed at this revision:

- The specification, interface, integration notes and review table.
- The RTL of every level, with the reference model and the self-checking
  bench: twelve runs pass; the latency run times every probe side's
  first match to the cycle and the result port's rate, the sensor model
  watches its pins on every edge, and the mutation check's survivors
  have complete arguments (doc/verification.rst, section 7); coverage
  runs in CI.
- Release 1.3's RTL fixes (Specification, section 6): the sensor's
  `sel` gated with the control reset, four result credits and a
  four-beat output stage, and the SLVERR response in `rtl/` and `tb/`.
- The 5:1 outline, and the locked goal `die_aspect_ratio`
  (`die_width_um / die_height_um`, 5.0313).
- Spare cells in every level (floorplan, section 10).
- The flow reads the constraints after the extraction in every session
  that times a SPEF, as sign-off does, so the port reference register is
  the same (floorplan, section 7); the dispatch's hold miss of run 29
  came from that difference.
- The lane and the dispatch: every check but their power goals passes
  (run 33).
- The top's timing: setup and hold in func, shift and capture at SS,
  TT and FF (run 33); flat timing and clock levels pass.
- The top's slew and capacitance at every corner (run 33): the ECO's
  repeater rules for pins within the slew margin on the extraction and
  for short nets with many loads (commit 8ba3345) repaired the input
  stage's accept net, which had read 0.3314 ns at FF in runs 30 and 31.
- The top's grid, drop, clock trees, lvs, crossings, routing and the
  other checks pass, except those listed below.

Open (each in `signoff/pending` with its figure, or listed here):

- The power goals of the locked limits, missed at every level (lane
  56.6 mW against 44.0, dispatch 41.0 against 40.0, top 277.3 against
  225.0); the power work is deferred (`signoff/pending`).
- The top's levels check, open while both partitions are OPEN on their
  power goals.
- The top's drc: 456 M4 width markers over the dispatch's register
  files, which the top's check reads as empty black boxes (a `tool:`
  row, tried again in every run up to run 33 with sign-off 1.6d); the
  dispatch's own drc passes. The own check `make drc_pin_pads` stands in
  for this item. It places the twelve `fakeregfile_64x64` M4 pins from
  the kit's LEF through the dispatch's and the top's DEF, and requires
  every `rule/M4.W.3` marker of the top's drc to lie on dispatch M4 that
  one pin holds whole, so that the merged M4 there is the pin stripe
  that the dispatch's own drc passes. On run 33's files it passes with
  all 456 markers on 234 pads over VDD and VSS pins of 8 register files,
  and `make bad_drc_pin_pads` fails on a marker moved onto a dispatch
  wire.
- `signoff run --release` has not been run on release 1.3, since no
  level passes sign-off. The hand-off folder was built from run 33's
  final databases (`make handoff`; manifest runs/33_handoff_manifest.txt).

Made: run 33 (8ba3345, runs/33_release.rst), release 1.3's layout from
an empty build folder with the figures above; run 30 (7d64363,
runs/30_release.rst), release 1.3's layout whose top missed slew at FF;
run 31 (ba832f7, the same record, section 4), a slew
stop rule for the top's ECO that changed nothing, stopped in the top's
sign-off; run 29 (runs/29_release.rst), the first layout of
release 1.3's RTL, whose dispatch missed hold; run 28 (d40c325,
runs/28_release.rst), release 1.2; run 26 (6ab1be1), release 1.1.

Weaknesses, not misses: the top meets hold at FF by 4.3 ps and flat
timing by 4.2 ps. The dispatch's ECO stopped on DRT-1231 in its first try
in runs 29 to 33 and routed in its second; the lane's did so in runs 29
to 31 and routed in its first try in run 33. The flow's two-corner final
report of the top reads -77.7 ps of hold at FF, where the one-corner
sessions of the ECO and sign-off read none under 0 ps (divided-clock
latency mixing, floorplan, section 9.7). The clock trim
measures the routed database before the ECO, so the ECO's own routing
can move the partitions' clocks again; its partitions' port registers
are found from the netlist cones, where the own check counts them from
timing paths. The reset-tree script repeats the obstacle and snap
procedures of the top's clock-tree script; they were left apart so as
not to change the top's tree stage.

## Releases

Release 1.3 (the RTL fixes of commit 224a728 and the flow of commit
8ba3345) is laid out and not signed off: run 33's lane and dispatch are
OPEN on their power goals alone and its top is OPEN on the drc `tool:`
row, the levels check and its power goal (doc/release.rst, section 7).
`make handoff` built its hand-off folder from run 33's final databases
(its manifest is runs/33_handoff_manifest.txt, 37 files).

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
top, on a 15-core machine; run 22's `make signoff` from an empty build folder took 2 h 35 min with the same thread counts, run 28's, with the metal change, 2 h 6 min, and run 33's, from an empty build folder, 4 h 32 min, of which the partitions' detailed routes took 41 and 66 min and their ECOs 39 and 46 min). A full run takes about 6 GB of `build/`.

| Deliverable | Command | Time in run 11 |
|---|---|---|
| RTL checks (four-state reset, droop, sensor pins) | `make rtl_checks` | about 1 s (not timed in run 11; measured on commit 20cd5db) |
| Bench, coverage and mutants of every level | `make ci_function` | bench 4 min, coverage 4 min, mutants 13 min (timed in the top's sign-off run) |
| One partition to GDS | `make final LEVEL=hje_lane THREADS=6` | lane 1 h 44 min, dispatch 1 h 16 min |
| A partition's views for the top | `make views LEVEL=hje_lane VIEW_SOURCE=final` | under 2 min |
| The top to GDS | `make final LEVEL=hje_top THREADS=8`, after both partitions' GDS and views | 29 min |
| Every level, its sign-off run and the project's own checks | `make signoff THREADS=6` | about 3 h (each sign-off run about 30 min); 4 h 32 min in run 33 |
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
