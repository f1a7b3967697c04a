.. ------------------------------------------------------------------
.. 11_outline_closure.rst
.. Outline at 5:1 and closure by class of violation
.. ------------------------------------------------------------------

##################################################
Run 11: outline at 5:1, closure by class
##################################################

The limits frozen at RTL freeze added outline goals (the top between
4.95:1 and 5.05:1 and at most 131,000 um2, the lane at most 23,000 um2,
the dispatch at most 9,050 um2) and the capture mode. Run 11 takes every
level from the new outline to sign-off in one ``make signoff
SIGNOFF_ARGS=--record`` from an empty build folder. Trials on the same
inputs came first; the partitions' flow is deterministic at a fixed
thread count, so each trial figure below repeated in the run.

1. Outline
==========

The lane's channel unit went from 7.6 to 6.7 um (floorplan, section 2.1,
derived from run 10's channel track use), and the dispatch kept its
outline (section 9.1).

==============================  =====================  =====================
 Figure                          Run 10                 Run 11
==============================  =====================  =====================
 Lane die (um)                   171.808 x 132.840      165.760 x 136.620
 Dispatch die (um)               107.720 x 83.700       107.720 x 83.700
 Top die (um)                    831.114 x 156.600      806.922 x 160.380
 Top ratio                       5.31:1                 5.03:1
 Top area (um2)                  130,152                129,414
 Lane global route overflow      0                      0
==============================  =====================  =====================

The lane's global route used 25.7% of M3 and 13.8% of M5 (run 10: 26.2%
and 13.2%) and routed with no violation. Its slack at detailed route went
from +6.3 to -16.1 ps at SS: the worst path now starts at the bucket
SRAM, whose clock arrives 57 ps after the capturing register's.

2. Causes found and fixed before the run
========================================

* GDS stream. The routers name generated vias by rule and cut array
  only, so ``VIA45_1_2_58_58`` had an M5 pad of 120 nm in the lane and
  156 nm in the dispatch. The stream read the dispatch last and its
  definition replaced the lane's in all four lanes (54,396 M5.AUX.3
  markers, lvs and drc ``gds/cells``). Each block's own cells now take
  the block's name as a prefix; on run 10's top, lvs and drc
  ``gds/cells`` then pass and M5.AUX.3 has no marker.
* Views. ``extract_parasitics`` in the view session left the timer
  without parasitics, so every Liberty model had no wire delay (lane
  clock tree path at SS 173.3 ps instead of 269.0 ps, FF 100.6 instead
  of 187.0). The top's tree hung the partitions' clock pins by these
  figures, which put the partition registers about 55 ps late in flat
  timing (clock levels -101.9 ps in run 10).
* Flat timing. The top's ``at_mean_arrival`` counted the partitions'
  registers in the flat netlist and moved the port reference 61.5 ps
  later than sign-off's. Run 10's flat setup went from -119.5 to
  -90.5 ps with the reference taken as sign-off takes it.
* Dispatch power. Run 10's 100.8 mW broke down into 72.7 mW on the
  register files' clock pins, 18.0 mW of per-SRAM allowance, 4.7 mW in
  the tree and register clock pins and 5.4 mW elsewhere. The view
  charges 1.345 pJ for every clock edge, and each port is enabled in
  18.3% of the cycles. Each register-file port now has a clock gate
  (specification, section 6). Trials at the tree stage on one placement:

  ===================================  ==================  ==================
   Gate and level of its clock pin      Hold after tree,    Setup after repair,
                                        SS (ps / TNS ns)    SS (ps / TNS ns)
  ===================================  ==================  ==================
   None (run 10)                        -54.5 / -13.8       -152.8 / -1.68
   ICGx1, level 2, own buffer           -127.1 / -88.6      stopped (RSZ-0060)
   ICGx1, level 4, own buffer           -70.9 / -44.2       -158.8 / -5.43
   ICGx3, level 3, no buffer            -66.5 / -16.9       -184.7 / -3.20
   ICGx3, level 2, no buffer            -47.7 / -9.4        -52.6 / -0.13
  ===================================  ==================  ==================

  The last was taken. The dispatch then read -8.9 ps at global route
  (run 10: -36.9) and 41.3 mW at sign-off.
* Control clock. The tree builder had left the test clock mux 150 um
  from the divider; the 0.541 ns slew on its A2 pin was the inverted
  ``test_mode`` select on that wire. The mux and its select now stand
  beside the divider's buffer, and the control tree is built from the
  mux by the project's script (clock pins over 60 ps at TT: 104 to 0 at
  the tree stage on run 10's placement).
