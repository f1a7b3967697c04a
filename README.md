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

The picture shows the routed top level of run 13 (commit bcf8578): lanes
0 and 1, the dispatch and the mirrored lanes 2 and 3 with their SRAMs,
the sensor in its halo under the dispatch, and the M8 and M9 straps of
both supplies.

**Status: release 1.0, not signed off at every level.** Run 12 took every
level through `make signoff` from an empty build folder on commit
197fb52 (1 h 50 min), on the 5:1 outline that the limits require
(806.9 x 160.4 um, 5.03:1). Run 13 then rebuilt the top alone on commit bcf8578, after two causes
found in run 12 (a layer assignment that made detailed routing worse, and
the AXI4-Lite inputs' hold in the test modes), on the partitions of run
12, whose only changed stage input is ECO code that their settings do not
enable. The tables give the partitions of run 12 and the top of run 13.

The dispatch is signed off (SIGNOFF PASS). The lane is OPEN on one
output path (-1.2 ps of setup at `res_build_row[19]`); its clocks,
which hung the key SRAMs on a register leaf in run 11, are closed. The
top is OPEN: its setup is met in every mode and corner, and what is left
is hold at FF on the dispatch's result outputs into the output stage
(-6.6 ps, 9 endpoints in `func`, 26 in the test modes), two slew pins on
one net (0.341 ns against 0.32), drc markers over the dispatch's register
files that the top's check reads without their pins (a `tool:` row), a
locked aspect-ratio goal that names figures sign-off does not measure,
and the lane's verdict. Its drop, clocks, routing, lvs, crossings, power
and port paths pass.
Every miss is listed in `signoff/pending`, runs/12_closure_rerun.rst gives
the details, and doc/release.rst lists the known limits of the release.

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, run 12, 197fb52 | met on RTL and netlists |
| Single-hit latency | at most 29 cycles | 20 (end lanes), 18 (inner) | bench `latency`, run 12 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5, 4, 4, 5 | `make rtl_checks`, run 12 | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane -1.2 ps (1 endpoint), dispatch +6.9 ps, top met (+9.4 ps, every mode and corner); flat timing +9.4 ps | run 12, 197fb52, run 13 bcf8578 (top) | dispatch met, lane and top open |
| Hold | hold slack >= 0 | lane +6.8 ps, dispatch +5.4 ps (FF); top -6.6 ps at FF (9 endpoints in `func`, 26 in shift and capture); flat -12.3 ps at FF | run 12, run 13 bcf8578 (top) | partitions met, top open |
| Control clock 562.5 MHz, divided | setup slack >= 0, clock-pin slew at TT at most 60 ps | met in every mode; the top's clocks check passes | run 13 | met |
| Scan shift 100 MHz | chains shift | all 24 chains shift through the final databases (`make scan_shift_top`, 6,876 checks) | run 12 | met |
| Outline | top 4.95 to 5.05:1 and at most 131,000 um2; lane 23,000, dispatch 9,050 um2 | 806.9 x 160.4 um (5.03:1, 129,414 um2); lane 22,646; dispatch 9,016 | run 12 | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | met at sign-off in every mode, AXI4-Lite hold in shift and capture included; port registers up to 52.2 ps from the mean (own clock-levels check, limit 44.4 ps) | run 13 | open |
| Channels between partitions | at most 12 um | 11.88 north and south, 10.03 west, 4.02 gaps | run 12 floorplan check | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | sign-off routing check passes at every level | run 12 | met |
| SLVT share | at most 28% of cells | lane 10.1%, dispatch 12.7%, top 13.1% | run 12 | met |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.25%, dispatch 0.21%, top 1.91% VDD, 1.61% VSS (sign-off); sensor 1.15% VDD, 1.24% VSS (`make ir_sensor`) | run 12, run 13 bcf8578 (top) | met |
| Power | none | lane 56.7 mW, dispatch 41.3 mW, top in all 277.1 mW | run 12, run 13 bcf8578 (top) | -- |
| Cells | ceilings 30,000 / 24,000 / 15,000 | lane 14,627, dispatch 12,015, top 7,343 (synthesized) | run 12 | met |
| Sign-off of every level | SIGNOFF PASS | dispatch PASS; lane OPEN; top OPEN (24 checks pass) | run 12, run 13 bcf8578 (top) | dispatch met, rest open |

The SRAM views are typical only, so every timing figure that includes them
is an estimate, and the sensor's views are the project's own, written from
its datasheet. The lane is about a third under its first estimate even at
the largest accepted CONTEXTS (16).

## Closed and open

Closed at this revision:

- The specification, interface, integration notes and review table.
- The RTL of every level, with the reference model and the self-checking
  bench: fifteen runs pass; the mutation check catches 28 of 30 and 20 of
  20 of the top's draw, 29 of 30 and 17 of 20 of the lane's and 26 of 30
  and 20 of 20 of the dispatch's, and coverage runs in CI. RTL freeze at
  commit 18d3a78, with one change since: the dispatch's register files
  are clocked through a gate on each port (specification, section 6).
- The 5:1 outline, every level rerun from its floorplan.
- The dispatch: SIGNOFF PASS at 41.3 mW.
- The lane's clocks: each SRAM has a clock buffer of its own beside its
  pin (floorplan, section 2.3), so no clock pin is over 60 ps at TT and
  hold passes at every corner.
- The top: its grid puts every M8 row on one die-wide grid (no V8
  marker), its drop is within 2.2%, its clock trees pass the clocks
  check, lvs, routing, crossings and its port paths in `func` pass, and
  its ECO round uses no weak buffer on the nets that cross a partition.
- The hand-off folder (`make handoff`): GDS, LEF, Liberty at SS, TT and
  FF, netlists, SPEF and constraints by mode of every level, the
  sensor's views and a manifest (runs/12_handoff_manifest.txt).
- The own checks: floorplan, SLVT, scan shift, four-state reset and droop,
  drop at the sensor, scan false path.

Open (each in `signoff/pending` with its figure):

- The lane's output setup, -1.2 ps at `res_build_row[19]`. A second ECO
  round stopped twice on a router error (DRT-1231) at one scan-enable
  pin and is not in the flow.
- The top's hold at FF, -6.6 ps on the dispatch's result outputs into
  the output stage (9 endpoints in `func`, 26 in shift and capture);
  after its ECO round the flow's two-corner session still read -47.6 ps
  of fast hold, so its repair had not converged. Two slew pins on one
  placement buffer's net (0.341 ns at SS).
- The top's levels check, which reads the lane's verdict.
- The top's drc: 436 M4 width markers over the dispatch's register files,
  which the top's check reads as empty black boxes (a `tool:` row, tried
  again with sign-off 1.6d); the dispatch's own drc passes.
