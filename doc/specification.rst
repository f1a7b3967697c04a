.. ------------------------------------------------------------------
.. specification.rst
.. Hokitika-HJE specification, floorplan and clocking
.. ------------------------------------------------------------------

#############################
Hokitika-HJE specification
#############################

Hokitika-HJE is the hash-join probe engine of one tile of an analytics
processor. It takes radix-partitioned tuples on a 128-bit AXI4-Stream,
builds a hash table from the build side of each partition, probes it with
the probe side, and returns every match on a 256-bit AXI4-Stream. It is
built in ASAP7 for a 1.125 GHz core clock as four hardened lane partitions
(``hje_lane``) and one dispatch partition (``hje_dispatch``) inside the top
level ``hje_top``, which also holds the control logic and the voltage and
temperature sensor ``vt_sensor``. The ports and registers are listed in the
interface document, the tile's obligations in the integration notes.

1. Function
===========

1.1 Tuples, sides and partitions
--------------------------------

A tuple is a 32-bit key and a 32-bit row ID. A beat carries up to two
tuples, tuple 0 first. A side is the sequence of beats up to and including
the beat with ``tlast``. The first beat of a side gives its kind through
``tuser`` (0 build, 1 probe), and ``tuser`` of later beats in the side is
ignored. A partition is normally a build side followed by a probe side, but
any sequence is legal:

* A build side adds its tuples to the current table.
* A probe side looks up each of its tuples in the current table and returns
  every match. At its end the table is emptied.
* A side may hold a single tuple, or none (one beat with ``tlast`` and no
  tuple present).

Tuple i of a beat is present when all eight ``tkeep`` bits of its half are
set. Any other ``tkeep`` pattern in a half means that the tuple is absent.

A match is a pair (probe row ID, build row ID) for a probe tuple and a table
entry of equal key. Keys need not be distinct: a probe whose key equals that
of n entries gives n matches, and equal probe keys give their matches
independently. The matches of one probe side leave in no fixed order, and all
of them leave before the beat that carries that side's ``tlast``.

1.2 Hash
--------

Each key is hashed by an H3 hash into 18 bits. Bit i of the hash is the
parity of the key ANDed with constant Q[i]. The bits give the lane, the home
bucket and the fingerprint:

* lane = hash[1:0]
* bucket = hash[9:2]
* fingerprint = hash[17:10]

The constants are listed in the next table.

=====  ==========  =====  ==========  =====  ==========
 i      Q[i]        i      Q[i]        i      Q[i]
=====  ==========  =====  ==========  =====  ==========
 0      446F8CD1    6      494CA2EA    12     10A371EE
 1      2E4895B8    7      B96FAA5C    13     D004E2F3
 2      1CD5C401    8      6661E16F    14     6AF85696
 3      C6042F9F    9      CC9101DC    15     09653848
 4      C9663A09    10     CCBE8AAB    16     17CE8866
 5      9D381001    11     A5D96A3D    17     45604E7C
=====  ==========  =====  ==========  =====  ==========

1.3 Table
---------

Each lane holds the entries whose keys hash to it, in 256 buckets of 12
slots (3,072 slots a lane, 12,288 in all). A bucket is one word of the
lane's bucket SRAM. Slot s of bucket b is held in key SRAM s/2 at address b,
in half s%2. The bucket word has the format given in the next table.

===========  ========  ===========================================
 Bits         Field     Meaning
===========  ========  ===========================================
 [95:0]       fp        fingerprint of slot s in bits [8s+7:8s]
 [99:96]      count     slots in use, 0 to 12, filled from slot 0
 [107:100]    next      bucket that this bucket links to
 [108]        linked    ``next`` is valid
 [116:109]    gen       generation in which the word was written
 [127:117]    --        zero
===========  ========  ===========================================

A key word holds two entries, half 0 in bits [63:0] and half 1 in bits
[127:64]. Each half is {row ID, key}, with the key in the low 32 bits.

