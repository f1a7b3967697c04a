.. ------------------------------------------------------------------
.. 09_make_signoff.rst
.. First make signoff run, spine clock tree at the top
.. ------------------------------------------------------------------

##############################################
Run 09: make signoff, top clock spine
##############################################

``make signoff SIGNOFF_ARGS=--record`` ran on commit 5871a5f. The
partitions were built side by side from their stale stages (the lane from
its clock tree, the dispatch from its floorplan, for its wider M5 straps),
each took its sign-off run as soon as its views were written, and the top
was built on those views. The top stopped in its ECO round, so the top's
sign-off run and the own checks that read the top were not run in this
pass. Timing is at SS (setup) and FF (hold) with 5% OCV, 10% on the
typical-only SRAM and sensor views and the uncertainty, so every figure
that includes an SRAM is an estimate.

1. Partitions
=============

The next table gives the partitions' figures. Sign-off figures come from
``build/signoff/LEVEL/report.json``; the others from the stage logs.

============================  ==============  ===============
 Figure                        ``hje_lane``    ``hje_dispatch``
============================  ==============  ===============
 Setup after the tree (ps)     +8.2            -152.8
 Setup, global route (ps)      +3.8            -36.9
 Overflow                      0               0
 Setup, detailed route (ps)    +6.3            -38.1
 Router violations             0               0
 Sign-off setup, SS (ps)       +2.7            +16.4
 Sign-off hold, FF (ps)        +5.3            +6.3
 Sign-off drop (VDD)           0.29%           0.59% (was 0.97%)
 Power, SS (mW)                57.0            100.8
 Slews over 0.32 ns            25              0
 Clock-pin slew, TT (ps)       160.0           18.0
 Sign-off verdict              OPEN            PASS
============================  ==============  ===============

The dispatch is signed off (``SIGNOFF PASS hje_dispatch: 27 passed``).
Its M5 straps went from 0.120 to 0.216 um: each SRAM draws its current
through the three straps that cross it, and with each layer's resistance
removed in turn the M4 stripes, the M4 to M5 vias and the M5 straps took
1.6 to 2.2 mV each of the worst 6.09 mV. The tuple input budget of run 08
and the ECO's setup repair took it from -38.1 ps at detailed route to
+16.4 ps.

The lane is open on two items, both listed as pending:

::

    slew/func/SS  25 pins over; worst _24226_/A2 0.4486 ns (at most 0.32)
    slew/func/TT  159.99 ps (at most 60), u_build_engine.from_fps[28]$_DFFE_PP_/CLK

The 25 pins hang on ``net5699``, which the ECO's own repair made (a
BUFx16f for 23 loads). Its extraction gives 8.4 kohm of wire over 202 um
of M2 and M3 with many vias, and 0.449 ns of slew, where placement
estimates give 68 ps and M2's own RC 88 ps, so no repair on estimates
sees it. The ECO now runs in up to two rounds, each on the parasitics of
the routed database before it; a trial of the second round on this
database read the same 25 slews from its extraction and was cut short
when run 10 began. The clock pin is on a leaf whose buffer stands 23 um
from it. The ECO's first form also read the SPEF back after its slew
pass, which stopped the dispatch's setup repair in the router
(GRT-0703); that pass now comes last.

2. Top level
============

The top took the spine clock tree (floorplan description, section 9.7),
the sensor pin window that ends below the pin row, the M9 clearance
between the nets and port buffers on every switching port. At the tree
stage on this placement the spine put ``clk`` registers between 900 and
1,000 ps at SS and every partition pin within 19 ps of the mean:

============================  ============  ============
 Stage (flow's session)        Setup (ps)    Hold (ps)
============================  ============  ============
 Tree, after repair, SS        -50.8         -102.8
 Global route, SS              -77.5         -110.3
 Detailed route, SS            -67.1         -155.5
 Detailed route, FF            +78.7         -265.2
============================  ============  ============

Global route had no overflow and took 5 minutes (28 in run 08);
detailed route ended with no violation, so the sensor's pin shorts and
the M9 short of run 08 are gone. The FF hold figure of the flow's
two-corner session counts the slow latency up to the divider for
``ctl_clk``; a session with one corner loaded read -44 to -65 ps at FF
and -59 to -111 ps at SS on the tree stage, all at ``scan_in`` ports. The
worst setup paths were ``scan_in[13]`` to its stage register, placed
halfway to lane 3, and ``m_res_tready`` to the output stage, which lost
83 ps to two hold buffers. Every port path also loses about 10% of the
insertion to the derates, because the port budgets count from the mean
arrival at a reference pin that shares little of the tree with the
registers.

The ECO round then stopped:

::

    [WARNING DPL-0005] Overlap check failed (3).
     hold6066 (BUFx6f_ASAP7_75t_SL) overlaps hold5197 (BUFx2_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

Legalization among locked cells had left three new cells on their
neighbours. A round now places again with every cell free when that
happens.

3. Checks and what was not run
==============================

The top's sign-off run, flat timing, clock levels, the sensor drop and
the whole-chip scan shift depend on the top's final database and did not
run. Before the run, a probe of gatesim, equiv, rtl, structure,
crossings and lvs on the routed top of run 08 passed gatesim, equiv and
rtl; structure and crossings then passed once the constant AXI4-Lite
responses, the ignored address, data and strobe bits and the three
asynchronous inputs were listed with their reasons; lvs found only the
M9 supply short. CI passed on commit 5871a5f from a fresh clone with an
empty HOME in 7 minutes 54 seconds.

Run 10 follows with the ECO in rounds, the top's scan stage registers
beside their pins (placement WNS -24.6 ps, as before the move, where the
first trial without their pin inverters read -322.6 ps) and clock
segments of 90 um (mean insertion 850 ps at SS in place of 948).
