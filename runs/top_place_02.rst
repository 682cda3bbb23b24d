Top placement 02: routed slice views, pins on tracks and clear of the straps
============================================================================

The top was placed against the views of the routed and extracted slice (from ``6_final.odb`` and its SPEF, one
corner a session).

First tries, and what each showed:

.. list-table::
   :header-rows: 1

   * - Try
     - Placed WNS (ps)
     - What failed
   * - slice views from the placed slice (scratch copy)
     - -45.7
     - copy outputs from the egress registers, descriptor skid to slice 3
   * - routed slice views
     - -284.2
     - ``scan_in[1]`` into slice 0's ``scan_in`` pin, checked by the view although scan_en is 0
   * - scan paths cut in the functional mode, slices on a 0.144 um step
     - -26.2
     - descriptor port to slice 3's skid
   * - port buffers on both levels, pins clear of the power straps
     - +18.9
     - none

The slices' scan inputs and the scan outputs carry nothing in the functional mode, since every scan flop takes its
functional input with scan_en at 0; the constraints cut those paths there, with the equivalence proofs (scan_en 0,
scan_in free) as the proof, and the shift mode times them at 10 ns.

Detailed routing first stopped with::

   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/desc_ready (bier_slice). 4349 pins have none
   ... 2947 pins of blocks lie on no track of their layer

Two causes: the slices stood at x positions that were no multiple of the M3 and M5 pitches, and the abstract
covered each layer with one obstruction over the whole block, which shut the edge pins in. The slices now step by
a multiple of 0.144 um, and ``scripts/lef_pin_access.py`` cuts a notch above each pin in the abstract's
obstruction. The router then reached every pin but left 237 violations, shorts of descriptor pins with the M6
straps and with the via stacks of the M5 straps next to the west edge; the pins now keep clear of the straps and
the M5 straps start 2.7 um from the die edge.

Placed WNS at SS is +18.9 ps on the current flow, within the 43 ps goal.
