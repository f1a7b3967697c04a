.. ------------------------------------------------------------------
.. verification.rst
.. Testbench, reference model and bench runs
.. ------------------------------------------------------------------

#############################
Hokitika-HJE verification
#############################

The top-level testbench ``hje_tb`` (``tb/hje_tb.sv``) drives ``hje_top``
through its ports alone and checks every match, every register and every
handshake against the specification and the interface document. It was
written from those two documents, without the RTL. Expected results come
from the reference model ``model/hje_model.py``, through input files that
``tests/generate_cases.py`` writes into ``tests/cases/``.

1. Reference model
==================

The model follows the specification, section 1, step by step. It hashes
each key with the listed H3 constants, keeps per lane 256 buckets of 12
slots with counts, links and a free-slot count, executes builds in arrival
order with the chain walk and the forward search, drops a build when the
lane has no free slot, and gives every match of every probe by walking the
whole chain. The table is emptied at the end of every probe side, which is
what the generation step does. The model also counts the six core counters
of the interface document, section 2, the bucket reads of each lane and, for
each beat, the bucket accesses of its longest build (reads, the target write
and any link write). For the AXI4-Lite port it holds the register map of the
interface document, section 2, and gives the response of a read or write of
any 12-bit address and the value that a read returns from an engine idle
since power-up.

``python3 model/hje_model.py`` runs the model's own test: 40 random traffic
mixes are compared with a brute-force join, the chain case of bucket 5, 6
and 7 is built and probed, a build home 20 must search past bucket 21, which
is full and linked to 30, one bucket at a time (11 reads), and a lane filled
past 3,072 entries must drop exactly the excess. The register map must hold
26 words, with the edges 0x008, 0x028 and 0x13C mapped and 0x00C, 0x02C,
0x0FC, 0x140 and 0x50C unmapped. A copy of the model that stops its probes
after one hop fails this test, and so do one whose search follows the link
of a full bucket, one with a 17-word sensor window and one that answers an
unmapped read with OKAY.

2. Test cases
=============

``python3 tests/generate_cases.py`` runs the model test, then writes three
files for each case with fixed seeds, so the output is the same on every
run. Each case is also checked against the brute-force join when it has no
drops. It also writes ``axil_map.hex``, a walk over the edges of the
register map with the model's response and read value for each access. The
formats are given in the next table.

=====================  ======  =======================================================
 File                   Bits    Content of one line
=====================  ======  =======================================================
 ``NAME_beats.hex``     160     idle cycles before the beat [159:152], flags
                                [151:144] (0 ``tuser``, 1 ``tlast``, 2 wait for every
                                result first, 3 hold-off check, 7 end of list),
                                ``tkeep`` [143:128], ``tdata`` [127:0]
 ``NAME_expect.hex``    80      tag [79:72] (01 match, 02 end of probe side with the
                                match count, FF end of list), lane [71:64] (for 02
                                the expected latency of the side's first match in
                                cycles, 0 if untimed), {build row ID, probe row ID}
                                [63:0]
 ``NAME_count.hex``     32      the six core counters in map order, then the number
                                of beats and of probe sides
 ``axil_map.hex``       64      kind [63:56] (00 read, 01 write, FF end of list),
                                response [55:52] (0 OKAY, 2 SLVERR), 1 in [51:48]
                                when the read data is checked, byte address [47:32],
                                read data expected or write data [31:0]
=====================  ======  =======================================================

A beat with the hold-off flag is offered at once, and its idle field holds
instead the bucket accesses of the longest build in the ``tlast`` beat before
it. Row IDs are unique random values within a case, so every match is a
distinct pair. Absent tuples carry random data, and many are marked by
partial ``tkeep`` patterns (for example 0x7F or 0x01 in their half).

The register walk writes 0xFFFFFFFF to and then reads each of 34 addresses:
the last mapped and the first unmapped word of each range, ``SENSOR[15]``
and the word after it, several of these with address bits [1:0] set, and
unmapped words that differ from ``ID``, ``STATUS``, ``DROOP_CYCLES``,
``THRESH`` or ``CTRL`` in one upper address bit. It then reads ``THRESH``,
``CTRL``, ``STATUS`` and ``VOLTAGE``, so that a write that reached a
register through an alias shows. ``VOLTAGE`` comes from the bench's sensor
stimulus, so its data is not checked.

