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

![The top level placed on the partitions' views](runs/hje_top_placed.png)

The picture shows the top level placed (commit 8b542d9, run 05): lanes 0
and 1, the dispatch and the mirrored lanes 2 and 3 as abstracts, the
sensor in its halo under the dispatch, and the M8 and M9 grid.

**Status: not signed off.** The RTL passes its bench and the mutation
check, every level is placed on its floorplan, and the lane is routed to
GDS with a whole sign-off run that fails on 15.6 ps of setup, slews, scan
output buffers and gate-level simulation. The dispatch stops at global
route and the top at placement. Every miss is listed in `signoff/pending`.

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, 48ff549 | met on RTL |
| Single-hit latency | at most 29 cycles | 20 (end lanes), 18 (inner) | bench `latency`, 48ff549 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5 (lanes 0, 3), 4 (lanes 1, 2) | `make rtl_checks`, 84e7aec | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane -15.6 ps routed (sign-off, SS, extracted); dispatch -84.0 ps after its clock tree; top -160.2 ps at placement | runs 06 and 05, 7cddbcc | open |
| Hold | hold slack >= 0 | lane +5.5 ps routed (sign-off, FF) | run 06 | met on the lane |
| Control clock 562.5 MHz, divided | setup slack >= 0 | AXI4-Lite write to the sensor interface -104 ps | run 05 | open |
| Scan shift 100 MHz | chains shift | 4 chains a partition shift in simulation | `scripts/scan_shift.py`, 84e7aec | timing open |
| Uncertainty 27 ps setup, 8 ps hold | in every mode | in every SDC | `signoff --early` sdc, 8b542d9 | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | in the top SDC; scan ports miss them in func | run 05 | open |
| Starting utilization | 53% lanes, 51% dispatch | 53.0%, 50.9% | run 03 | met |
| Channels between partitions | at most 12 um | 11.88 um (north, south), 10.0 (west), 4.0 (gaps) | run 05 | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | set in the flow and checked at placement | runs 03, 05 | routing open |
| SLVT share | at most 28% of cells | lane 9.6% routed, dispatch 11.8% after its tree, top 8.7% placed | runs 06, 05 | met so far |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.29% (sign-off); top: no figure, the solver gave none with bump sources | runs 06, 05 | lane met, top open |
| Cells | estimates 22,000 / 20,000 / 10,000 | lane 14,634 (CONTEXTS 16), dispatch 12,005, top 7,474 | runs 01, 05 | below the estimates, no logic added |
| Sign-off of both levels | SIGNOFF PASS | lane: FAIL (23 checks pass: lvs, drc, routing, ir, power, clocks, equiv, rtl, crossings and more); dispatch and top not run in full | run 06, 7cddbcc | open |

The lane is about a third under its estimate even at the largest accepted
CONTEXTS (16); its logic is the contexts and port registers, and most of
its area is in the seven SRAMs. The SRAM views are typical only, so every
timing figure that includes them is an estimate, and the sensor's views
are the project's own, written from its datasheet.

## Closed and open

Closed at this revision:

- The specification, interface, integration notes and review table; the
  second review's four cases are taken into the design and its tests.
- The RTL of every level, with the reference model and the self-checking
  bench: all twelve runs pass under `signoff` (lock, design, bench), the
  mutation check catches 29 of 30 and 20 of 20 mutants, and coverage is
  99.3% of lines and 98.5% of branches. The one survivor changes a lane
  register only while its valid is low, which no port shows.
- Own checks: four-state reset, droop response and scan shift, each seen
  to fail on a broken copy.
- Every level synthesized and placed on its floorplan with scan flops and
  clock gates; each placed partition passes its early sign-off run, and the
  top's passes but for the row in `signoff/pending`.

Open:

- The lane's whole sign-off run (`runs/06_clock_tree_and_route.rst`)
  fails setup by 15.6 ps, 73 slews, the scan output buffers and gate-level
  simulation, where every run hits the bench watchdog on the lane's
  netlists although equiv and rtl prove them equal to the RTL; the cause
  is not found yet.
- The dispatch stops at global route with 9 overflows above its east
  result FIFOs, a floorplan fix; the top is placed only. The stages after
  placement were run stage by stage and not yet end to end through make,
  and `make signoff` does not exist yet.
- Top timing at placement: -160 ps on scan ports carried across the die
  against the func port budgets, and -104 ps on the AXI4-Lite write into
  the sensor interface. Both want register stages near the west pins.
- The static drop figure and the M8 and M9 strap widths derived from it,
  and the sensor's 2% check.
- The sensor's droop pin has no Liberty arc, so its path bound uses an
  input delay on an inner pin (listed in `signoff/pending`).
- Flat timing across both levels, clock skew and slew across levels, and
  gate-level simulation have not been run.
- RTL freeze is not declared.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: `make ci` after installing what is missing |
| `make ci` | own RTL checks, `signoff run --only lock,design,bench,mutants` of the top, and each partition through detailed placement with its floorplan check and `signoff run --early` |
| `make place LEVEL=hje_lane` | one level through detailed placement (also `synth`, `floorplan`, `pdn`, ...) |
| `make rtl_checks` | four-state reset check and droop response (Icarus) |
| `python3 scripts/scan_shift.py LEVEL DB` | shift simulation through every chain of a database |
| `python3 tests/generate_cases.py` | regenerates `tests/cases/` from the reference model |

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. The build folder `build/` is made by the
flow; a link to a cache folder may stand in for it.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, pipelines, clocks, resets, modes, sizes |
| `doc/interface.rst` | ports, registers, partition buses, ordering |
| `doc/floorplan.rst` | floorplans, power grids, port budgets and their derivation |
| `doc/integration.rst` | what the tile must provide |
| `doc/verification.rst` | reference model, bench, runs, mutants, own checks |
| `doc/design_review.rst` | review findings, fixes and cover |
| `runs/runs.rst` | table of runs and their records |
