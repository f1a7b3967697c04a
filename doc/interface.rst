.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and partition buses of Hokitika-HJE
.. ------------------------------------------------------------------

###########################
Hokitika-HJE interface
###########################

This document gives what is seen at the ports and registers of
``hje_top`` and of its partitions, with the outcome wherever two requests
can meet on one address or resource. Function, pipelines and resets are in
the specification.

1. Top-level ports
==================

1.1 Clock, reset and test
-------------------------

The next table lists the clock, reset and test ports, all on the west edge.

===============  =====  =========  ===============================================
 Port             Dir    Clock      Description
===============  =====  =========  ===============================================
 ``clk``          in     --         core clock, 888.888 ps
 ``rst_n``        in     async      core reset, active low
 ``ctl_rst_n``    in     async      control reset, active low (AXI4-Lite ARESETn)
 ``test_mode``    in     static     1 selects ``clk`` for the control domain
 ``ctl_phase``    out    ``clk``    high in the ``clk`` cycle that ends with a
                                    rising edge of ``ctl_clk``
 ``scan_en``      in     ``clk``    scan shift enable
 ``scan_in``      in     ``clk``    [23:0], chain inputs
 ``scan_out``     out    ``clk``    [23:0], chain outputs
===============  =====  =========  ===============================================

1.2 Tuple input
---------------

The tuple input is an AXI4-Stream slave on the north edge, clocked by
``clk``. The next table lists its signals.

==================  =====  ==================================================
 Port                Dir    Description
==================  =====  ==================================================
 ``s_tup_tdata``     in     [127:0], tuple 0 in [63:0], tuple 1 in [127:64],
                            each {row ID, key} with the key in the low half
 ``s_tup_tkeep``     in     [15:0], [7:0] all set: tuple 0 present;
                            [15:8] all set: tuple 1 present
 ``s_tup_tuser``     in     1 for a probe side, read on a side's first beat
 ``s_tup_tlast``     in     last beat of a side
 ``s_tup_tvalid``    in     beat valid
 ``s_tup_tready``    out    beat accepted when both are high
==================  =====  ==================================================

``s_tup_tready`` is driven from a register. It is low in reset and while
the dispatch's input buffer is full. After a beat with ``tlast`` it stays low
until that side's barrier has opened, so the first beat of the next side is
accepted only then. The dispatch returns the credit of a beat with
``tlast`` only when the barrier opens, and the input stage raises
``s_tup_tready`` again once it holds all six credits.

1.3 Result output
-----------------

The result output is an AXI4-Stream master on the south edge, clocked by
``clk``, in two groups on either side of the sensor. The next table lists
its signals.

==================  =====  ================================================
 Port                Dir    Description
==================  =====  ================================================
 ``m_res_tdata``     out    [255:0], slot j in [64j+63:64j], each
                            {build row ID, probe row ID}, probe row ID low
 ``m_res_tkeep``     out    [31:0], [8j+7:8j] all set when slot j holds a
                            match; filled slots are contiguous from slot 0
 ``m_res_tlast``     out    last beat of a probe side's matches
 ``m_res_tvalid``    out    beat valid
 ``m_res_tready``    in     beat taken when both are high
==================  =====  ================================================

Empty slots carry zero. ``m_res_tdata``, ``tkeep`` and ``tlast`` are
don't-care while ``m_res_tvalid`` is low. A beat, once valid, holds its
value until taken. ``m_res_tvalid`` is low in core reset.

1.4 AXI4-Lite
-------------

The control port is an AXI4-Lite slave with 12-bit addresses and 32-bit
data on the west edge, clocked by ``ctl_clk`` and reset by ``ctl_rst_n``.
The next table lists its signals.

====================  =====  ==============================================
 Port                  Dir    Description
