.. ------------------------------------------------------------------
.. 29_release.rst
.. Run 29: release 1.3, the sensor reset and the result credit loop
.. ------------------------------------------------------------------

####################################################################
Run 29: release 1.3, the sensor reset and the result credit loop
####################################################################

Release 1.3 takes two RTL fixes and the SLVERR response into the
sources, so every level that they touch is laid out again: the
dispatch (four result credits in the packer) and the top (a four-beat
output stage, the sensor's select gated with the control reset, and
the SLVERR decode). The lane's RTL and settings do not change.

1. Causes and fixes
===================

The sensor's ``sel``, ``we``, ``addr`` and ``wdata`` come from registers
on the control clock, and ``sel`` had only a synchronous reset. While
both reset pins are low the divider stops ``ctl_clk``, so the first edge
after power-up both resets the select register and lets the sensor
sample its power-up value. ``hje_sensor_if`` now gates ``sel`` with the
control reset, which is asserted asynchronously. The bench's sensor model
now watches its own pins on every edge, and ``both_resets`` opens with a
power-up and 36 warm power-ups cut into sensor accesses.

The loop from the packer's send decision through its output register,
the output stage's head register, the stage's credit register and the
packer's credit register takes four cycles, against three credits and
three output-stage entries, so the result port carried three beats in
four cycles. The packer now starts with four credits and the output stage
holds a head register and three spare entries. The ``latency`` run goes
on with three rate parts. The request loop to an end lane (eight cycles,
eight entries), the input loop (five cycles, six entries) and the result
FIFO (64 credits, ten cycles) were counted again and sustain their rates
in those parts.

Their effect on the bench, on the RTL before and after the fix, is given
in the next table.

================================  ===============================  ======================
 Check                             Before                           After
================================  ===============================  ======================
 ``latency``, result rate          362 cycles (limit 287),          276 cycles, 0 idle
                                   84 idle port cycles
 ``latency``, 600 probes a lane    816 to 818 cycles (limit 630)    617 to 619 cycles
 ``both_resets``, sensor pins      7 errors (first control edge     pass
                                   of the power-up, six warm
                                   power-ups)
 ``ctl_reset``, sensor pins        4 accesses with ``ctl_rst_n``    pass
                                   low
 Icarus checks (four-state,        ``sel`` unknown on the first     pass
 droop, sensor)                    control edge
================================  ===============================  ======================

2. Run
======

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in clones whose
``build`` link pointed to a folder that started empty. The lane was
built on 654f195 (its inputs are those of release 1.2) and repeated run
28: the same final DEF on a second build, SIGNOFF OPEN on its power goal
alone (+19.3 ps setup, +5.8 ps hold, 56.6 mW against 44.0 mW).

The dispatch took three layouts, summarized in the next table.

=========  ======================================  ==========================================
 Commit     Change                                  Sign-off
=========  ======================================  ==========================================
 224a728    four result credits                     FAIL: 35 tuple inputs with no port buffer
                                                    (electrical), hold -0.2 fs at SS
 7eb1744    a BUFx2 at each of the 133 tuple        FAIL: hold -2.6 ps at FF, -1.9 ps at SS
            inputs before global placement          (``tup_data[116]`` into
                                                    ``u_inbuf.g_entry[2]``, 17 endpoints at FF);
                                                    the ECO read +1.6 and +2.3 ps and stopped
 a4e0512    the ECO times SS alone and FF in        the same layout and the same FAIL: the
            sessions of their own                   one-corner FF session read no miss
=========  ======================================  ==========================================

The cause was taken at the time to be the extraction: sign-off's
parasitics folder holds a file for each corner, while the flow reads one
extraction at both. That was wrong: sign-off extracts once with one rule
file and writes the same parasitics for each corner. The cause, found in
run 30 (runs/30_release.rst, section 1), is the register that the
constraints choose as the port reference, which the flow chose before it
read the extraction. Commit 4d848e6, which held the dispatch's ECO
rounds until hold read 6 ps, was started in run 30's first attempt and
stopped in its ECO stage once that cause was found; its settings were
replaced.

The top was built on 7eb1744's dispatch (``make signoff`` on that
commit). Its ECO stopped twice on DRT-1231 (pins of the new output-stage
spare entry and of the input stage) and routed in its third try, and
sign-off gave FAIL: setup +18.1 ps, hold +4.2 ps, 277.2 mW, 8,273
synthesized cells; open on the drc ``tool:`` row (442 markers of
rule/M4.W.3) and the power goal, and failing the levels check, since
the dispatch's run says FAIL and the lane's OPEN. The own checks of that
run and the hand-off were not run to their end and are not recorded.

3. Not run
==========

The ECO of 4d848e6, the top on its dispatch, ``--release`` on any level,
the own checks (flat timing, clock levels, scan shift, drop at the
sensor, drc pin pads) on run 29's top, and the hand-off.

