.. ------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of the partitions and the CONTEXTS choice
.. ------------------------------------------------------------------

###############################
Run 01: first synthesis
###############################

The first full synthesis of each partition was run with Yosys on the flow's
script (LVT, RVT and SLVT libraries, DFFHQx4 excluded, ABC mapping for
delay), before scan. The cell counts below include the SRAM instances. The
top's own logic was synthesized once with the partitions as black boxes in
a generic Yosys run, without ASAP7 mapping, so its figure is an estimate.

===================  ==========  ========  ========================
 Level                CONTEXTS    Cells     Estimate
===================  ==========  ========  ========================
 ``hje_lane``         8           10,928    22,000
 ``hje_lane``         16          14,634    22,000
 ``hje_dispatch``     --          11,422    20,000
 ``hje_top`` logic    --          3,700     10,000 (generic cells)
===================  ==========  ========  ========================

The specification chooses ``CONTEXTS`` from 8 to 16 as the value nearest
22,000 cells, so it is 16, and the RTL default was changed to 16. The lane
stays about a third under the estimate even then. Its logic is the sixteen
contexts, the request buffer and the port registers, and the bulk of its
area is in the seven SRAMs (9,831 um2 of 11,630 um2). The dispatch later
grew to 12,005 cells with its 6-entry input buffer. No logic was added to
reach an estimate.
