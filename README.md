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

The picture shows the routed top level of run 08 (commit 42dfa0a streams
it): lanes 0 and 1, the dispatch and the mirrored lanes 2 and 3 from their
own GDS, the sensor in its halo under the dispatch, and the M8 and M9 grid.
Its timing is open, as the table gives.

**Status: not signed off.** `make signoff` ran once at every level (run
09, commit 5871a5f). The dispatch is signed off (SIGNOFF PASS). The lane's
run is open on 25 slews of one net that its ECO made and one clock-pin
slew, both pending. The top, now on its own clock spine, routed with no
router violation and -67.1 ps setup in the flow, and stopped in its ECO
round on three overlapping cells, so its sign-off run and the checks that
read it did not run in that pass; run 10, with the ECO in rounds, is the
next. The routed top's last whole figures are still those of run 08.
Every miss is listed in `signoff/pending`. The table names the run and
commit of each figure.

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, 18d3a78 | met on RTL and lane netlists |
| Single-hit latency | at most 29 cycles | 20 (end lanes), 18 (inner) | bench `latency`, 18d3a78 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5, 4, 4, 5 | `make rtl_checks`, 22bac58 | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane +2.7 ps, dispatch +16.4 ps (sign-off, run 09); top -67.1 ps at detailed route (flow, run 09), -220.9 ps routed in run 08 (partial sign-off); flat -215.0 ps (run 08) | runs 08, 09 | partitions met, top open |
| Hold | hold slack >= 0 | lane +5.3 ps, dispatch +6.3 ps (sign-off, FF, run 09); top -107.4 ps func, -721.4 ps shift (run 08, partial sign-off) | runs 08, 09 | partitions met, top open |
| Control clock 562.5 MHz, divided | setup slack >= 0 | met at top placement; `ctl_clk` within 14 ps of `clk` after the tree; routed top open with `clk` | runs 07, 08 | open |
| Scan shift 100 MHz | chains shift | all 24 chains shift through the placed top and routed lane (`scan_shift.py`) | 0f9edda | final netlists open |
| Uncertainty 27 ps setup, 8 ps hold | in every SDC | in every SDC | `signoff --early` sdc | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | met at top placement | run 07 | routed open |
| Starting utilization | 53% lanes, 51% dispatch | 53.0%, 50.9% | run 03 | met |
| Channels between partitions | at most 12 um | 11.88 um north and south, 10.0 west, 4.0 gaps | run 05 | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | lane and dispatch routed on M2-M6; top global route uses M2-M7 | run 08 | met so far |
| SLVT share | at most 28% of cells | lane 9.8%, dispatch 14.2%, top 8.7% (routed) | run 08 | met |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.29%, dispatch 0.59% (sign-off, run 09); top 3.79% worst cell, sensor 1.32%/1.64% (estimate at placement, 3646701) | runs 09, 3646701 | partitions and sensor met, top open |
| Cells | estimates 22,000 / 20,000 / 10,000 | lane 14,627 (CONTEXTS 16), dispatch 12,005, top 7,349 | runs 01, 07 | below the estimates, no logic added |
| Sign-off of both levels | SIGNOFF PASS | dispatch PASS; lane OPEN (25 of 27 checks pass); top not run in run 09 (ECO stopped) | run 09 | dispatch met, rest open |

The lane is about a third under its estimate even at the largest accepted
CONTEXTS (16); its logic is the contexts and port registers, and most of
its area is in the seven SRAMs. The SRAM views are typical only, so every
timing figure that includes them is an estimate, and the sensor's views
are the project's own, written from its datasheet. The top's drop figures
are estimates at placement, and its solver draws each partition's current
at one middle node.

## Closed and open

Closed at this revision:

- The specification, interface, integration notes and review table.
- The RTL of every level, with the reference model and the self-checking
  bench: twelve runs pass, the mutation check catches 29 of 30 and 20 of
  20, coverage is 99.3% of lines and 98.5% of branches and runs in CI.
  The one survivor changes a lane register only while its valid is low,
  which no port shows.
- The top's placed timing: register stages on the scan chains and the
  AXI4-Lite requests, the lane event sums registered, and the top's
  chains in serpentine order (run 07).
- Both partitions routed to GDS under `make`, with their views, SPEF,
  netlist and SDC, and whole sign-off runs (run 08). The lane's
  gate-level simulation passes.
- Own checks: four-state reset, droop response, scan shift (partitions and
  the whole chip), flat timing, clock levels, sensor drop, SLVT share, each
  seen to fail on a bad input; `make signoff` wires them after the levels.
- RTL freeze at commit 18d3a78 (specification, section 6); the top's open
  items are in its clock tree and grid, not in its RTL.

Open:

- The top's clock tree: registers in the west channel arrive about 370 ps
  after the mean, so the routed top reads -220.9 ps setup and -721.4 ps
  shift hold, and its port registers sit up to 192 ps from the mean. Taps
  per region with delay balancing aligned the partitions at SS but not at
  FF (run 08 record); a trunk along the channels is the next step. The
  routed top also has 30 router shorts where nets reach the sensor's pins
  across its obstruction, one VDD to VSS short on M9 in the west channel,
  and 18 ports without a port buffer. Its gatesim, equivalence, drop, DRC
  and LVS checks were not run.
- The dispatch's drop of 0.97% against 0.8%. Its rerun on the tuple
  budget stopped in the ECO round on DRT-1231 at one input buffer pin,
  and the ECO now reroutes the nets around changed cells; the first
  routed database stands.
- The lane's 25 slews and one clock-pin slew.
- The top's drop share (2.2%): 3.79% at the worst top cell at placement.
- The sensor's droop pin has no Liberty arc (a pending `sdc:no_help` row).
- Flat timing (-215.0 ps setup, -114.3 ps hold) and clock levels
  (+199.1 ps against 44.4) fail on the routed levels; scan shift through
  the final databases of every level was not run.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: `make ci` after installing what is missing |
| `make ci` | own RTL checks, `signoff run --only lock,design,bench,coverage,mutants` of the top, each partition through detailed placement with its floorplan check and `signoff run --early`, and the top placed on their views |
| `make final LEVEL=hje_lane` | one level to its final database, SPEF and GDS (stages `cts`, `route_global`, `route_detail`, `eco`) |
| `make views LEVEL=hje_lane VIEW_SOURCE=final` | a partition's abstract, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | every level to GDS (the partitions side by side, then the top on their final views), `signoff run` of each level as soon as it is built, and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make ir LEVEL=hje_top` | the top's drop analysis from the bumps and the sensor check |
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