Each lane keeps a current generation (8 bits). A bucket word whose ``gen``
differs from it reads as empty: count 0 and not linked. At the end of every
probe side each lane increments its generation, which empties its table
without a write. When the generation wraps from 255 to 0, and after every
core reset, the lane writes all 256 bucket words as empty words of the
current generation (the clear, 256 cycles) before it serves any request,
because older words could otherwise read as current. The core reset sets
the generation to 0, so the first wrap clear follows the 256th probe side
after the reset.

Each lane also counts its free slots, which is 3,072 after a clear or a
generation step and falls by one for each entry written.

1.4 Build
---------

Builds in one lane are executed strictly one at a time, in the order in
which the lane received them. A build goes through these steps:

1. If the lane has no free slot, the build is dropped and counted in
   ``DROPS``, with no SRAM access.
2. The build reads its home bucket. While the bucket read is full (count 12)
   and linked, the build reads the bucket that it links to. The first bucket
   read that is not full is the target.
3. If the last bucket read is full and not linked, the build reads buckets
   b+1, b+2 and so on (modulo 256) from that bucket b until one is not full.
   That bucket is the target, and the full bucket b is linked to it.
4. The build writes the target's bucket word with its fingerprint in slot
   ``count`` and the count incremented, and writes the key word of that slot
   with its {row ID, key} in the slot's half and the other half unchanged.
   A link is written in the next cycle, into the bucket word of the bucket
   that it links from, because the bucket SRAM has a single port.

Every bucket read also reads the six key words at that address, so the
target's other half is taken from the read. Because builds do not overlap,
no build reads a word that an earlier build has still to write, and two
builds cannot link the same full bucket. A chain therefore only grows at its
end: a link always points from a full bucket to a bucket without a link, so
no chain is circular. Entries of a bucket's home can lie in any bucket of
its chain, and a chain can run through other buckets' homes.

A build that needs no chain walk takes three cycles of its lane, two of them
on the bucket port (one read, one write). Each further bucket read, and the
link write, adds one cycle. The build side therefore runs at up to 4/3 tuples a cycle over the
engine and stalls the input when the queues fill.

1.5 Probe
---------

A probe reads its home bucket and compares its fingerprint with the
fingerprints of all slots below the count, which gives a hit mask of up to
12 bits. For every hit, lowest slot first, it reads the key word of that
slot and compares the key. Each equal key gives a match. When the mask is
done the probe follows the link, if any, and repeats. It ends at a bucket
that is not linked. A probe therefore visits every entry of its chain and
returns all matches of its key, whatever the number.

1.6 End of side and barrier
---------------------------

The dispatch keeps a barrier at every side boundary. After the beat with
``tlast`` it sends an end marker to every lane behind that lane's last
request of the side. A lane answers an end marker with an end marker on its
result bus once every request before it is complete: every SRAM write of its
builds done, every match of its probes sent. On an end-of-probe marker the
lane then increments its generation. The dispatch accepts the first beat of
the next side only when all four lanes have answered. For a probe side it
also waits until the beat with that side's ``tlast`` has left the
dispatch's output register. End markers are not counted as matches and use
no result credit.

The barrier also closes the tuple input. The dispatch returns the input
credit of the beat with ``tlast`` only when the barrier opens, and the top's
input stage holds ``s_tup_tready`` low after a ``tlast`` until it has every
credit back. The first beat of a side is therefore accepted only once the
previous side is complete, and a probe side's beats are never held off by the
build side before it.

1.7 Result packing
------------------

The dispatch packs up to four matches into each output beat, in slots 0 to
3, filled from slot 0 up, and marks the filled slots in ``tkeep`` (eight bits
a slot). Empty slots carry zero. Each slot holds {build row ID, probe row ID}
with the probe row ID in the low 32 bits. Each beat takes at most one match
from each lane, from the head of the lane's result FIFO, and the lanes fill
the slots in order, lane 0 first. Once all four lanes have answered the
end-of-probe marker, ``tlast`` is set on the beat that carries the side's
last matches, or on a beat with ``tkeep`` all low if none is left. A beat
without ``tlast`` carries at least one match, so a beat with ``tkeep`` all
low always carries ``tlast``. Build sides produce no output beat.