3. Testbench
============

3.1 Stimulus and checks
-----------------------

The bench drives every input shortly after a rising edge of ``clk`` and
samples every output at the falling edge, so no check depends on the order
of events at an edge. The tuple driver offers the beats of a case in order
and holds each until it is taken. The result monitor takes the expected
matches of one probe side at a time and accepts them in any order, as a
multiset. A match that is not expected in the current side, a duplicate,
or a ``tlast`` beat with matches still missing is an error, so a match
reordered across ``tlast`` is caught. Each beat is also checked for whole
slots in ``tkeep``, filled slots contiguous from slot 0, zero in empty
slots, lanes rising from slot 0, no empty beat without ``tlast``, and a
beat that is held while ``m_res_tready`` is low must not change.

A hold-off beat must come more than its stated number of cycles after the
``tlast`` beat before it. The build in that beat makes one bucket access a
cycle on the single bucket port, and the barrier opens only after its last
write (the specification, sections 1.4 and 1.6). A build that skips part of
its search therefore lets the next side in too early.

At the end of each case the six counters are read over AXI4-Lite and
compared with the model. The AXI4-Lite master changes its inputs only just
after a ``clk`` edge that ends a cycle with ``ctl_phase`` high, and samples
the slave in that cycle. ``ctl_phase`` must toggle in every cycle except
while both reset pins are low and for five cycles after the first of them
rises.

3.2 Reset checks
----------------

The reset pins are asserted shortly after a ``clk`` edge. The checks that
the bench makes around each reset are given in the next table.

================================  ====================================================
 Window                            Check
================================  ====================================================
 ``rst_n`` low, from the next      ``s_tup_tready`` and ``m_res_tvalid`` low
 cycle on
 first 4 cycles after ``rst_n``    ``s_tup_tready`` low
 rises
 ``ctl_rst_n`` low, from the       ``awready``, ``wready``, ``arready``, ``bvalid``
 second ``ctl_clk`` edge on        and ``rvalid`` low
 first 2 ``ctl_clk`` edges         no AXI4-Lite handshake, ``bvalid`` and ``rvalid``
 after ``ctl_rst_n`` rises         low
 read or write held from two       taken on exactly the third ``ctl_clk`` edge after
 ``ctl_clk`` edges before          ``ctl_rst_n`` rises
 ``ctl_rst_n`` rises
 a ``tlast`` accepted              no beat accepted in the next 8 cycles, because the
                                   barrier needs the end markers' round trip
================================  ====================================================

A master that is reset drops its valids at once, and the bench does the
same. A master on a reset of its own can instead hold a request through the
slave's reset, which the ``ctl_reset`` run does after every other reset. Matches that leave before a core reset are only checked to belong to
the interrupted case. Traffic after the reset is checked in full against a
fresh model, and the counters must hold only that traffic.

3.3 Test mode
-------------

At the end of the ``axil`` run both pins are taken low, ``test_mode`` is set,
and both pins are released. The control domain then runs on ``clk``, so the
AXI4-Lite master steps on every ``clk`` edge and the reset checks count every
``clk`` edge as a control edge. ``ctl_phase`` is not checked there. A read of
ID, a write and a read of THRESH and a read of VT_ID must finish within 200
cycles. A slave still clocked by ``ctl_clk`` sees only every second request
edge and loses the handshake.

3.4 Figures
-----------

The workload run prints ``FIGURE probe_rate_milli N``, where N is
``floor(1000 * probes / cycles)`` over the cycles from the first to the last
accepted probe beat, inclusive. The latency run prints ``FIGURE
single_hit_latency_cycles N``, the largest over the four lanes of the cycles
from the edge that accepts the probe beat to the first cycle in which the
beat holding its match is valid. The bench prints a note when a figure
misses its target (2000 and 29), and the sign-off goals judge it.

