.. ------------------------------------------------------------------
.. 28_release.rst
.. Run 28: release 1.2, the SLVERR change in the top's metal layers
.. ------------------------------------------------------------------

####################################################################
Run 28: release 1.2, the SLVERR change in the top's metal layers
####################################################################

Commit d40c325 makes the metal-only change part of ``make signoff``:
the top of release 1.1 is rebuilt in ``build/hje_top``, ``make change``
maps the patched RTL's cones onto its spare gates and routes them with
every other wire held, in ``build/hje_top_eco``, and
``signoff/hje_top.toml`` signs off the changed top against its start
(Partition floorplans, section 11). This record gives the release run
on that commit.

1. Run
======

On commit d40c325, in a new clone whose ``build`` link points to an
empty folder::

    make signoff THREADS=6 SIGNOFF_ARGS=--record

It started at 17:05 and ended at 19:12 (2 h 6 min, 7,558 s) with exit
status 2, because the own check ``clock_levels`` failed at FF as in
release 1.1 (section 4); its row stands in signoff/pending. Every
level's sign-off run ended, and ``--record`` renewed the top's rows of
runs/signoff.csv (the partitions' rows did not change). CI (clone,
empty HOME, ``.ci/run``) passed on the same commit before the run
(468 s).

2. The start repeats release 1.1
================================

The run's folder was compared with run 26's (release 1.1): databases
through their DEF with the date lines left out, GDS with the dates of
the library and structure headers left out.

====================  ==========================================
 Level                 Equal to run 26
====================  ==========================================
 ``hje_lane``          netlist, tree-stage database byte for byte,
                       final DEF, GDS without dates, Liberty at SS,
                       TT and FF, LEF and netlist views
 ``hje_dispatch``      the same
 ``hje_top``           netlist, tree-stage database byte for byte
                       (md5 e9c3ccf0), final DEF, GDS without dates
====================  ==========================================

So the kept orientations of the seven tie cells
(``cts_kept_orientations``, Partition floorplans, section 11.1) make the
top repeat: ``make`` on the committed files gives release 1.1's layout,
which is the change's start.

After the run, ``signoff run signoff/hje_top_base.toml`` (release 1.1's
configuration) judged that start with every check but drc and mutants
(``--only``, as those two take the longest): 27 checks passed (setup
+19.0 ps at SS, hold +2.2 ps at FF, 277.1 mW), and record failed on the
synthesized cell count alone (7,343 against release 1.2's recorded
7,608), as it must once the change's figures are recorded.

3. The change
=============

``make change`` (called by ``make signoff``, eight threads) gave the
same final DEF, and GDS equal without dates, as the last trial on a copy
of run 26's databases (commit a1c1fcf, four threads; runs/27_rebuild_and_change.rst).

* Cones: 2 points (``s_axil_bresp[1]``, ``s_axil_rresp[1]``), 57 cells
  of the new netlist between 23 register or macro pins.
* Mapping: round 6 of 8 kept, 27 gates in five clusters: seven INVx1,
  eight NAND2x1, ten NOR2x1, one AOI22x1 and one OAI22x1, in
  ``spare_axil_0``, ``spare_axil_1``, ``spare_axil_2``,
  ``spare_counters_0`` and ``spare_counters_1``
  (``spare_axil_2_nand_1`` excluded by the settings and counted as used).
* Edit: 27 spares used, 55 nets to route, 2 nets swept (the tie nets of
  the response codes' port buffers; their TIELOx1 cells stay placed,
  unconnected).
* Route: the router's check on the spliced database found 14, 3, 2 and
  4 corner-spacing markers on tries 1 to 4 and none on try 5 (about 70
  s a try); 55 nets, 1,263.0 um of new wire, 13,565 held nets unchanged,
  no cell moved.
* Changed paths, in sessions of one corner:

======================  ===================  ===================
 Port                    SS setup / hold      FF setup / hold
======================  ===================  ===================
 ``s_axil_bresp[1]``     +402.0 / +242.7 ps   +627.0 / +126.7 ps
 ``s_axil_rresp[1]``     +456.5 / +165.2 ps   +648.7 / +83.1 ps
======================  ===================  ===================

The flow's own final report, with both corners in one session, reads
-156.5 ps of hold at FF on the changed top and -156.2 ps on the start,
as in run 26: there the divided clock takes the slow corner's latency
up to its divider (Partition floorplans, section 9). Sign-off and flat
timing, one corner a session, read +2.2 and +3.6 ps.

4. Sign-off
===========

==================  ==============  ==========================================
 Level               Verdict         Figures