1.8 Droop throttle
------------------

The sensor's droop alarm is asynchronous. While it is asserted, no lane
starts a bucket SRAM access (probe reads, chain hops, build reads and clear
writes). A build whose bucket read has been issued finishes its write, and
key reads go on. From a rising edge of the alarm at the sensor pin to the
first cycle in which the farthest lane's ``throttle`` register is high takes
at most 5 cycles of ``clk`` (limit 6).

1.9 Control port
----------------

The AXI4-Lite slave decodes every bit of a request's 12-bit address above
bits [1:0]. A request to an address of the register map is answered with
OKAY. A request to an unmapped address changes nothing and is answered with
SLVERR, and a read of one returns zero, so that software sees a wrong
register address as a bus error. Both responses are raised on the same
``ctl_clk`` edge. The register map, its unmapped words and the response
edges are given in the interface document, sections 1.4 and 2.

2. Pipelines
============

2.1 Lane
--------

The lane pipeline is listed in the next table, for a probe with one hit
and no contention. Cycle 0 is the cycle in which ``req_valid`` is high at
the lane's port.

=======  ==================================================================
 Stage    Work in the cycle
=======  ==================================================================
 L1       request register loaded from the port (end of cycle 0)
 L2       context allocated, bucket address sampled by the bucket SRAM
 L3       bucket SRAM access, bucket word register loaded
 L4       fingerprint compare, hit mask, priority encode, key SRAM address
          and enable sampled
 L5       key SRAM access, half select, entry register loaded
 L6       32-bit key compare, result register loaded, which
          drives ``res_valid`` in cycle 6
=======  ==================================================================

Requests wait in an 8-entry buffer between L1 and L2, which is passed
through when empty. A probe holds one of ``CONTEXTS`` contexts from L2 until
its last key read and its last hop are done. A build holds the build engine,
and a build or an end marker at the head of the buffer waits until no probe
context is busy. The compare and encode of L4 and the hit-enumeration loop
(mask register, priority encode, lowest hit cleared, mask register) take one
cycle each.

The bucket port grants one access a cycle, in this order:

1. the pending write of the build engine;
2. the clear;
3. the next bucket read of the build engine (chain walk or search);
4. a chain hop of a probe context, lowest context first;
5. the request at the head of the buffer, if a context is free (probe) or
   the build engine is idle and no context is busy (build).

The key port grants one read a cycle, in this order:

1. the key reads of a build (all six key SRAMs, with its bucket read);
2. an enumerating context, by round robin from the context after the last
   one granted;
3. the probe in L4.

A probe in L4 that is not granted, or that has more than one hit, keeps its
remaining hits in its context and enumerates them. A key read for a probe
is issued only with a result credit in hand, and the credit is given back
at once when the key differs. Chain hops take the bucket port and hits the
key port, and the two ports work in parallel. Each extra hit or chain hop
therefore costs its lane at most one cycle, and the busier of the two ports
sets the lane's rate, so a probe with three hits and one hop costs its lane
three cycles, not four.

2.2 Dispatch
------------

The dispatch captures each beat into a 6-entry input buffer, hashes both
tuples in the next cycle and writes each present tuple into one of its
lane's two queue SRAMs (64 words each). A beat leaves the buffer only when
every lane's queue has room for two tuples, which keeps the hash out of the
pop decision. Queue words are {row ID, key}, and the bucket and fingerprint
are hashed again from the key between the queue's read register and the
request register. The two SRAMs of a lane are written
and read alternately, so two tuples of one beat for one lane are written in
the same cycle and the lane's order is kept, tuple 0 first. Each cycle one
request a lane is read, registered and sent, when the lane has a credit.
Results are registered, written into the lane's 64-word result FIFO, read,
registered and packed.

2.3 Latency
-----------

