Slice placement 04: engine loop in lookahead form
=================================================

The landed slice placed at -110.9 ps, with the engine loop (remaining bits, lowest-ID search, compare and clear)
and the liveness terms of the finish on the worst paths. The loop was rewritten so that each bank keeps the ID of
its lowest remaining neighbor and tunnel in registers, a copy per 16 bits. A step then compares against registers
and searches only for the next step's ID, and the compare needs no buffer tree from the search's output.

That moved the critical paths out of the loop and into the loads. The run-by-run record, all at SS with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS (ps)
     - Worst path
   * - landed RTL
     - -110.9
     - ``occupancy_q`` from ``live_q``, engine loop
   * - lookahead loop, first neighbor read from the SRAM outputs
     - -658.7
     - ``neighbor_q`` from the queue's slot mux through a 256-bit find-first
   * - synthesis in LVT and SLVT only, for speed
     - -400.9
     - SRAM read data to ``neighbor_q``, 475 ps of wire
   * - finish ends at registers; packet count takes finishes a cycle late
     - -259.7
     - SRAM read data to ``neighbor_q``
   * - table-write merge and one-position read inside the SRAM wrappers, beside the pins
     - -310.5
     - one-hot position registers fanned out to nine planes
   * - positions sent as 8-bit codes and decoded in the wrappers
     - -90.5
     - queue head mux to the lowest-bit encoder
   * - one-hot head and read selects, a copy per 32 bits
     - -2.4
     - ``load_lowest_q`` from the head select

Repair gave up early on every run with a path more than a tenth of the period short::

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the
   period would stay missed.

so each figure above shows the structure more than the repair. A relaxed first pass (clock uncertainty -200 ps)
gained only 50 ps on the -211 ps layout, which is why the fixes went into the RTL and the floorplan.

Not run here: the loop's equivalence with the landed engine was checked by a throwaway lockstep simulation
(400,000 cycles, 18,834 packets, no mismatch), which is not kept; the bench and the model are the lasting check.