* Lane slews. Run 10's 25 slews were on nets that global route's repair
  buffered across the bucket SRAM, which the route went round (202 um
  against an estimate of 24 um). The ECO now puts a repeater halfway
  along the routed wire of each net that fails slew on its extraction
  (run 10's lane: 25/24/24 slews at SS/TT/FF to 0).
* Scan paths. The paths from the top's scan-in stage into
  ``u_lane*/scan_in`` and from ``u_lane*/scan_out`` into the scan-out
  stage carry no data in ``func``; both are false paths there, proven
  by ``make scan_false_path`` (verification, section 8).
* Top grid. Landing straps every 5 um over the dispatch, V6 arrays at
  0.08 um and seven M9 straps under each bump took run 10's dispatch
  drop from 6.34/7.48% to 3.06/4.51% at 100.8 mW. The channel stacks
  from M5 to M8 drew M6 pads 1.974 um tall (M6.W.2); eight rows and two
  copies keep them within 0.64 um.

3. Partitions
=============

``make signoff`` ran with six threads a partition. The first start went
through both partitions and stopped at the top's placement, whose
check found the scan-out stage's 16 registers without a constraint in
``func`` (the new false path released setup and hold there); releasing
setup only restored the check, and the second start reused the
partitions' stages, whose inputs had not changed.

==========================  ==============  ===============
 Figure                      ``hje_lane``    ``hje_dispatch``
==========================  ==============  ===============
 Detailed route, SS setup    -16.1 ps        -19.1 ps
 Sign-off setup, SS          +4.4 ps         +6.9 ps
 Sign-off hold, FF           -6.6 ps         +5.4 ps
 Slews over 0.32 ns          0               0
 Clock-pin slew, TT          95.1 ps         35.0 ps
 Drop (VDD)                  0.22%           0.21%
 Power                       56.7 mW         41.3 mW
 SLVT share                  9.6%            12.7%
 Verdict                     OPEN            PASS
==========================  ==============  ===============

The lane's ECO found six slews on the extraction of its detailed route,
none with a far pin over 60 um, so it placed no repeater, and sign-off
found no slew after it. Its detailed route
stopped on DRT-1231, so the retry rerouted every wire. Hold at FF had
been repaired to its 2 ps margin and came back at -6.6 ps:

::

    slack   hold/func/FF: -0.006574 ns, u_build_engine.build_key[22]/QN to u_key0.u_ram/wd_in[86]; 4 of 7383 endpoints miss
    clocks  slew/func/TT: 95.058 ps (at most 60), u_verify.res_build_row[8]/CLK; 31 of 3202 pins over

Both misses come from one leaf. The SRAMs' clock pins hang on the
nearest register leaf, and with leaf clusters of 12 um the nearest leaf
of ``u_key0`` is ``clknet_leaf_11``, 33 pins spread over 64 x 93 um with
its buffer 60 um from the SRAM's pin. The SRAM is clocked 78 ps after
its registers, and the leaf's clock pins reach 95 ps of slew at TT. The
lane's 25 data slews of run 10 are gone. The dispatch's first sign-off
run failed the mutation check (25 of 30 caught after the clock gates
changed its draw); with the bench case added for survivor 28 its
repeated run passed every check.

4. Top level
============

The top ran on the partitions' final views (which now carry wire delay)
with the control clock tree built from the mux and the spine of BUFx12f
at 120 um segments. The next table follows it through the flow (both
corners in one session, whose FF hold carries the false ``ctl_clk``
latency of the divider; sign-off times one corner a session).

============================  ============  ============  ============
 Stage                         Run 10, SS    Run 11, SS    Run 11, FF
                               setup (ps)    setup (ps)    hold (ps)
============================  ============  ============  ============
 Tree, after repair            -65.7         +5.3          -138.5
 Global route                  -43.4         -8.0          -127.6
 Detailed route                -18.2         -2.4          -104.4
 After the ECO round           -58.7         -32.0         -97.4
============================  ============  ============  ============

The FF hold figure of the flow is one endpoint, ``scan_in[23]`` into the
scan input of a control register, which sign-off, with one corner a
session, passes. The ECO round added 92 cells and 11 repeaters and
rerouted 783 nets. Its electrical repair put BUFx2 long-wire buffers on
the reset's fanout (``wire6034``, ``wire6035``, 28 fF each), which cost
the reset paths 30 ps. The four slews below are at the inputs of
placement buffers and were not traced further. Sign-off of the top (its
last run, on the pending list of commit f917ea5):

::

    slack      setup/func/SS: -0.03202 ns, core_rst_n/QN to u_counters.hop_step[0]/D; 2 of 4012 endpoints miss
    slack      hold/func/FF: -0.00231 ns, u_csr.u_sensor_if.sensor_wdata[2]/QN to u_sensor/wdata[2]; 1 of 4027 endpoints miss
    slack      output_hold/shift/FF: -0.033942 ns, u_axil_slave.s_axil_rdata[28]/QN to s_axil_rdata[28]; 37 of 353 endpoints miss
    electrical slew/func/SS: 4 pins over; worst place1925/A 0.4578 ns (at most 0.32)
    ir         drop/VDD 1.91%, drop/VSS 1.61% (at most 2.2)
    drc        rule/V8.S.1-2: 807, rule/V8.W.1: 1074, rule/M4.W.3: 436 (tool row)
    goals      die_aspect_ratio: the locked formula names width_um and height_um, which are not measured
    SIGNOFF OPEN hje_top (not signed off): 24 passed; open: drc, slack, electrical, levels, goals

The first sign-off run of the top failed crossings, because the sensor's
view now starts droop at its clock and the droop entry matched no
crossing, and the second failed drc and goals, whose rows were not yet
on the pending list when it started. The third, on the same layout,
gave the figures above.

In ``func`` every port path now meets its budget. The worst of run 10,
``m_res_tready`` into the output stage at -58.5 ps, lost about 80 ps to
the clock derates on a 20-stage tree whose shared part gets no
reconvergence credit against the input delay's reference register. The
shorter spine and the corrected views took that back: the port
registers' mean arrival at SS is 672.5 ps in flat timing, against about
850 ps in run 10. The output hold of ``s_axil_rdata`` in shift and capture
is new: there the control registers run on ``clk`` through the test
clock mux, on a tree that arrives up to 112 ps before ``clk``'s mean at
FF, and the flow's hold repair sees only ``func``. Crossings pass once
the droop entry goes, because the sensor's view now starts droop at its
clock, which hangs on the control tree. Drop, clocks, routing, lvs,
sdc, constrained, exceptions, gatesim, equivalence and the bench pass.

5. Own checks
=============

============================  ==========================================  =======
 Check                         Result                                      State
============================  ==========================================  =======
 Floorplan, every level        utilization, channels, pins, chains         pass
 SLVT share                    9.6%, 12.7%, 13.1% (top)                    pass
 Scan shift, final databases   24 chains of 101 to 803 flops, 6,876        pass
                               checks
 Scan false path               20 scan inputs and 20 scan outputs          pass
 Four-state reset, droop       991 cycles; droop 5, 4, 4, 5 cycles         pass
 Drop at the sensor            1.15% VDD, 1.24% VSS; partition pins with   pass
                               their own drop at most 2.32%
 Flat timing, SS               setup -33.4 ps (TNS -36.9 ps), hold +20.6   fail
 Flat timing, FF               setup +176.8 ps, hold -6.6 ps               fail
 Clock levels                  +69.3 ps at SS, +58.5 ps at FF from the     fail
                               mean (limit 44.4)
============================  ==========================================  =======

Flat timing now reads the same worst paths as the levels' own runs:
the top's reset paths at SS and the lane's key SRAM write data at FF.
Clock levels fail on the lane leaf that carries the key SRAMs' clock
(``u_verify.res_build_row[8]``, 69.3 ps late at SS). Run 10's figures
were -119.5 ps (flat setup), -23.8 ps (flat hold) and -101.9 ps (clock
levels).

6. Not done
===========

* The ECO with one corner a session. A structure was written on a
  branch (a slow session for setup and slews, then a fast one for hold),
  and needs ``flow/load_corners.tcl`` to load one corner, which every
  stage from the tree on reads, so it was kept out of this run. On run
  10's top the two-corner session read a false -189.9 ps hold at FF and
  its hold repair gave up (RSZ-0064, no buffer), while the fast session
  alone read -28.1 ps and placed 36 hold buffers. The fast session then
  stopped before fill, because 94 nets made by the slow session had no
  route guides; a corrected branch was not run through routing.
* The lane's SRAM clock buffer beside the SRAM's pin, a repair after the
  ECO's full reroute, the ECO's long-wire buffers, hold repair of the
  shift mode's output ports at the top, and the V8 markers in the north
  channel, where the M8 rows of lane 1's and the dispatch's grids overlap
  (151.836 to 153.836 um and 153.516 to 155.516 um) and their V8 arrays
  under the M9 straps collide.