The latency run also times the first match of every probe side to the
cycle, and fails when it comes at any other cycle than the expected
latency in the expect file. A false hit ahead of the match or a late hop
changes nothing but this cycle, so only an exact check shows it. The
expected latencies are built up as the next table gives them.

==========================================  ===============================
 Part                                        Cycles
==========================================  ===============================
 single hit (specification, section 2.3)     20 in lanes 0 and 3, 18 in
                                             lanes 1 and 2
 each earlier request of the same lane in    1, because the dispatch sends
 the side, with the beats back to back       one request a lane a cycle
 each chain hop before the matching bucket   3, because the hop repeats L2
                                             to L4
 each false hit read before the match        1 (specification, section 2.1)
==========================================  ===============================

In the case no probe has a false hit ahead of its own match, so a run in
which one appears fails.

4. Runs
=======

Every run starts with both reset pins low for 20 cycles and a watchdog of
25,000 cycles (40,000 for ``workload``, ``partitions``, ``full_lane`` and
``ctl_reset``). The runs are listed in the next table with the review
finding that each covers.

============================  =============================================================  ================
 Plusargs                      Content and checks                                             Findings
============================  =============================================================  ================
 ``+test=workload``            9,216 builds of distinct uniform keys, 8,192 probes drawn      R5, L1
                               from them, both tuples on every beat, ``m_res_tready``
                               high; every match, the counters, ``probe_rate_milli``
 ``+test=latency``             one single-hit probe per lane into an idle engine, which       latency limit,
                               gives ``single_hit_latency_cycles``, then a probe in each      output loop,
                               lane whose home holds eight entries with fingerprints one      request loop,
                               bit from its own, a probe in lane 0 one hop from home, and     input loop
                               a fifth probe behind four busy contexts (three, one and no
                               false hits) that takes context 4 and hops. The first match
                               of every side must come exactly on time. Then three rate
                               parts follow, each after 300 idle cycles. Result rate:
                               1,024 builds (64 keys a lane, each four times), then the
                               256 keys probed once each, two a beat, ``m_res_tready``
                               high, with ``tlast`` within 287 cycles of the first probe
                               beat and no idle cycle between the first and last full
                               beat. Lane rate: 600 single-hit probes into one lane, for
                               each lane in turn, with ``tlast`` within 630 cycles and no
                               idle cycle between the first and last match beat. Input
                               rate: 4,000 probes of random keys on an empty table, two a
                               beat, with no cycle of ``s_tup_tvalid`` high and
                               ``s_tup_tready`` low.
 ``+test=partitions``          ordinary partitions, sides of one tuple in either half,        R1, R7
                               empty build and probe sides, no matches, matches in lane 2
                               only, equal build keys, two build sides in a row, probe
                               sides in a row, partial ``tkeep``, then short partitions to
                               276 probe sides, each probing the keys built 256 probe
                               sides before, which must not match after the wrap
 ``+test=hazards``             back-to-back builds into one bucket and one key word, an       R6, L2, S1, S2
                               overflow into 81 followed by a build with home 81, bucket 5
                               full, 6 at 11 and 7 at 3 with builds X and Y home 5 back to
                               back (chain 5, 6, 7), a build at the end of a side that
                               searches 40 full buckets, probed by the next side at once;
                               in every lane a build home 100 that searches past 101,
                               full and linked to 142, with the hold-off check (45
                               accesses), and 24 probes of a key held 12 times in bucket
                               200 and twice in 207, which keep all 16 contexts busy and
                               then hop six buckets together
 ``+test=full_lane``           3,112 builds into lane 0, spread unevenly so that chains       L3
                               form, among builds of other lanes; ``DROPS`` is 40 and the
                               next partition builds into lane 0 again
 ``+test=backpressure``        duplicate keys (about 3 matches a probe), random ready at      R7, R8
                               50%, low stretches of up to 320 cycles, ready low for 60
                               cycles after every probe side's last beat, input gaps
 ``+test=core_reset``          ``rst_n`` for 16 cycles at 5 offsets into traffic, beat        R4, S4
                               offered in the first cycle after, AXI4-Lite traffic on
                               ``ctl_phase`` throughout (a transfer must complete during
                               each reset), counters after each
 ``+test=ctl_reset``           ``ctl_rst_n`` for 16 cycles at each of 8 ``clk`` cycles of     R2, R4
                               a write and of a read, access at the first ``ctl_clk``
                               edge after, or a read or write held through the reset and
                               taken on the third edge, THRESH kept, core traffic checked
                               throughout
 ``+test=both_resets``         a power-up with both pins released together (from a           R2, R3, sensor
                               random register state in ``make bench``, see below),           reset
                               the first ``ctl_clk`` edge on the
                               fourth ``clk`` edge, and ``THRESH`` 0x0258 and ``CTRL`` 0
                               read before any write; then 36 warm power-ups with both
                               pins pulled low during a ``THRESH`` write, a ``THRESH``
                               read or a ``CTRL`` read at 12 ``clk`` offsets and released
                               together, core first and control first in turn, each read
                               back after; then both pins for 16 cycles from traffic,
                               released core first, control first (6 cycles apart) and
                               together, with traffic, AXI4-Lite and counters after each
 ``+test=axil``                ID, STATUS, every sensor register, unmapped addresses,         L6
                               address bits [1:0], ``wstrb`` on STAT_CLEAR and SENSOR,
                               writes to read-only registers, a read and a write on one
                               edge, droop through the package (100 cycles) and through
                               CTRL bit 0, ``DROOP_CYCLES``, no match for 450 cycles of a
                               600-cycle alarm during a probe side, then every match;
                               AXI4-Lite in test mode
 ``+test=workload +seed=2``    the workload with a second key set                             R5
 ``+test=random``              30 random sides with partial ``tkeep``, duplicate keys,        R7, R8
                               input gaps, random ready and droop pulses of 1 to 40
                               cycles, whose sum ``DROOP_CYCLES`` must equal
