.. ------------------------------------------------------------------
.. 10_make_signoff.rst
.. make signoff through every level, top on its clock spine
.. ------------------------------------------------------------------

##################################################
Run 10: make signoff through every level
##################################################

``make signoff SIGNOFF_ARGS=--record`` ran on commit 70531ea and
completed at every level: both partitions to GDS and their views, the top
to GDS on those views, ``signoff run`` of each level, and the own checks.
Timing is at SS (setup) and FF (hold) with 5% OCV, 10% on the
typical-only SRAM and sensor views and the uncertainty, so every figure
that includes an SRAM is an estimate.

1. Two false starts
===================

The first start took the ECO in two rounds, the second on an extraction
made in the ECO's own session. The dispatch then failed sign-off's
routing, drc and lvs:

::

    routing rules/Min_Area/M2 7817 ...
    drc gds/wires 3 wires, vias or pins of the database are missing from the GDS

Extraction reorders the wires of the database that it runs on, and the
database was written after it (the final stage already writes before
extracting). A further round now extracts a copy in a session of its
own, and levels take one round unless their settings ask for more,
because the lane's second round saw its 25 slews and changed nothing.
The same start also found that a retry of legalization with every cell
free undoes the tree stage's mirroring; the retry now frees only the
cells within 10 um of new or resized ones, and the overlap check runs
without padding. A second round with the extraction on a copy was run
on the dispatch apart from the pass (round 2 read setup +6.1 ps from its
SPEF); its layout was not taken through sign-off.

2. Partitions
=============

The partitions' databases are those of run 09 (the one ECO round is the
same): the dispatch passes every check, and the lane is open on the same
25 slews and one clock-pin slew.

==========================  ==============  ===============
 Figure                      ``hje_lane``    ``hje_dispatch``
==========================  ==============  ===============
 Sign-off setup, SS (ps)     +2.7            +16.4
 Sign-off hold, FF (ps)      +5.3            +6.3
 Sign-off drop (VDD)         0.29%           0.59%
 SLVT share                  9.8%            14.7%
 Verdict                     OPEN            PASS
==========================  ==============  ===============

3. Top level
============

The top ran with its scan stage registers beside the scan pins and
clock segments of 90 um. The next table follows it through the flow
(two-corner session; its FF hold counts the slow latency up to the
divider for ``ctl_clk``, which sign-off does not).

============================  ============  ============
 Stage                         Setup (ps)    Hold (ps)
============================  ============  ============
 Tree, after repair, SS        -65.7         -17.9
 Global route, SS              -43.4         -12.7
 Detailed route, SS            -18.2         +7.1
 After the ECO round, SS       -58.7         +3.2
============================  ============  ============

Global route had no overflow; detailed route ended with no violation;
the ECO round moved or added 724 cells and left one router violation.
Its hold repair at FF, on the session's false ``ctl_clk`` figures, cost
setup. The sign-off run of the top gave:

::

    slack   setup/func/SS: -0.058685 ns, u_scan_in_stage.q[12]/QN to u_lane3/scan_in[0]; 121 of 4044 endpoints miss
    slack   hold/func/FF: -0.002238 ns, u_lane0/stat_hop to g_end[0].u_station.stat_hop/D; 3 endpoints
    slack   hold/shift/FF: -0.009485 ns, u_counters.u_hops.count[1]/QN to u_axil_slave.s_axil_rdata[1]/D; 5 endpoints
    clocks  slew/func/TT: 345.28 ps (at most 60), u_axil_slave.s_axil_rdata[30]/CLK; 100 of 1655 pins over
    electrical slew/func/SS: 32 pins over; worst u_clock_mux.u_mux/A2 0.5409 ns
    routing rules/Short/M6: 1, net2305 and obstruction at 398.649 9.744 um
    lvs     gds/cells: hje_lane is not drawn as in its library
    drc     rule/M5.AUX.3: 54396 of 'M5 may not bend' at (356.41, 34.22) in hje_top
    ir      drop/VDD: 6.3367 % (at most 2.2), 39.9 mV at u_dispatch
    SIGNOFF FAIL hje_top (not signed off): 19 passed; failed: lvs, goals; open: routing, ir, drc, slack,
            clocks, electrical, sdc, levels

Port skew, which read 191.8 ps in run 08, now passes at every corner and
mode, and the run-08 setup of -220.9 ps and shift hold of -721.4 ps are
down to -58.7 and -9.5 ps. Placement, macros, grid, corners, parasitics,
constraints, exceptions, crossings, structure, gatesim, equivalence,
rtl, bench and coverage pass. The worst setup path is the 700 um from a
scan stage register beside the west pins to lane 3, which misses by
59 ps; the register placed halfway (a trial on a branch, WNS -41.7 ps
with ideal clocks at placement) was not taken through the flow. The
drop at the dispatch follows from its power: the top's grid was sized
for 43 mW, and its sign-off run reads 100.8 mW.

The top's drc run took 30 minutes. Its markers (54,396 M5 bends, 820 M6
and 382 M4 width markers) all lie inside the partitions' outlines in the
flat GDS, while each partition's own GDS passes its drc check, and the
lvs and drc checks both find the lane drawn in the top's GDS otherwise
than in its own. The stream merges the levels' GDS files, whose via and
cell definitions share names; that is the first suspect, and it was not
traced in this pass. The verdict was FAIL because the lvs item and a
stale ``goals`` row were not on the pending list when the run began;
both are settled there now, with every other miss of the run.

4. Own checks
=============

============================  ============================================  =======
 Check                         Result                                       State
============================  ============================================  =======
 Floorplan, every level        utilization, channels, pins, chains          pass
 SLVT share                    9.8%, 14.7%, 12.0% (top)                     pass
 Scan shift, final databases   24 chains of 101 to 803 flops, 6,876 checks  pass
 Four-state reset, droop       ``make rtl_checks``                          pass
 Flat timing, SS               setup -119.5 ps (TNS -37.2 ns), hold +14.0   fail
 Flat timing, FF               setup +69.0 ps, hold -23.8 ps                fail
 Clock levels                  -101.9 ps at SS, -69.2 ps at FF from the     fail
                               mean (limit 44.4)
 Drop at the sensor            1.54% VDD, 2.09% VSS (limit 2%)              fail
============================  ============================================  =======

Flat timing reads worse than the top's run because it times the
partitions' own paths with the top's tree in front of them. The clock
levels check finds the bus station registers at lane 3's end about
100 ps early against the mean; the spine balances the top's registers,
but the stations' leaf trees are shorter. These stay open with their
figures in ``signoff/pending``.
