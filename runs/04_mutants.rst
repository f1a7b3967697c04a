.. ------------------------------------------------------------------
.. 04_mutants.rst
.. Mutation check and the tests that answered it
.. ------------------------------------------------------------------

###################################
Run 04: mutants
###################################

The first ``signoff run signoff/hje_top.toml --only mutants,coverage`` on
commit 716ce18 passed its bars with six survivors:

::

    survivor 14 (all): u_lane2.u_verify.res_build_row[3] stuck at 1
    survivor 23 (all): u_control_reset_sync.meta stuck at 1
    survivor 27 (all): u_clock_mux.test_mode stuck at 0
    survivor 101 (control): g_context[13].link reset stuck
    survivor 105 (control): hop_first priority
    survivor 106 (control): '!searching' stuck at 1 in the build engine

Five of them change behaviour at the top's ports and got tests in existing
runs: a request held through the control reset must be taken on exactly the
third ``ctl_clk`` edge, AXI4-Lite in test mode runs on ``clk``, hazard
partitions fill all sixteen contexts and hop them together, and a long
search at the end of a build side must delay the next side. Survivor 14
changes a lane's result register only while its valid is low, which the
dispatch never captures, so no test at the ports can see it.

=============================  ========  =======
 Figure                         Before    After
=============================  ========  =======
 caught, all modules (of 30)    27        29
 caught, control (of 20)        17        20
 lines covered                  --        99.3%
 branches covered               --        98.5%
=============================  ========  =======

The figures after come from ``signoff run signoff/hje_top.toml --only
bench,coverage,mutants`` on the bench of commit 48ff549. Gate-level
simulation of the new checks was not run.