============================  =============================================================  ================

The bounds of the rate parts follow from the specification. A lane makes
one key read a cycle (section 2.1), so 256 reads in each lane end 255
cycles after the first, and the match of the last one leaves within the
latency limit of 29 cycles, with two cycles for the end marker: 287. In
the lane part 600 probes end 599 cycles after the first, which gives 630.
The parts can also be run alone for debugging, as ``+test=result_rate``,
``+test=lane_rate``, ``+test=input_rate`` and ``+test=sensor_power_up``,
which takes the release order of its cold power-up from ``+seed``. These
are not among the twelve runs.

Every run also watches the sensor pins, and the sensor model
``tb/vt_sensor_model.sv`` makes the watch, because it sees its own pins
and the bench does not look inside the design. On each rising edge of its
clock, ``sel`` must be a known 0 while ``ctl_rst_n`` is low and on the two
edges after it rises, and otherwise high only for a ``SENSOR`` request
that the slave has taken and not yet served. Through the package
``hje_sensor_stim`` the bench gives the model the level of ``ctl_rst_n``,
a count of its falls and a count of the ``SENSOR`` requests taken at the
AXI4-Lite port. The window restarts on a fall, because the clock stops
while both pins are low. The model records each access that breaks the
rule, an unknown ``sel`` included, with a count and a description in the
package, and the bench fails on every one. ``make bench`` gives the
``both_resets`` run a random start state under Verilator
(``+verilator+rand+reset+2 +verilator+seed+1``). The sign-off bench runs
it from the simulator's own start, because its gate simulation sets the
random and all-ones starts itself and a seed in the run would override
them. Verilator can make a clock edge from the
initial values before the pins fall, and the sensor model may take an
access on it. Such edges are only counted, and after one with an access
the read-back of the cold power-up is skipped with a note.

5. Build
========