The latency of a single-hit probe into an idle engine is counted from the
cycle in which its beat is accepted at ``s_tup_`` to the first cycle in
which the beat that holds its match is valid at ``m_res_``. The budget is
given in the next table.

==========================================================  =======  =====
 Section                                                     Inner    End
==========================================================  =======  =====
 Top input register                                          1        1
 Dispatch input buffer, hash and queue write, queue read,    5        5
 read register, request register
 Bus station out                                             0        1
 Lane L1 to L6                                               6        6
 Bus station back                                            0        1
 Dispatch result register, FIFO write, FIFO read, read       5        5
 register, packer register
 Top output register                                         1        1
 Total                                                       18       20
==========================================================  =======  =====

The limit is 29 cycles.

2.4 Throughput
--------------

Each lane serves up to one bucket access and one key read a cycle. At 75%
load with uniform keys a probe typically needs one bucket read, 0.30 to 0.41
chain hops (chains merge and overflow cascades into the next buckets) and
one key read, plus 0.035 false hits, so two probes a cycle load each lane's
bucket port to about 65 to 70% and its key port to about 52%. The bucket
port is the busier, so a lane alone serves 1/(1 + hops) probes a cycle,
0.71 to 0.79 at those figures. The figures are typical values, not bounds.
From one random table to the next the hops range from about 0.2 to 0.6 a
probe, and a lane then serves about 0.63 to 0.83 probes a cycle, still
above the 0.5 needed. The queues therefore stay short and the input is never
held off during a probe side. The sustained rate is two probes a cycle.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed in the next table.

=============  =============  ==================================================
 Clock          Period         Source
=============  =============  ==================================================
 ``clk``        888.888 ps     port ``clk``, west edge
 ``ctl_clk``    1777.776 ps    ``clk`` divided by two in ``hje_clock_divider``,
                               defined on the buffer after the divider register
=============  =============  ==================================================

The partitions see ``clk`` only. ``ctl_clk`` clocks the AXI4-Lite slave,
the CSR block and the sensor interface. The output ``ctl_phase`` is
registered on ``clk`` and is high in each ``clk`` cycle that ends with a
rising edge of ``ctl_clk``, so that the tile's bus master can run in step.
``ctl_phase`` and the divider are reset only by the divider hold, so they
run on through a core reset.

Every ``clk`` register that the control domain reads changes only on the
``clk`` edge on which ``ctl_clk`` falls. A value from the control domain is
registered again on ``clk`` at the top before use.

The port budgets of section 7 of the floorplan assume that the registers on
both sides of a partition port see the same mean arrival of ``clk``. The
top's clock tree therefore takes each partition's insertion delay from its
timing view. At every corner, every register on a port path, at either
level, must see ``clk`` within 44.4 ps (5% of the period) of the mean
arrival over all such registers of the chip. A register's arrival is the
midpoint of its early and late arrival, and a partition's registers count
as its clock pin's arrival plus the midpoint of the minimum and maximum
rising clock-tree-path arcs of its view.

3.2 Resets
----------

There are two reset pins, each asserted asynchronously and released through
a synchronizer of its own domain. Flip-flops use synchronous resets from the
synchronizers. The next table lists what each reset does.

===============  ==============================================================
 Pin              Effect
===============  ==============================================================
 ``rst_n``        Resets the core domain: top input and output stages, bus
                  stations, droop path, counters, dispatch and lanes. The
                  table is cleared after release. ``s_tup_tready`` and
                  ``m_res_tvalid`` are low from the cycle after the pin falls.
                  Beats and matches in flight are lost.
 ``ctl_rst_n``    Resets the control domain: AXI4-Lite slave, CSR block and
                  sensor interface. ``s_axil_awready``, ``wready``,
                  ``arready``, ``bvalid`` and ``rvalid`` are low from the
                  ``ctl_clk`` edge after the pin falls. A transfer in flight
                  gets no response, and the effect of an accepted, unanswered
                  write is free (it may or may not take effect). The core
                  domain and its counters run on.
 both             As both of the above. The divider is held while both pins
                  are low, so ``ctl_clk`` and ``ctl_phase`` stop, and it
                  restarts four ``clk`` edges after the first pin rises.
