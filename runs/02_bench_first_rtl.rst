.. ------------------------------------------------------------------
.. 02_bench_first_rtl.rst
.. First testbench runs on the complete RTL
.. ------------------------------------------------------------------

###################################
Run 02: testbench on the first RTL
###################################

The bench was built with Verilator as the sign-off builds it and run on the
first complete RTL. Eleven of the twelve runs failed on one check, and the
workload printed a probe rate under the target.

::

    BENCH FAIL 1 errors
    FIGURE single_hit_latency_cycles 20
    FIGURE probe_rate_milli 1466

Two causes were found. The input stage took the next side's first beats
into the dispatch's input buffer right after a ``tlast``, so the probe-rate
window opened while the lanes were still finishing builds (the failing case
of review finding R5). In the workload the input was then held for about
477 of the next 512 cycles. Separately, the credit loop between the top
input register and the dispatch took five cycles against four credits, so
the input was held one cycle in five through the whole probe side.

The specification now closes the tuple input at the barrier: the dispatch
returns the credit of a ``tlast`` beat only when the barrier opens, and the
input stage keeps ``s_tup_tready`` low until every credit is back. The input
buffer grew to six entries for the 5-cycle loop.

======================  =========  ==========
 Figure                  Before     After
======================  =========  ==========
 runs passing            1 of 12    12 of 12
 ``probe_rate_milli``    1466       2000
 latency, end lanes      20         20
 latency, inner lanes    18         18
======================  =========  ==========

The figures after the fix come from ``signoff run signoff/hje_top.toml
--only lock,design,bench`` on commit 716ce18.
