.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their cover
.. ------------------------------------------------------------------

###########################
Hokitika-HJE design review
###########################

The plan was reviewed before design work against the requirements alone,
and every finding came with a failing case. A second review of the same kind
followed. The next tables keep each finding, its severity, the fix taken
into the specification and the test or run that covers it. Bench runs are
named by their ``+test=`` argument in the verification plan.

1. First review
===============

The findings of the first review are listed in the next table.

=====  ==========  ================================================  =================================================  =====================================
 No.    Severity    Failing case                                      Fix                                                Cover
=====  ==========  ================================================  =================================================  =====================================
 R1     serious     The table was cleared only after reset, so a      8-bit generation in every bucket word, stepped     ``partitions`` (short sides, single
                    second partition's builds met the first's         at the end of each probe side; clear after         tuples, empty sides, generation
                    entries and were dropped.                         reset and on wrap; barrier at every side.          wrap after 256 probe sides)
 R2     serious     ``ctl_clk`` had no phase at the boundary, so a    Output ``ctl_phase``; AXI4-Lite timed against      every run steps AXI4-Lite on
                    master on its own clk/2 missed capture by         ``ctl_clk``.                                       ``ctl_phase``; sign-off timing of
                    about 39 ps half the time.                                                                           ``s_axil_`` and ``ctl_phase``
 R3     serious     Holding the divider while both resets were        Divider hold from a third synchronizer on          ``both_resets``; four-state
                    low left control flops unreset and could          ``clk``; control domain clocked during its own     simulation of the control outputs
                    deadlock the control synchronizer.                reset.
 R4     serious     Synchronous resets arrive late, so handshakes     Port handshakes forced low by each domain's        ``core_reset``, ``ctl_reset``
                    stayed active for up to three cycles.             synchronizer output.
 R5     serious     Builds saturate the bucket port, so the input     Barrier drains builds before the probe side;       ``workload`` prints
                    stalled inside the probe-rate window.             build rate stated (specification, 1.4).            ``probe_rate_milli`` 2000
 R6     serious     Two builds to one bucket merged into a stale      Builds execute one at a time in arrival order,     ``hazards``
                    key word and lost the first entry.                so no read sees a write still pending.
 R7     serious     The end marker did not fit the result FIFO,       End marker sets the lane's end; TLAST on the       ``partitions``, ``backpressure``
                    and an empty lane left no beat for TLAST.         last beat or on a beat with TKEEP low.
 R8     serious     The packer saw a registered ready one cycle       Credits on every bus between levels, buffers of    ``backpressure``
                    late and overwrote a beat.                        one round trip.
 R9     serious     ``out_`` at the dispatch's south middle and       ``out_`` in two groups beside the halo; passage    floorplan check in CI; halo check
                    east-west top wires would cross the sensor's      above the halo; east ``stat_`` returns through     on the routed layout (sign-off
                    halo.                                             the north channel; signal blockages.               routing check, run 12)
 L1     lesser      A one-entry lane input gives 0.17 requests a      8-entry request buffer.                            ``workload``
                    cycle against 0.5 needed.
 L2     lesser      An overflow build must merge at the chain         Target is the chain tail; the link is written      ``hazards``
                    tail and link from the bucket before it.          with the target.
 L3     lesser      The chain search must wrap, and a full lane       Search wraps after 255; free-slot count; full      ``full_lane``
                    would scan 256 buckets per dropped build.         lane drops without a search.
 L4     lesser      ``CONTEXTS`` nearest 22,000 cells could be        ``CONTEXTS`` chosen from 8 to 16.                  synthesis record in runs/
                    below 8.
 L5     lesser      The sensor's single view is typical only.         Sign-off derates it by 10%; its droop output       sign-off timing and sdc check
                                                                      starts at its clock in the view.                   (run 12)
 L6     lesser      In zero-delay simulation ``ctl_clk`` rises        ``clk`` registers read by the control domain       ``axil``
                    after the ``clk`` registers update.               change only when ``ctl_clk`` falls.
 L7     lesser      In shift the control chain ran at 50 MHz.         ``test_mode`` selects ``clk`` through              sign-off timing in ``shift``
                                                                      ``hje_clock_mux``.
 L8     lesser      The top IR share depended on strap widths that    0.8% a partition, 2.2% at the top; strap widths    sign-off ir of each level and
                    the plan did not derive.                          from an early drop analysis, the grid over the     ``make ir_sensor`` (run 12)
                                                                      dispatch derived for its current (floorplan,
                                                                      section 9.4.1).
=====  ==========  ================================================  =================================================  =====================================

2. Second review
================

The findings of the second review are listed in the next table. Each held
for the plan.

=====  ==========  =================================================  ==================================================  ======================================
 No.    Severity    Failing case                                       Fix                                                 Cover
=====  ==========  =================================================  ==================================================  ======================================
 S1     serious     Bucket 5 full and unlinked, 6 with 11 entries,     Builds in a lane execute one at a time, so the      ``hazards`` (this exact case)
                    7 with 3: two back-to-back builds with home 5      second build walks the chain that the first
                    both link bucket 5, the second to 7, and the       extended (5, 6, 7).
                    first build's entry in 6 is cut off.
 S2     serious     The dispatch had no sign that a lane had           Every lane answers an end marker after each         ``hazards`` (a long search at the
                    finished its builds, so a long chain search        side, builds included, once all its SRAM writes     end of a build side, probed at once)
                    let the barrier open before the entry was          are done; the barrier waits for all four.
                    linked.
 S3     serious     In stuck-at capture the control flops launch       Mode ``capture`` (``test_mode`` 1, ``scan_en``      sign-off timing in ``capture`` at
                    early through the mux, so direct CSR-to-``clk``    0, ``clk`` at 10 ns) timed for setup and hold at    both corners (constraints and
                    paths could fail hold while ``func`` and           both corners; the limits carry it since RTL         early run, routed runs 12, 20 and 22)
                    ``shift`` pass.                                    freeze.
 S4     serious     A core reset alone stopped ``ctl_phase`` while     ``ctl_phase`` and the divider are reset only by     ``core_reset`` (AXI4-Lite stepped on
                    the AXI4-Lite slave ran on, so a master stepped    the divider hold.                                   ``ctl_phase`` through the reset)
                    on it froze and writes were repeated.
=====  ==========  =================================================  ==================================================  ======================================