===============  ==============================================================

The core reset reaches the dispatch, every bus station and every lane on
the same ``clk`` edge. No port accepts a transfer while the logic behind
it is in reset. The minimum lengths are given in the next table.

=====================  ==========================================
 Case                   Minimum low time
=====================  ==========================================
 ``rst_n`` alone        16 ``clk`` cycles
 ``ctl_rst_n`` alone    8 ``ctl_clk`` cycles (16 ``clk`` cycles)
 both together          16 ``clk`` cycles with both low
=====================  ==========================================

At power-up both pins must be low together, because the divider and
``ctl_phase`` are reset only by the divider hold. While the divider is held
``ctl_phase`` is low. ``ctl_clk`` first rises on the fourth ``clk`` edge after
the first pin rises, and ``ctl_phase`` is high in the cycle before that
first rising edge of ``ctl_clk``.

``s_tup_tready`` rises on the fourth ``clk`` edge after ``rst_n`` rises, or
on the fifth if the pin rises inside the setup window of its synchronizer.
The lanes then spend 256 cycles on the clear, during which requests wait
in their buffers, and ``s_tup_tready`` falls if the lane buffers and the
dispatch's queues fill. After ``ctl_rst_n`` rises the AXI4-Lite slave
accepts a transfer from the third ``ctl_clk`` edge on, and a request held on
the port through the reset is accepted on exactly that edge. When both are
released the control domain finishes its reset on the first ``ctl_clk``
edges after the divider restarts, whichever pin rises first.

3.3 Modes
---------

The timing modes are listed in the next table. A static input ``test_mode``
selects ``clk`` for the control domain through ``hje_clock_mux``, so every
chain shifts at 100 MHz. Stuck-at capture runs at the shift clock with
``scan_en`` low and ``test_mode`` high. With ``test_mode`` high the whole
control domain, the AXI4-Lite slave included, runs on ``clk``, and only scan
shift and capture are defined. Register accesses, ``STAT_CLEAR`` and the
counters are defined with ``test_mode`` low.

=========  ============  ==========================  ================================
 Mode       ``clk``       Control domain              Case analysis
=========  ============  ==========================  ================================
 func       888.888 ps    ``ctl_clk``, 1777.776 ps    ``scan_en`` 0, ``test_mode`` 0
 shift      10 ns         ``clk`` through the mux     ``scan_en`` 1, ``test_mode`` 1
 capture    10 ns         ``clk`` through the mux     ``scan_en`` 0, ``test_mode`` 1
=========  ============  ==========================  ================================

The capture mode is timed for hold as well as setup, because the control
flops launch earlier there than in ``func``, where the divider and its
buffer delay them.

3.4 Scan
--------

Scan is inserted after synthesis by the project's own script, which swaps
flops for ``SDFHx*`` cells and stitches them by location. Each partition has
four chains (``scan_in[3:0]``, ``scan_out[3:0]``), declared in its RTL with
the outputs tied low. The top has four chains of its own: three on ``clk``
and one in the control domain. The top ports ``scan_in[23:0]`` and
``scan_out[23:0]`` are assigned as lane k on bits [4k+3:4k], the dispatch on
[19:16] and the top on [23:20]. Synchronizer flops and the divider register
are left out of the chains.

Each partition chain passes through one register at the top at each end,
from ``scan_in`` to the partition and from the partition to ``scan_out``.
These registers (``hje_scan_stage``) run on ``clk``, have no reset and are
in no chain. They are needed because the chain ends of a partition lie up
to 650 um from the west scan pins, too far to reach in one ``clk`` cycle
within the ``func`` port budgets. A partition chain is therefore two flops
longer at the top's ports than in the partition itself, and neither added
flop inverts. The top's own chains on bits [23:20] have no such registers.

4. Sizes
========