====================  =====  ==============================================
 ``s_axil_awaddr``     in     [11:0]
 ``s_axil_awvalid``    in
 ``s_axil_awready``    out
 ``s_axil_wdata``      in     [31:0]
 ``s_axil_wstrb``      in     [3:0], a byte is written when its bit is set
 ``s_axil_wvalid``     in
 ``s_axil_wready``     out
 ``s_axil_bresp``      out    [1:0], 0 (OKAY), or 2 (SLVERR) for a write
                              to an unmapped address
 ``s_axil_bvalid``     out
 ``s_axil_bready``     in
 ``s_axil_araddr``     in     [11:0]
 ``s_axil_arvalid``    in
 ``s_axil_arready``    out
 ``s_axil_rdata``      out    [31:0]
 ``s_axil_rresp``      out    [1:0], 0 (OKAY), or 2 (SLVERR) for a read
                              of an unmapped address
 ``s_axil_rvalid``     out
 ``s_axil_rready``     in
====================  =====  ==============================================

The slave takes one write and one read at a time. It accepts a write when
both ``awvalid`` and ``wvalid`` are high and no write response is waiting,
raising ``awready`` and ``wready`` together for one cycle. It accepts a read
when ``arvalid`` is high and no read data is waiting. The readies are
registered, so an idle slave takes a request on the second ``ctl_clk`` edge
that sees its valid high. A request that is already on the bus when the
response of the same kind (write or read) is taken is accepted on the
second ``ctl_clk`` edge after the edge that took the response. Address bits
[1:0] are ignored. A read of an unmapped address (section 2) returns zero
with SLVERR, and a write to one is ignored and answered with SLVERR. Every
mapped address is answered with OKAY, writes to read-only registers and
reads of ``STAT_CLEAR`` included.

Every accepted request is registered in the slave, and its register access
starts on the next ``ctl_clk`` edge. A read waits while a write accepted on
the same or the previous edge takes effect, so a read returns the value after
every write accepted on the same or an earlier edge, counters cleared by
``STAT_CLEAR`` included. A read returns no write accepted on a later edge,
so a ``SENSOR`` read accepted before a write of the same register returns
the old value. The next table gives the response of each transfer and the
``ctl_clk`` edge on which it is raised, counted from the edge that accepted
the transfer.

============================================  =================  ==================
 Transfer                                      Response           Raised on edge
============================================  =================  ==================
 Write to a mapped address                     OKAY               1
 Write to an unmapped address                  SLVERR             1
 Read of ``SENSOR[n]``                         OKAY               3
 Read of any other mapped address              OKAY               1
 Read of an unmapped address                   SLVERR, data 0     1
 Read accepted on the same edge as a write     as above           as above, plus 2
 Read accepted on the edge after a write       as above           as above, plus 1
============================================  =================  ==================

2. Registers
============

The register map is given in the next table. Counters are 32 bits, wrap,
and are reset by ``rst_n``, because they count core events. Writing 1 to
bit 0 of ``STAT_CLEAR`` zeroes all counters; an event counted on the edge
on which the clear takes effect is lost.

========  ==================  ========  ====================================
 Offset    Name                Access    Description
========  ==================  ========  ====================================
 0x000     ``ID``              RO        0x484A4501
 0x004     ``STATUS``          RO        bit 0: droop alarm (synchronized);
                                         bit 1: ``s_tup_tready``
 0x008     ``STAT_CLEAR``      WO        bit 0: clear all counters
 0x010     ``BUILD_TUPLES``    RO        build tuples accepted
 0x014     ``PROBE_TUPLES``    RO        probe tuples accepted
 0x018     ``MATCHES``         RO        matches sent on ``m_res_``
 0x01C     ``DROPS``           RO        builds dropped by full lanes
 0x020     ``HOPS``            RO        chain hops by probes
 0x024     ``SIDES``           RO        probe sides completed (beats with
                                         ``tlast`` sent)
 0x028     ``DROOP_CYCLES``    RO        ``clk`` cycles with the alarm high
 0x100     ``SENSOR[n]``       RW        sensor register n at 0x100 + 4n,
                                         n = 0 to 15, bits [15:0]
========  ==================  ========  ====================================

