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

The picture shows the routed top level of run 10 (commit 70531ea):
lanes 0 and 1, the dispatch and the mirrored lanes 2 and 3 from their own
GDS, the sensor in its halo under the dispatch, and the M8 and M9 grid.

**Status: not signed off.** `make signoff` completed at every level in
run 10 (commit 70531ea). The dispatch is signed off (SIGNOFF PASS). The
lane's run is open on 25 slews of one net and one clock-pin slew. The
top, on its own clock spine, reads -58.7 ps setup and -9.5 ps hold at
sign-off (run 08: -220.9 and -721.4 ps), and port skew now passes; it
misses on the scan path to lane 3, on slews of the control clock's tree,
one router short, the partitions' drop through its grid (6.3% at the
dispatch) and the drawing of the lane in its GDS. Flat timing (-119.5 ps)
and the clock-levels check (-101.9 ps) are open. Every miss is listed
in `signoff/pending`, and runs/10_make_signoff.rst gives the details.
RTL freeze stands at commit 18d3a78.

## Targets and results

The next table compares each target of the specification with the measured
figure, the run that measured it and its commit.

| Target (SS, 0.63 V, 100 C) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Sustained probe rate | 2 probes a cycle (2000 milli) | 2000 milli | bench `workload`, 18d3a78 | met on RTL and lane netlists |
| Single-hit latency | at most 29 cycles | 20 (end lanes), 18 (inner) | bench `latency`, 18d3a78 | met on RTL |
| Droop alarm to every lane | at most 6 cycles | 5, 4, 4, 5 | `make rtl_checks`, 22bac58 | met on RTL |
| Core clock 1.125 GHz | setup slack >= 0 | lane +2.7 ps, dispatch +16.4 ps, top -58.7 ps (sign-off); flat -119.5 ps | run 10, 70531ea | partitions met, top open |
| Hold | hold slack >= 0 | lane +5.3 ps, dispatch +6.3 ps, top -2.2 ps func, -9.5 ps shift (sign-off, FF); flat -23.8 ps at FF | run 10, 70531ea | partitions met, top open |
| Control clock 562.5 MHz, divided | setup slack >= 0 | met in every mode at sign-off; its tree's clock pins reach 345 ps of slew at TT (limit 60) | run 10, 70531ea | timing met, slew open |
| Scan shift 100 MHz | chains shift | all 24 chains shift through the final databases of every level (`make scan_shift_top`, 6,876 checks) | run 10, 70531ea | met |
| Uncertainty 27 ps setup, 8 ps hold | in every SDC | in every SDC | `signoff --early` sdc | met |
| Tuples 355 ps in, results 400 ps out, AXI4-Lite 890 ps | port budgets | met at sign-off except the scan path to lane 3 (-58.7 ps); port registers within 44.4 ps of the mean (sign-off clocks check) | run 10, 70531ea | open on scan_in |
| Starting utilization | 53% lanes, 51% dispatch | 53.0%, 50.9% | run 03 | met |
| Channels between partitions | at most 12 um | 11.88 um north and south, 10.0 west, 4.0 gaps | run 05 | met |
| Layers | partitions M1-M6, top M7, M8-M9 power | lane and dispatch routed on M2-M6, top on M2-M7 (sign-off routing check) | run 10 | met |
| SLVT share | at most 28% of cells | lane 9.8%, dispatch 14.7%, top 12.0% | run 10 | met |
| Static IR drop | 3% a rail (0.8% a partition, 2.2% top), 2% at the sensor | lane 0.29%, dispatch 0.59% (sign-off); top 6.34% VDD, 7.48% VSS at the dispatch (sign-off); sensor 1.54% VDD, 2.09% VSS (`make ir_sensor`) | run 10 | partitions met, top and sensor open |
| Cells | estimates 22,000 / 20,000 / 10,000 | lane 14,627 (CONTEXTS 16), dispatch 12,005, top 7,349 | runs 01, 07 | below the estimates, no logic added |
| Sign-off of both levels | SIGNOFF PASS | dispatch PASS; lane OPEN (25 of 27 checks pass); top FAIL, 19 checks pass (lvs and a stale pending row failed; routing, ir, drc, slack, clocks, electrical, sdc, levels open) | run 10 | dispatch met, rest open |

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
  which no port shows. RTL freeze at commit 18d3a78 (specification,
  section 6).
- `make signoff` from the stages to the last own check, run once through
  every level (run 10): the partitions build side by side, each
  partition's sign-off run starts beside the top's build, and each level's
  exit status is reported.
- The dispatch: SIGNOFF PASS, with its M5 straps widened for its SRAMs'
  current (drop 0.59% against 0.8%).
- The top's clock spine: port registers within 44.4 ps of the mean at
  every corner, partition pins placed by their views' insertion delay,
  the sensor's clock on repeaters. The sensor's pin shorts, the M9
  supply short and the ports without a buffer of run 08 are gone, and
  the top's gatesim, equivalence, crossings and structure pass.
- Scan shift through the final databases of every level, floorplan
  checks, SLVT share, four-state reset and droop response.

Open (each in `signoff/pending` with its figure):

- The lane's 25 slews on one net that its ECO made (0.449 ns; its
  extraction reads six times the estimate) and one clock-pin slew.
- The top's setup of -58.7 ps on the scan path from the west pins to
  lane 3, and hold misses of 2 to 10 ps at FF.
- The control clock's tree (100 clock pins over 60 ps at TT) and 32 slews,
  led by the divided clock's wire.
- One M6 short at the sensor's halo after the top's ECO round, and the
  lane as drawn in the top's GDS, which the lvs and drc checks find to
  differ from the lane's own GDS (55,598 drc markers inside the
  partitions' outlines, untraced).
- Drop: the top's grid was sized for a dispatch of 43 mW, which reads
  100.8 mW at sign-off, so the top reads 6.34% VDD and 7.48% VSS there
  against 2.2%, and the sensor's VSS 2.09% against 2%.
- Flat timing (-119.5 ps setup at SS, -23.8 ps hold at FF) and clock
  levels (bus station registers about 100 ps early against 44.4).
- The sensor's droop pin has no Liberty arc (a pending `sdc:no_help` row).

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