The bench is built as the sign-off builds it, from the project's root::

    verilator --binary --timing -Wno-fatal --top-module hje_tb \
        tb/hje_sensor_stim.sv tb/vt_sensor_model.sv rtl/*.sv tb/hje_tb.sv ...

with ``rtl/vt_sensor.sv`` left out, the kit's cell models and SRAM model
(with writes that replace the word) and ``views/fakeregfile_64x64.sv``.
The package ``hje_sensor_stim`` must come before the sensor model and the
bench. Each run reads its case files from ``tests/cases/`` and fails when
they are missing.

6. Limits of the bench
======================

The bench sees the ports only, and the sensor model its own pins. The
bench cannot measure the droop delay to each lane's ``throttle`` register,
so that figure comes from a simulation of the project's own. It checks
that no match leaves during a long alarm, but not that bucket reads stop
within 6 cycles. The order of matches within a side
and the lane of each is checked only as far as the interface document
fixes it. Reads of ``STAT_CLEAR`` are not checked because the map gives no
value for them. The bit fields of STATUS above bit 1 and of SENSOR above
bit 15 are expected to read zero.

7. Mutation check
=================

The sign-off mutation check draws mutants from the RTL and repeats the runs
for each. The draw depends on the RTL of the level that is signed off. A
mutant of the lane's draw is placed in the lane module, so all four lanes
carry it, and the top's draw reaches into both partitions. The next table
gives the result with the latency run's exact timing. The lane's and the
dispatch's rows come from their sign-off runs in run 26 (commit 6ab1be1,
the same figures as runs 23 and 25), and the top's rows from the top's
sign-off run in run 26 (signoff 1.6d), the same as in run 25.

======================  =======  ========  ==========  ============
 Draw                    Drawn    Caught    Required    Proved
                                                        equivalent
======================  =======  ========  ==========  ============
 top, all modules        30       28        26          1
 top, control logic      20       20        14          0
 lane, all modules       30       29        26          1
 lane, control logic     20       18        14          0
 dispatch, all modules   30       28        26          0
 dispatch, control       20       20        14          0
 logic
======================  =======  ========  ==========  ============

Before the exact timing, run 22 of the same RTL left ten survivors: 28
and 20 in the top's draws, 29 and 17 in the lane's, and 26 and 20 in the
dispatch's. The first dispatch draw after the register files' clock gates
caught 25 of 30. Its survivor 28, which resets the barrier's side-start
flag low, changes only a probe side that comes first after reset, so the
``partitions`` case opens with one and catches it. The next table lists
each of the ten (T for the top's draw, D for the dispatch's, L for the
lane's) with the run that now catches it or the reason that no port of
``hje_top`` can show it.

========  ====================================  =============================================
 Mutant    Change                                Case or reason
========  ====================================  =============================================
 T14       bit 3 of ``res_build_row`` of lane    Survives. The result register is loaded for
           2 set while the register holds        each match, so the change shows only in the
                                                 cycles after it, while ``res_valid`` is low
                                                 or with an end marker. The dispatch's result
                                                 register takes the bus in every cycle, but
                                                 its FIFO writes only a valid match, so the
                                                 value never reaches the FIFO, a port or a
                                                 counter.
 T22       enable of the read gate of lane 3's   Survives. The register file reads only while
           queue bank 1 stuck at 1               its read enable is high, the same signal
                                                 that enables the gate, so a clock edge in
                                                 every cycle changes no read data. Only the
                                                 power differs, and no port shows it.
 D7        bit 17 of lane 3's request hash       Caught by ``latency`` (side 7: 21 cycles
           stuck at 0                            for 20). Bit 17 is bit 7 of the fingerprint,
                                                 which builds and probes take alike, so two
                                                 fingerprints that differ only there give a
                                                 false hit, and each costs the probe a cycle.
 D8        clock of the read gate of lane 1's    Survives. The register file then reads at
           queue bank 1 inverted                 the falling edge, from the address and
                                                 enable that the rising edge before set, and
                                                 before the write of the next rising edge,
                                                 so it reads the same data half a cycle
                                                 early. The read register takes that data at
                                                 the next rising edge, as without the change.
                                                 It takes the bank's output at the read's own
                                                 edge only after a cycle without a read, and
                                                 that word is either invalid or an end
                                                 marker, whose key, bucket and fingerprint
                                                 the lane does not use. Only timing shows the
                                                 change, and the bench and gate simulation
                                                 have no delays.
 D20       bit 21 of lane 2's request key        Survives. Stored and probing keys pass the
           stuck at 1                            same register, so only keys that differ in
                                                 bit 21 alone could be taken for each other.
                                                 The hash is linear, so such keys differ in
                                                 hash by the hash of bit 21 alone, 0x2D5B1,
                                                 whose lane bits are 01. One key goes to lane
                                                 2 and the other to lane 3, and the lane
                                                 returns row IDs, never keys.
 D22       bit 2 of lane 0's fingerprint         Caught by ``latency`` (side 4: 21 cycles
           stuck at 0                            for 20), as D7.
 L30       ``count == 4`` stuck at 0 in the      Survives. A build into slot 4 then writes
           build engine's ``read_other_half``    zero into the other half of key word 2
                                                 (slot 5) instead of its old content. Slots
                                                 fill from 0 within a generation, a probe
                                                 reads only slots below the count, and the
                                                 build into slot 5 writes its own entry there
                                                 with slot 4 taken from its read, so the lost
                                                 half is never read.
 L94       bit 11 of ``free_slots - 1``          Survives. After an odd number n of entries
           inverted                              written since the count was last set to
                                                 3,072, ``free_slots`` holds 3,072 - n with
                                                 bit 11 inverted, and after an even number
                                                 the exact value, because decrementing an
                                                 odd value borrows nothing above bit 0. The
                                                 count is used only for its zero test, and
                                                 an odd value with bit 11 inverted is never
                                                 zero, so every drop stays as it was.
 L102      ``waiting`` of context 2 inverted     Survives. ``waiting`` is read only in the
           after a hop                           hop request, together with ``link``. A hop
                                                 clears ``link``, and only the update of the
                                                 hop's own bucket read sets it again, which
                                                 also clears ``waiting``, so the value
                                                 between a hop and its update is never read.
 L106      ``waiting`` of context 4 inverted     Caught by ``latency`` (side 9: 28 cycles
           at its register output                for 27). The inverted value also feeds the
                                                 hold path, so ``waiting`` toggles while the
                                                 context holds, and the hop that follows an
                                                 update comes one cycle late.
========  ====================================  =============================================

The check's proof decides none of T14, T22, D8, D20, L30, L94 and L102
in its time, so they stay survivors, and the arguments above stand in for
a proof. Each of D7, D22 and L106 was also run alone through all twelve
runs of the bench that the check built, with its number as the
``signoff_mutant`` plusarg, and fails in ``latency`` alone.

8. Own RTL checks
=================

Three checks need what the sign-off bench may not do: a four-state
simulator, or a look inside the design. They share one small bench,
``tests/sim/hje_checks_tb.sv``, which Icarus builds with the kit's cell
models, the project's write-through model of the 256x128 SRAM and the
sensor model, and ``make rtl_checks`` runs them (``sensor`` twice, with
``+release=both`` and ``+release=control``). In every check the sensor's
``sel`` must be a known 0 on every rising edge of the sensor's clock,
since the bench makes no AXI4-Lite request. That bench watches the pins
itself and leaves the sensor model's watch off. The next table lists them.

================  ===========================================================  ========================
 Check             What it does                                                 Seen to fail
================  ===========================================================  ========================
 ``four_state``    Powers up with both resets, then applies the core reset      credits of the input
                   alone, the control reset alone and both together; from 24    stage left unreset
                   cycles after the first release, every control output
                   (``ctl_phase``, ``s_tup_tready``, ``m_res_tvalid``, the
                   AXI4-Lite readies and valids, ``scan_out``) must be known
                   on every falling ``clk`` edge.
 ``droop``         Raises the sensor's alarm at nine points across the cycle    two extra registers in
                   and counts the ``clk`` edges until each lane's throttle      the droop path (7
                   register is set; the worst must be at most 6.                cycles)
 ``sensor``        Powers up from X with both pins low for 16 cycles,           the sensor select
                   releases both together or the control pin first, and         register without the
                   requires no ``ctl_clk`` edge while both are low and the      gate (X on the first
                   first one on the fourth ``clk`` edge after the first pin     edge); a divider
                   rises; then 100 cycles of the ``sel`` watch.                 without its start cycle
================  ===========================================================  ========================

A third own check, ``scripts/scan_shift.py LEVEL DATABASE``, writes the
netlist of a partition's database, shifts a pseudo-random sequence through
its four chains in Icarus with ``scan_en`` high, and fails unless each
``scan_out`` repeats its ``scan_in`` exactly the stitched length later,
inverted once for each stage (the SDFH cells have only QN). It passes on
the placed lane (chains of 800 and 801 flops) and dispatch (680 and 681),
and fails with 200 errors on a copy of the lane with one ``SI`` pin cut. It
checks the length and continuity of each chain, not the order of its flops.

The droop response is 5 cycles at lanes 0 and 3 and 4 cycles at lanes 1
and 2. The checks run on RTL only; they have not been run on the netlists.

For the top, ``scripts/scan_shift.py hje_top TOP LANE DISPATCH`` traces all
24 chains through the flat netlists of the three levels, the partition
chains' pipeline registers at the top included, and fails on a chain that
ends, forks, leaves on the wrong port or meets a flop twice before it
simulates the shift. A copy of the lane with the ``SI`` pins of two flops on
different chains swapped fails it (``make bad_scan_shift``).

The func and capture constraints of the top declare the paths through
``u_lane*/scan_in[*]`` false, and the func constraints also those through
``u_lane*/scan_out[*]``. ``scripts/scan_false_path.py`` gives the proof
of both on the flat netlists of the final databases. In each partition,
every load reached from a ``scan_in`` bit through buffers, inverters and
lockup latches must be a flop pin that the flop's Liberty function
ignores while another of its pins holds a value, and that pin must be
driven from the ``scan_en`` port through buffers and inverters so that it
holds the value whenever ``scan_en`` is low (for the SDFH cells, ``SI``
with ``SE`` at 0). At the top, every partition copy must take ``scan_en``
from the top's port without inversion, and each ``scan_in`` pin from a
register through buffers and inverters that reach nothing else.