A counter read during traffic returns a value that the counter held in one
of the two ``clk`` cycles before the ``ctl_clk`` edge that raises ``rvalid``.
Tuples are counted when they leave the
dispatch's input buffer, matches and sides when their beat leaves the
dispatch, so once traffic has drained ``BUILD_TUPLES`` and ``PROBE_TUPLES``
equal the tuples sent and ``MATCHES`` the matches received.
A ``SENSOR`` write ignores ``wstrb`` and writes bits [15:0]. Bits that the
table does not name read zero, ``STAT_CLEAR`` reads zero, and writes to
read-only registers are ignored. The words that the table does not list are
unmapped: 0x00C, 0x02C to 0x0FC, and 0x140 to 0xFFC. Every bit of the 12-bit
address above bits [1:0] is decoded, so no register has an alias. ``DROOP_CYCLES`` counts exactly the
``clk`` cycles in which the synchronized alarm is high.

3. Sensor
=========

``vt_sensor`` is the analog team's voltage and temperature sensor, 24 um by
30 um, with its register port on the control clock. Its pins are listed in
the next table.

==================  =====  ===============================================
 Pin                 Dir    Description
==================  =====  ===============================================
 ``clk``             in     register clock (``ctl_clk``)
 ``sel``             in     access in this cycle
 ``we``              in     write when ``sel`` is high
 ``addr``            in     [3:0], register number
 ``wdata``           in     [15:0]
 ``rdata``           out    [15:0], register ``addr`` of the last access,
                            valid 260 ps after the edge that took it
 ``droop``           out    droop alarm, asynchronous, active high
 ``VDD``, ``VSS``    --     supply, M4 stripes inside the outline
==================  =====  ===============================================

Inputs need 180 ps of setup and 40 ps of hold. ``sel`` is gated with the
control reset, which is asserted asynchronously, so the sensor takes no
access while that reset is asserted, including the first ``ctl_clk`` edge
after the power-up hold, and sees none before the first AXI4-Lite request to
the ``SENSOR`` window. The register set is given in the next table.

=====  =============  ========  ================================================
 n      Name           Access    Description
=====  =============  ========  ================================================
 0      ``VT_ID``      RO        0x5654
 1      ``VOLTAGE``    RO        supply code, 1 mV a step
 2      ``TEMP``       RO        temperature code, 0.125 C a step, offset -40 C
 3      ``THRESH``     RW        droop threshold code, reset 0x0258
 4      ``CTRL``       RW        bit 0: alarm forced high (test), reset 0
=====  =============  ========  ================================================

Other register numbers read zero. The sensor resets its writable registers
at power-up only. The alarm's relation to ``THRESH`` is the sensor's own,
set by its datasheet. The block only writes and reads the register, so the
block's behaviour does not depend on the value. In the project's sensor model
``droop`` follows a write of ``CTRL`` bit 0 from the sensor clock edge that
takes the write, the second ``ctl_clk`` edge after the edge that accepted
it at the control port, so that the droop limit of the specification,
section 1.8, can be checked from the control port.

4. Partition buses
==================

All partition ports are registered on both sides, and every bus between
levels is a valid bus with credits returned as one-cycle pulses. A sender
starts with as many credits as the receiver has buffer entries, spends one
for each transfer and regains one for each credit pulse.

4.1 Lane
--------

The next table lists the ports of ``hje_lane``.

===================  =====  ===============================================
 Port                 Dir    Description
===================  =====  ===============================================
 ``clk``              in     core clock, middle of the north edge
 ``rst_n``            in     synchronous core reset, registered at the top
 ``req_valid``        in     request valid (north edge, inner end)
 ``req_op``           in     [1:0], 0 build, 1 probe, 2 end of build side,
                             3 end of probe side
 ``req_key``          in     [31:0]
 ``req_row``          in     [31:0], row ID
 ``req_bucket``       in     [7:0], home bucket
 ``req_fp``           in     [7:0], fingerprint
 ``req_credit``       out    one request buffer entry freed (8 entries)
 ``res_valid``        out    result valid (south edge, inner end)
 ``res_end``          out    1: end marker, not a match
 ``res_probe_row``    out    [31:0]
 ``res_build_row``    out    [31:0]
 ``res_credit``       in     one result FIFO entry freed (64 entries)
 ``throttle``         in     droop alarm, registered
 ``stat_drop``        out    a build was dropped this cycle
 ``stat_hop``         out    a probe chain hop was issued this cycle
 ``scan_en``          in
 ``scan_in``          in     [3:0]
 ``scan_out``         out    [3:0]
