Layout 05: write data held outside writes, frozen outlines
==========================================================

Both levels were rebuilt from synthesis after three changes:

- The SRAM wrapper holds each 64x256 plane's write data at 0 outside writes (review finding E1). The slice's
  cells after the scan swap grow from 12,806 um2 at the freeze to 13,015 um2.
- The floorplan scripts take the outlines fixed at RTL freeze, 171.342 x 280.800 um for the slice and
  794.880 x 397.440 um for the top, instead of deriving them from the cell area. The slice's floorplan stage now
  prints the utilization that results: 56.4% (cells, SRAMs and taps over the outline).
- The hold-buffer trim of the ECO stage (``flow/hold_trim.tcl``) stopped on the new top with ``STA-0104, a Pin in
  the list was deleted``. After a removal it went on through the paths found before it, some of which passed the
  removed buffer. It now finds the paths again after every removal.

Top overflow
------------

With the slice's new timing views the top's placement moved, and at the placer's routing-demand target of 0.8
(runs/top_route_04.rst) the global route ended 7 gcell edges over capacity after the first route, 26 after the
repair's update and 15 in the route for detailed routing. The edges are all horizontal and one track over, in
the spine's lowest 6 um (y 282.7 to 288 um): one group at x = 23.4 to 24.5 um, among the wires of slice 0's
descriptor skid buffer at the west edge, and one at x = 720.5 um, the strap column that top_route_04 named. The
cause is the one found there (M5 strap pairs whose via stacks take M4 tracks where the spine's bottom rows meet
the slices' pins); only the place of the crowding moved. The target was lowered to 0.7, so that the placer
swells the cells of these areas earlier. A trial from the same floorplan (scratch build, THREADS=8) gave 0, 1
and 0 edges, and ``make top`` then gave the same figures.

Result
------

``make top``, THREADS=8, on the working tree that became the next commit. Flow figures at SS with 5% OCV and
25 ps uncertainty, from each stage's ``reports/*_wns.rpt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup (ps)
     - Slice hold (ps)
     - Top setup (ps)
     - Top hold (ps)
   * - placement
     - -25.2
     - n/a
     - -1.2
     - n/a
   * - clock tree
     - +72.9
     - +10.0
     - +13.7
     - +10.0
   * - global route
     - +26.9
     - +8.4
     - +7.8
     - +7.4
   * - extracted, after the ECO stage
     - +9.3
     - +8.7
     - +31.3
     - +8.2

::

   bier_slice: global route overflow: 1 gcell edges after the first route, 0 after the repair's update,
     0 in the route for detailed routing
   bier_frr:   global route overflow: 0 gcell edges after the first route, 1 after the repair's update,
     0 in the route for detailed routing
   slice outline 171.342 x 280.800 um, 48112.8 um2, utilization 56.4%
   die 794.880 x 397.440 um, channels 11.970 um, east column 61.632 um, spine 116.640 um

Detailed routing ended with 0 violations at both levels. The slice's worst setup path runs from plane 4's read
data to engine 0's neighbor-ID row register (``nbr_q``), as before; its slack in the flow fell from +33.3 ps
(top_route_03) to +9.3 ps with the new placement. The own flat timing of the top with the slices linked in
(``make flat-timing``) read +13.4 ps of setup at SS, +8.2 ps of hold at FF and +6.6 ps of shift hold at FF.
The ECO stage of the top found no hold buffer to remove on paths under 30 ps of setup and set 24.0% of its
cells to SLVT (12,113 of 50,473). The sign-off figures of this layout are in the clean build's record.
