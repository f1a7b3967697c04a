.. ------------------------------------------------------------------
.. 03_partition_placement.rst
.. Partitions placed on their floorplans
.. ------------------------------------------------------------------

###################################
Run 03: partitions placed
###################################

Both partitions were taken through synthesis, floorplan, power grid, scan
swap, global placement, scan stitch and detailed placement by ``make place``
(four threads each, side by side). Timing is read at SS with scan flops,
clock gates, 5% OCV, 10% on the SRAMs and 27 ps setup uncertainty, with
ideal clocks, since no clock tree exists yet.

====================  ===============  ==================
 Figure                ``hje_lane``     ``hje_dispatch``
====================  ===============  ==================
 Die (um)              171.8 x 132.8    107.7 x 83.7
 Start utilization     53.0%            50.9%
 Cells placed          19,206           14,913
 WNS, func SS (ps)     +10.5            +22.2
 TNS, func SS          0                0
 Hold, ideal (ps)      -9.8             -7.7
 SLVT share            10.5%            15.6%
 Trial global route    no overflow      no overflow
 Scan chains           4 x 800          4 x 680
====================  ===============  ==================

The first attempts failed in ways that the flow now checks. The scan swap
left every flop's clock pin unconnected, so the first timing had no
register endpoints; the flow now stops on an unclocked register. Grid
snapping let two queue SRAMs of the dispatch overlap and a pair leave the
die. Rails that touched the die edge became supply pins below M6, so the
core is inset from the die. The dispatch's trial global route overflowed at
both south corners, where the result pins sit over the FIFO SRAMs, and
moving the FIFO row 4.32 um off the south edge cleared it. Case analysis
hid ``scan_en`` from repair and left a 10 ns slew, so the flow frees it
while repairing slew and fanout.

The worst lane path runs from a context's ``pending`` flop through the key
port's grant logic to ``u_key5`` ``addr_in`` (+10.5 ps), and the one-cycle
compare and encode path follows at +12.1 ps. The clock tree will take some
of this margin, because the SRAM clocks arrive early. The worst dispatch
paths end at the ``lane_req_key`` outputs (+22.2 ps) and start at
``tup_valid`` (+27.4 ps).

Hold is not judged before the clock tree, and shift mode leaves the
registers behind clock gates untimed in a plain OpenSTA session (1,808 in
the lane, 792 in the dispatch), which sign-off times.