- The locked goal `die_aspect_ratio` computes `width_um / height_um`,
  figures that sign-off does not measure, so the item ends in an error;
  the die's own figures give 5.03:1.
- Flat timing (-12.3 ps hold at FF on the dispatch's outputs into the top; setup passes) and clock levels (-52.2 ps at SS and +46.0 ps at FF at lane registers, limit 44.4 ps).
- The ECO stage with one corner a session, which would keep hold repair
  off the false fast-corner misses of the two-corner session, is not in
  the flow.

## Release 1.0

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
top, on a 15-core machine). A full run takes about 6 GB of `build/`.

| Deliverable | Command | Time in run 11 |
|---|---|---|
| RTL checks (four-state reset, droop) | `make rtl_checks` | about 1 s (not timed in run 11; measured on commit 20cd5db) |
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
| `make ci` | own RTL checks, `signoff run --only lock,design,bench,coverage,mutants` of the top, each partition through detailed placement with its floorplan check and `signoff run --early`, and the top placed on their views |
| `make place LEVEL=hje_lane` | one level through detailed placement (also `synth`, `floorplan`, `pdn`, ...) |
| `make cts LEVEL=hje_lane` | one level through a later stage (`cts`, `route_global`, `route_detail`, `eco`) |
| `make ir LEVEL=hje_top` | the top's drop analysis from the bumps on its placed database, and the sensor check |
| `make scan_false_path` | the proof of the top's false paths through the lanes' scan pins, on the flat netlists (builds every level first if it is missing) |
| `make scan_shift_top` | shift simulation through all 24 chains of the final databases (builds every level first if it is missing) |
| `python3 scripts/scan_shift.py LEVEL DB [PARTITION_DB ...]` | shift simulation through every chain of one database; the top takes its partitions' databases after its own |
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
| `doc/release.rst` | release 1.0: verdicts, hand-off, known limits |
| `runs/runs.rst` | table of runs and their records |
