.. ------------------------------------------------------------------
.. 05_top_placement.rst
.. Top level placed on the partitions' views
.. ------------------------------------------------------------------

###################################
Run 05: top level placed
###################################

The top was synthesized with the partitions and the sensor as black
boxes, floorplanned as one row of partitions with its channels, given its
M8 and M9 grid, and placed with its own four scan chains. The partitions
stand as abstracts and Liberty views written from their placed databases,
one corner a session. Timing is at SS with ideal clocks.

==============================  =====================================
 Figure                          Value
==============================  =====================================
 Top logic cells (synthesis)     7,474 (estimate 10,000)
 Die (um)                        831.1 x 156.6, aspect ratio 5.31
 Channels (um)                   west 10.0, north 11.9, south 11.9,
                                 gaps 4.0
 Sensor passage (um)             21.0
 Cells placed (taps excluded)    8,262, SLVT 8.7%
 WNS, func SS (ps)               -160.2
 TNS, func SS (ps)               -2,380
 Hold, ideal (ps)                -5.1
 Scan chains                     498, 499, 499 on clk, 73 on ctl_clk
==============================  =====================================

The strip is 5.31:1 rather than 5:1, because the lanes are 132.8 um tall
and no channel may be wider than 12 um. The worst paths are the scan
ports in ``func``, timed against the locked 355 ps and 400 ps budgets:
``scan_in[15]`` to ``u_lane3`` misses by 160 ps and ``scan_out[8]`` from
``u_lane2`` by 90 ps, because these wires run up to 650 um across the die
from the west pins. A false path for them in ``func`` left endpoints
unconstrained and was withdrawn. Pipeline registers for the chains beside
the west pins would bring these paths inside one channel. The next path
is an AXI4-Lite write into the sensor interface (``s_axil_wvalid`` to
``u_csr.u_sensor_if.sensor_addr``, -104 ps): its registers stand beside the
sensor, 400 um from the west pins, and need a register stage in the west
channel.

The drop analysis of the top grid returned no voltages with the bumps as
source points, and with the solver's own bump array it reported 7.74% at a
node inside a lane's abstract, which says nothing of the top's share. The
M8 and M9 strap widths (1.6 um and 2.0 um) are therefore not yet derived
from a drop figure, and the sensor's 2% check has not run.

The early sign-off run on this database passes lock, placement,
exceptions and constraints and fails only ``sdc:no_help`` in each mode,
because the sensor's droop pin has no Liberty arc and the SDC gives it an
input delay on the inner pin.