For the scan outputs, the script follows every ``scan_out`` pin of every
partition copy forward through buffers, inverters and lockup latches.
Each load must be a partition ``scan_in`` pin, a flop pin that a low
``scan_en`` holds off as above, or a data pin of a flop, whose outputs
are then followed in the same way. Any other pin, or an output port
other than ``scan_out``, fails the check, and so does a ``scan_out`` pin
that reaches no ``scan_out`` port. A pass shows that in func the data a
partition drives on ``scan_out`` is seen only at the top's ``scan_out``
ports, which carry no data in that mode. The dispatch's pins are traced
as well, although their paths stay timed. On the flat netlists of run 10
each of the 20 partition ``scan_out`` pins reaches one stage register
and then its own ``scan_out`` port.

The check fails on a lane whose ``scan_in`` enters a ``D`` pin, on one
whose ``SE`` pins take ``scan_en`` inverted or a data input, and on a top
whose scan-out stage registers also drive a functional port, directly or
through a further register. It also fails on a missing file or a
statement that it cannot read.

The checks across the levels are listed in the next table. Each reads the
final databases, or the reports they leave, and fails when a file, report
section or figure is missing.

=====================  ==========================================================  ===========================
 Make target            Checks                                                      Bad input that fails it
=====================  ==========================================================  ===========================
 ``flat_timing_SS``,    setup and hold of the top and every partition copy in one   ``make bad_flat_timing``
 ``flat_timing_FF``,    sta session a corner and mode (func, shift and capture,     (327 ps uncertainty, and
 the same per test      as ``flat_timing_shift_SS`` and so on) on one SPEF of all   an SDC with no clock);
 mode                   levels whose port nets join both levels' pieces             ``make flat_spef_test``
                        (``scripts/flat_spef.py``). Negative slack, no              (a resistor without a
                        constrained path, or a driver with a load and no            value, a partition pin
                        parasitics fails                                            with no port net)
 ``clock_levels_SS``,   clock arrival of every register and macro by level, and     ``make bad_clock_levels``
 ``clock_levels_FF``    every port-path register within 44.4 ps of their mean       (no clock)
 ``ir_sensor``          drop at the sensor's pins from the bump-fed analysis        ``make bad_ir_sensor``
                        at most 2% a rail, and each partition's pins with its own   (2.143% on VSS)
                        drop added at most 3%
 ``scan_false_path``    partition scan inputs reach only scan data pins held off    ``make bad_scan_false_path_d_pin``,
                        by ``scan_en``, which reaches every copy uninverted, and    ``make bad_scan_false_path_enable``,
                        partition scan outputs reach only registers that feed       ``make bad_scan_false_path_stage``
                        the ``scan_out`` ports
 ``drc_pin_pads``       every ``rule/M4.W.3`` marker of the top's drc on dispatch   ``make bad_drc_pin_pads``
                        M4 that one M4 pin of a register file holds whole, the      (one marker moved onto a
                        pins placed from the kit's LEF through the dispatch's and   dispatch M4 wire)
                        the top's DEF. A count other than the run's item, or a
                        marker on no M4, fails
 ``slvt_LEVEL``         SLVT share of the cells at most 28%                         --