``CONTEXTS`` is the number of probe contexts in a lane, a parameter of
``hje_lane`` with its default in the module. It is chosen from 8 to 16, the
value that brings the synthesized lane nearest 22,000 cells. The first
synthesis gave 11,024 cells at 8 contexts and about 13,300 at 16 (Yosys
mapped to ASAP7, before scan and repair), so ``CONTEXTS`` is 16. The lane is
still about 40% under the estimate of 22,000, because its logic is mostly
the 16 contexts and the port registers and the rest is in its seven SRAMs.
No logic is added to reach the estimate.

The first synthesis of the dispatch gave about 9,000 cells against the
estimate of 20,000, and the top's own logic about 3,700 generic cells
against 10,000. Both hold every function of this specification; the
estimates assumed wider queues and stations than the design needs, and no
logic is added to reach them.

The buffers are sized for one credit round trip. The longest is the
request loop to an end lane: queue read, read register, request register,
bus station, lane input register, buffer pop, credit register, bus station
and credit counter, eight cycles against eight entries, so a lane can take
a request in every cycle. The result FIFO holds 64 matches, one for each of
the lane's result credits, against a loop of ten cycles to an end lane. The
dispatch's 6-entry input buffer covers the 5-cycle loop from the top input
register with one entry to spare. The loop from the packer through the top's output stage takes four
cycles. The packer decides to send in cycle t, its output register drives
``out_valid`` in t+1, the output stage's head register drives
``m_res_tvalid`` in t+2, where the beat is taken, the stage registers
``out_credit`` in t+3, and the packer registers the credit and spends it in
t+4. The packer therefore starts with four credits and the output stage
holds four beats (a head register and three spare entries), so the result
port can carry a beat in every cycle.

Every partition port is captured straight into a register or driven
straight from one, buffers aside (the dispatch's tuple inputs each take a
buffer at the port, since each meets six buffer entries), with one
exception: ``tup_valid`` also steers the input
buffer's write pointer and entry clock gates through a few gates, while the
beat itself is captured straight into the buffer entry. The tuple inputs
therefore keep 450 ps of the period inside the dispatch instead of 250, and
the top's input stage, which stands right above them, keeps the rest.

5. Floorplan and power
======================

The die is one row of partitions, lane 0, lane 1, dispatch, lane 2 and lane
3 from west to east, with lanes 2 and 3 mirrored so that every lane's inner
end faces the dispatch. The top level owns the channels around them, none
wider than 12 um, and the sensor band under the dispatch. Each lane stands
its seven SRAMs in one row along its south edge, the dispatch its queue
SRAMs along the north edge and its result FIFOs along the south edge. The
partition floorplans, the top outline, the power grids and their
derivations are given in the floorplan document.

6. RTL freeze
=============

The RTL was frozen at commit 18d3a78, the last change that runs of the
layout called for (the lane event sums registered for the top's placed
timing). A later RTL change needs a reason from a report, a review or a
failing test, and the bench, coverage and mutants run again on it. The
changes made since are listed in the next table.

=========================================  ==============================================
 Change                                     Reason
=========================================  ==============================================
 The dispatch's register files are          Power. The view charges a free-running clock
 clocked through a clock gate on each       pin's energy on every edge, which gave the
 port, enabled by the port's write or       register files 72.7 of the dispatch's
 read enable (``hje_sram_64x64_2p``).       100.8 mW in run 10, while each port is
                                            enabled in 18% of the cycles.
 Unmapped AXI4-Lite addresses are           The tile's software must see a wrong register
 answered SLVERR (section 1.9).             address as a bus error.
 The sensor's ``sel`` is gated with the     The control clock stops while both reset pins
 control reset, which is asserted           are low, so its first edge after power-up
 asynchronously.                            both reset the select register and let the
                                            sensor take an access with power-up values.
 The packer starts with four credits and    The loop between them takes four cycles
 the output stage holds four beats.         (section 4), so three credits carried only
                                            three beats in four cycles.
=========================================  ==============================================

