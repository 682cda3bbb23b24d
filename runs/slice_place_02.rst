Slice placement 02: engine bands, logic depth left
==================================================

With a band per engine the wire on the worst paths fell from about 360 ps to 100 to 140 ps, and WNS went from
-390 ps to -114 ps.

::

   g_engine[0].u_engine.copy_bitstring  from remaining_q   slack -114.4   logic 581  buffer 110  wire 141
   u_fifo.zero_q                        from desc_bitstring slack  -99.1   input delay 425, logic 292
   g_plane[0].u_sram.u_ram/ce_in        from rst_n          slack  -92.3   input delay 425, wire 205

What is left is logic depth: about 580 ps from the remaining-bits register through the lowest-ID search and the
compare. Two port paths also failed because the slice gave half the period to the top on every port.

Fixes that followed: the slice ports now give 30% of the period outside the slice (the top side needs about
185 ps, derived in the specification), except ``live_up`` which keeps 50%; the zero flag of a descriptor and the
engine loop are restructured in the RTL (:doc:`slice_place_03`).