==================  ==============  ==========================================
 ``hje_lane``        SIGNOFF PASS    28 passed; setup +19.3 ps, hold +5.8 ps,
                                     56.6 mW; ``--release``: SIGNOFF PASS,
                                     29 passed
 ``hje_dispatch``    SIGNOFF PASS    28 passed; +5.6 ps, +3.9 ps, 41.4 mW;
                                     ``--release``: SIGNOFF PASS, 29 passed
 ``hje_top``         SIGNOFF OPEN    29 passed, open on the drc ``tool:``
                                     row (436 M4.W.3 markers, as in every
                                     run since run 11)
==================  ==============  ==========================================

``--release`` ran on each partition in the same clone after the run,
with outputs in folders of their own; frozen, antenna, rebuilt, levels
and faults had nothing to judge. It was not run on the top, which does
not pass.

The top's figures, changed top against release 1.1 (run 26):

==============================  ==============  ==============
 Figure                          Run 26          Run 28
==============================  ==============  ==============
 Setup slack, SS (func)          +19.0 ps        +19.0 ps
 Hold slack, FF (every mode)     +2.2 ps         +2.2 ps
 Hold slack, SS / TT             +17.6 / +9.4    +17.6 / +9.4
 Power                           277.1 mW        277.1 mW
 Static drop                     1.91%           1.91%
 Wire length                     217,144 um      218,202 um
 Synthesized cells               7,343           7,608
 Placed cells                    12,563          12,563
 Timed endpoints                 13,161          13,167
 Mutants, all / control          28 of 30 /      28 of 30 /
                                 20 of 20        20 of 20
 Frozen: cells added, removed,   --              0, 2, 0, 0
 resized, moved
 Frozen: nets rerouted           --              57
==============================  ==============  ==============

frozen passed its four items (base layers, pins, pin order and outline:
0 changes each) against the rebuilt start. The two removed cells are
the swept tie cells, which have no net left but stay in place, so base
layers find no change; the 57 rerouted nets are the 55 changed nets and
the two swept ones. equiv compared the changed layout with the new
netlist and passed; rtl, bench, coverage, gate simulation and mutants
passed on the patched RTL and bench. record renewed synth_cells (7,608),
timed endpoints (13,167), wire length (218,202 um), setup slack and
power.

5. Own checks
=============

Every own check of ``make signoff`` ran on the changed top
(``TOP_DIR=build/hje_top_eco``) and the partitions:

* Floorplan checks of the three levels, SLVT share (lane 9.9%, dispatch
  12.5%, top 14.0%; limit 28%), four-state reset and droop: pass.
* Drop at the sensor (1.149% VDD, 1.238% VSS, limit 2%) and at the
  partitions' pins (worst 2.312%, the dispatch's VDD, limit 3%): pass.
* Scan shift through the changed top's final databases: pass, 24 chains
  of 101 to 803 flops, 6,876 checks. The scan false-path proof: pass.
* Flat timing: pass in func, shift and capture at SS and FF (+19.1 ps
  setup and +17.6 ps hold at SS, +3.6 ps hold at FF).
* ``drc_pin_pads``: pass, all 436 M4.W.3 markers on 224 pads over the
  VDD and VSS pins of 8 register files.
* ``clock_levels``: pass at SS (worst -33.4 ps), **fail** at FF: +45.4
  ps at ``u_lane2/u_verify.res_build_row[1]`` against 44.4 ps, as in
  release 1.1 (the change moves no clock; signoff/pending).

6. Hand-off
===========

``make handoff THREADS=6`` ran in the same clone after the run and built
the hand-off folder from the partitions' final databases and the changed
top (views of the changed top at SS, TT and FF, each in a session of its
own). Its manifest is runs/28_handoff_manifest.txt. Against release
1.1's folder (runs/26_handoff_manifest.txt) the partitions' files
differ only in the dates of GDS headers and SPEF, and their constraints
are the same. The top's files are the changed top's; its resolved
constraints differ from release 1.1's only in the register that
``at_mean_arrival`` takes as reference pin, on the changed top's
extraction (``u_axil_slave.write_data[8]`` in place of
``u_csr.u_sensor_if.sensor_wdata[4]`` for ``ctl_clk`` in func,
``u_input_stage.tup_data[69]`` in place of ``[72]`` for ``clk`` in
shift and capture); every budget and every other line is the same.

The layout picture drawn from the changed top's GDS and DEF
(``scripts/layout_picture.py``, 500,000 pixels) is byte for byte the
picture of release 1.1 in runs/hje_top_layout.png: the 1,263 um of new
wire in the slave's corner do not show at that scale.
