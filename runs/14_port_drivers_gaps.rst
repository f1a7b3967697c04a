.. ------------------------------------------------------------------
.. 14_port_drivers_gaps.rst
.. Lane port drivers, top gap blockages, two ECO rounds, run 14
.. ------------------------------------------------------------------

##################################################################
Run 14: lane port drivers, gaps between partitions, two ECO rounds
##################################################################

Run 12 left the lane OPEN on one output path, and run 13 left the top
OPEN on hold at FF and two slew pins. Each cause was judged in a trial,
and run 14 then took every level through one ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` from an empty build folder on commit dc529fb.

1. Trials before the run
========================

1.1 Lane output drivers
-----------------------

The lane's last miss, ``res_build_row[19]`` (-1.2 ps at SS), ran from its
register east, down the logic column between the SRAMs and back along
the south edge to its pin under the east SRAM: 255 um of wire for 172 um
of distance. Global placement had put its last inverter at (142.6, 2.9)
um, between the SRAMs, where there are no rows, and legalization moved
it 67 um west to the foot of the column. flow/port_drivers.tcl now moves
the chain of single-load buffers and inverters in front of each output
pin back to the placeable point nearest the pin inside the box of the
chain's source and the pin (floorplan, section 2.2). The trial rebuilt
the lane from its floorplan at 6 threads on commit 83f9a98 with that
change (commit fcc562c); four chains moved. The next table compares it
with run 12.

===================================  ====================  ====================
 Figure                               Run 12                Trial
===================================  ====================  ====================
 Detailed placement WNS (ideal        -47.5 ps              -21.4 ps
 clocks, estimates)
 Global route, setup SS / hold FF     -21.1 / +10.0 ps      +20.0 / +10.0 ps
 Detailed route, setup SS / hold FF   -16.8 / +6.8 ps       -0.5 / +4.8 ps
 ECO tries (DRT-1231 in the first)    2                     2
 Sign-off setup / hold FF             -1.2 / +6.8 ps        +10.5 / +5.2 ps
 Sign-off power                       56.7 mW               56.6 mW
===================================  ====================  ====================

Every sign-off check of the trial passed except the slack check, which
failed only because the lane's pending row had nothing left under it.
The row was removed.

1.2 Top ECO rounds and the gaps between partitions
--------------------------------------------------

Both trials rebuilt the top from its floorplan at 4 threads on run 12's
partitions, with their settings uncommitted over commit 83f9a98 (the
gaps became commit f93f97d), and ran sign-off's timing and electrical checks on it
(``signoff run --only timing``). The first trial ran the ECO twice at
15 ps of hold margin (run 13: once at 6 ps). The second trial also
closed the gaps between the partitions to signals on M2 to M4 (floorplan,
section 9.1): in the first trial a net from the north to the south
channel had taken 135 um of M3 straight down gap 0, 243 ps into
``u_counters.hop_step[1]`` with 0.36 ns of slew.

===================================  ===============  ===============  ===============
 Figure (SS setup, FF hold)           Run 13           First trial      Second trial
===================================  ===============  ===============  ===============
 First route / global route setup     -215.8 / +10.2   -215.8 / +19.4   -119.8 / +6.8
 (ps)
 Detailed route setup (ps)            -21.1            -43.5            -3.3
 After ECO round 1, setup (ps)        --               -51.1            -46.0
 After the last round, flow setup     +9.4             -65.1            -23.4
 (ps)
 Sign-off setup (ps, endpoints)       met              -65.1 (4)        -34.3 (47)
 Sign-off hold, every mode (ps)       -6.6             +6.9             +6.0
 Slew pins over 0.32 ns at SS         2                5 (0.362 ns)     0
===================================  ===============  ===============  ===============

Two rounds at 15 ps closed hold, and the gaps removed the long M3 wires
and every slew miss. What the second trial missed was setup on the
tuple input paths (``s_tup_tvalid`` and ``s_tup_tkeep`` into
``u_input_stage``): its first round put six BUFx2 hold buffers on
``tup_present[0]``, which a one-corner sta session of the round's own
database and extraction read at -56.3 ps. The round's setup guard had
allowed them: a new buffer's net has no extracted parasitics in the
round, and at SS a BUFx2 reads three to four times its FF delay. The
ECO now takes ``eco_hold_setup_margin``, the setup slack that a hold
buffer must leave, 30 ps at the top (default 0, as before, in the
partitions).

1.3 Clock levels
----------------

In run 13 the top's tree placed each lane's clock pin within -5.8 to
+7.9 ps of the register mean on placement estimates, while the
extracted means of the lanes' registers at SS were 643.4, 675.5, 705.2
and 680.0 ps (lanes 0 to 3): the routed spine delivers the four lane
pins 62 ps apart. The port registers at both ends of the lanes' spread
are the ones that the own check reads over its 44.4 ps limit. A
correction on the routed database (adding or taking buffers of each
pin's chain against the extracted arrivals) was not written.

2. Run 14
=========

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran from an empty build
folder on commit dc529fb. Both partitions were signed off (their
layouts repeated the lane trial and run 12's dispatch figure for
figure). After 1 h 30 min the top's ECO stopped in its second round on
a crash (signal 11 in the router's pin access, inside the round's setup
repair); a second try on the same database crashed at the same point.
Commit 149dd78 changes only the ECO's make rule, so that such a stop
leaves the first round's routed database, written before the extraction
for the second round, as the ECO's result. The same command, run again
in the same build folder on that commit, rebuilt nothing that was built,
took the first round's database and ran to the end (45 min). The top was
then signed off once more on the same layout with the pending rows of
run 14 (``signoff run`` with its own ``--out``, in a checkout of commit
149dd78): SIGNOFF FAIL only on the record check, which compared its
figures with run 13's record in that checkout (cell area and hold), and
OPEN on slack, electrical, routing, drc and goals, the rows of
signoff/pending. Run 14's record has been in runs/signoff.csv since.
The lane passed ``signoff run --release`` too (29 checks). ``make handoff`` built the
hand-off folder from these databases (runs/14_handoff_manifest.txt).

==================  =======================  =====================================
 Level               Verdict                  Open or failing
==================  =======================  =====================================
 ``hje_dispatch``    SIGNOFF PASS             none
 ``hje_lane``        SIGNOFF PASS             none
 ``hje_top``         FAIL (24 checks pass)    hold, setup (0.06 ps), 1 slew, 1 M6
                                              spacing, M4.W.3 (tool row),
                                              aspect-ratio goal (lock row)
==================  =======================  =====================================

The next table compares the figures by class with runs 12 and 13.

===========================================  ===================  ===================
 Figure                                       Runs 12 and 13       Run 14
===========================================  ===================  ===================
 Lane setup / hold FF (ps)                    -1.2 / +6.8          +10.5 / +5.2
 Dispatch setup / hold FF (ps)                +6.9 / +5.4          +6.9 / +5.4
 Top detailed route setup SS (ps)             -21.1                -25.6
 Top setup, every mode and corner (ps)        met                  -0.06 (1)
 Top hold FF func (ps)                        -6.6 (9)             +3.1
 Top hold SS func (ps)                        +24.8                -75.4 (1)
 Top hold shift and capture (ps)              -6.6 at FF (26)      -21.5 at SS (1),
                                                                   -1.7 at FF (10)
 Top slew pins over 0.32 ns at SS             2 (0.341 ns)         1 (0.374 ns)
 Top routing markers                          0                    1 (M6 spacing)
 Top drc M4.W.3 (tool row)                    436                  436
 Top drop (%) / power (mW)                    1.91 / 277.1         1.91 / 277.1
 Flat timing SS setup / hold (ps)             +9.4 / +19.4         -0.4 / -75.6
 Flat timing FF hold (ps)                     -12.3                -3.0
 Clock levels worst, SS / FF (ps)             -52.2 / +46.0        +38.1 / +36.9
===========================================  ===================  ===================

The lane's last miss and the top's hold at FF on the dispatch's outputs
are closed, and the clock levels check passes (the lanes'
register means at SS lay 29 ps apart on this tree, against 62 ps in
run 13; section 1.3 was not acted on). The
new top miss is the control clock: the tree step placed the divider
register's clock 70 ps after ``clk`` on its first try and read the
control domain 41 ps late after its buffer chain (run 13: 35 and 9 ps
early), and cts_top_balance.tcl only adds buffers where the control
domain is early. At SS the control leaf of
``u_csr.u_sensor_if.sensor_wdata[1]`` then came 97 ps after ``clk``'s
port reference, so the scan input ``scan_in[23]``, which shifts into it,
misses hold by 75.4 ps in ``func`` (21.5 ps in the test modes, where the
mux takes ``clk``). The tuple inputs' hold in the test modes (-1.7 ps)
is the class that the 30 ps setup guard now leaves under the 15 ps
target. The slew pin and the M6 marker next to the sensor halo came from
the ECO's first round.

The own checks: floorplan, SLVT (lane 9.8%, dispatch 12.7%, top 12.7%),
scan shift (24 chains, 6,876 checks), four-state reset and droop, drop
at the sensor (1.15% VDD, 1.23% VSS), the scan false path proof and
clock levels pass; flat timing fails (table above).

3. Not done
===========

* The divider clock's alignment in the tree step, in both directions
  (taking buffers where the control domain is late), or an ECO step
  that trims it on the routed database.
* The cause of the router's crash in the top's second ECO round.
* The top's ECO with one corner a session.
* ``signoff run --release`` on the top, which is not signed off.
