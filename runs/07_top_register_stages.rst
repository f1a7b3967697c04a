.. ------------------------------------------------------------------
.. 07_top_register_stages.rst
.. Top placement after the register stages
.. ------------------------------------------------------------------

############################################
Run 07: top placed after its register stages
############################################

Run 05 left the placed top at -160.2 ps. The worst paths were read and
fixed one cause at a time, each time through ``make place LEVEL=hje_top``
on the placed partitions' views (commits 22bac58 to 7dc56b2). Timing is at
SS in ``func`` with ideal clocks, scan flops, clock gates, 5% OCV, 10% on
the typical-only macros and 27 ps setup uncertainty.

The first round put one ``clk`` register at each end of every partition
chain (``hje_scan_stage``) and registered the AXI4-Lite requests beside the
west pins. The placed top then read -89.5 ps, on the top's own chain:

::

    Startpoint: u_output_stage.head_data[139]$_DFFE_PP_
    Endpoint: scan_out[22] (output port clocked by clk)
      475.69  551.40 ^ scan_out[22] (out)
                       -89.51   slack (VIOLATED)

The top's three ``clk`` chains were cut into strips along x, so the east
strip's ends lay 550 um from the scan pins. The flops are now dealt to the
chains in turn along x, so each chain starts and ends beside the pins. The
next miss, -48.6 ps, was a 390 ps wire from the lane 2 drop event register
to the drop counter 340 um away; the four-lane drop and hop sums now take
a register of their own. The last, -15.1 ps, was an 800 um SI hop left by
the nearest-neighbour walk of a chain that spans the die; the chains are
now taken in serpentine order (longest hop 139 um).

==================================  ==========  ==========
 Figure                              Run 05      Run 07
==================================  ==========  ==========
 Top cells, synthesis                7,474       7,349
 WNS, func SS (ps)                   -160.2      0.0
 TNS, func SS (ps)                   -2,380      0
 Hold, ideal clocks (ps)             -5.1        -13.4
 SLVT share                          8.7%        13.6%
 Slew over 320 ps (estimated)        --          31 pins
 Longest scan hop (um)               --          139
==================================  ==========  ==========

Not checked in this run: the clock tree, routing and extracted timing,
and the partitions' views still come from their placed databases, so the
paths into and out of the partitions are estimates. The 31 slews are left
to the repair after the clock tree.