===================  =====  ===============================================

4.2 Dispatch
------------

The next table lists the ports of ``hje_dispatch``. Lane buses are packed
with lane k in the k-th slice.

===========================  =====  ======================================================
 Port                         Dir    Description
===========================  =====  ======================================================
 ``clk``, ``rst_n``           in     as for the lane
 ``tup_valid``                in     beat valid (north middle)
 ``tup_data``                 in     [127:0], as ``s_tup_tdata``
 ``tup_present``              in     [1:0], tuple i present
 ``tup_probe``                in     ``tuser`` of the beat
 ``tup_last``                 in     ``tlast`` of the beat
 ``tup_credit``               out    one input buffer entry freed (6 entries); for a beat
                                     with ``tup_last`` only once the barrier opens
 ``lane_req_valid``           out    [3:0]
 ``lane_req_op``              out    [7:0]
 ``lane_req_key``             out    [127:0]
 ``lane_req_row``             out    [127:0]
 ``lane_req_bucket``          out    [31:0]
 ``lane_req_fp``              out    [31:0]
 ``lane_req_credit``          in     [3:0]
 ``lane_res_valid``           in     [3:0]
 ``lane_res_end``             in     [3:0]
 ``lane_res_probe_row``       in     [127:0]
 ``lane_res_build_row``       in     [127:0]
 ``lane_res_credit``          out    [3:0]
 ``out_valid``                out    beat valid (south edge, two groups)
 ``out_data``                 out    [255:0], as ``m_res_tdata``
 ``out_keep``                 out    [3:0], slot j filled
 ``out_last``                 out    last beat of a probe side
 ``out_credit``               in     one output stage entry freed (4 beats)
 ``stat_build_tuples``        out    [1:0], build tuples accepted this cycle
 ``stat_probe_tuples``        out    [1:0], probe tuples accepted this cycle
 ``stat_matches``             out    [2:0], matches in the beat sent this cycle
 ``stat_side``                out    a beat with ``out_last`` was sent this cycle
 ``scan_en``, ``scan_in``,    --     as for the lane
 ``scan_out``
===========================  =====  ======================================================

The partitions have no configuration inputs: the CSR block only reads
counters and the sensor.

5. Ordering and contention
==========================

The next table gives the outcome wherever two requests can meet on one
address or resource.

================================================  =============================================
 Case                                              Outcome
================================================  =============================================
 Two tuples of one beat for one lane               tuple 0 is executed first
 Two builds for one bucket or one key word         executed in arrival order, the second
                                                   sees the first's entry
 Two builds that extend one chain                  the second walks the chain that the first
                                                   extended
 Build and probe of one key                        never meet: the barrier separates sides
 Equal build keys                                  every entry is kept, a probe matches each
 Matches of one probe side                         order free, all before the side's ``tlast``
 Matches of different lanes in one beat            lane 0 first, then by lane
 Bucket port, key port                             fixed orders in the specification
 AXI4-Lite read and write on one edge              write first
 AXI4-Lite write and read of one unmapped          the write changes nothing, both are
 address on one edge                               answered with SLVERR, the read with 0
 ``STAT_CLEAR`` and a counted event on one edge    the event is lost
 ``SENSOR`` write and read of one register         write first when accepted on one edge
 Droop alarm and a build in flight                 the build's write completes
 Lane full and a build                             the build is dropped, later builds too,
                                                   until the next probe side ends
================================================  =============================================