=====================  ==========================================================  ===========================

The top's drc reads the register files inside the dispatch GDS as empty
cells, so their pins are missing there and each M4 pad over a pin is
taken as a wire of its own. ``scripts/drc_pin_pads.py`` judges those
markers against the pins instead. The markers come from
``violations.txt``, and their count must match the ``rule/M4.W.3`` item
of the same run. The M4 layer is read from the kit's layer map and the
pins from the kit's LEF. A marker passes only if the merged dispatch M4
under it lies inside one pin rectangle. On run 22's files all 436
markers pass, on 224 pads and 101 of the 2,940 placed pin rectangles.
Only the markers of the windows that the deck ran on are judged, and M4
from the top's own GDS is not read.


9. SLVERR checks
================

The SLVERR response to unmapped addresses (specification, section 1.9)
is checked by the bench. Every AXI4-Lite access of the bench states its
expected response, OKAY unless the access says otherwise. The checks
that the response adds are given in the next table.

=================  ==================================================================
 Run                Checks added
=================  ==================================================================
 ``axil``           first access after power-up an unmapped write and read on one
                    edge; the walk of ``axil_map.hex`` one access at a time with the
                    response edge of every read, then back to back on the write
                    channel, on the read channel and on both at once; each of an
                    unmapped write, an unmapped read, a write of ``THRESH``, a read
                    of ``SENSOR[15]`` and a ``STAT_CLEAR`` write against the other
                    on the same edge and one and two edges apart
 ``ctl_reset``      32 offsets instead of 16: the reset also cuts an unmapped write
                    and an unmapped read at each of 8 ``clk`` cycles; after the
                    reset, a mapped read first, an unmapped read or write first, or
                    an unmapped read or write held through the reset and taken on
                    the third edge; ``THRESH`` unchanged by unmapped writes
 ``core_reset``,    background traffic starts with an unmapped read and write after
 ``both_resets``    each reset and every fourth round; each reset must be followed
                    by at least one SLVERR answer
 ``four_state``     ``s_axil_bresp`` and ``s_axil_rresp`` among the control outputs
                    that must be known
=================  ==================================================================

These checks were first written as a patch to the bench of release 1.1,
and at commit d40c325 they fail on release 1.1's RTL in ``axil``,
``ctl_reset``, ``core_reset`` and ``both_resets`` (``make bad_eco_bench``
there), where every error is an OKAY where SLVERR is expected. Five
changed copies of the RTL with the response were each run through
``axil``, ``ctl_reset`` and ``core_reset``, and ``axil`` fails on every
one: a sensor decode that ignores address bits [9:8], a sensor window of
17 words, ``bresp`` taken from the read decode, ``STAT_CLEAR`` left out of
the map and ``DROOP_CYCLES`` left out of the map. The four-state check
fails on a copy whose ``rresp`` is not gated by ``rvalid``, because the
read address register has no reset.
