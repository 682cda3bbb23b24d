Top routing 04: no global-route overflow before detailed routing
==============================================================

The layout of top_route_03 left the top's global route over capacity: the first route ended 52 tracks over on 52
gcell edges (4 of them over the free tracks, not only over the adjusted capacity), and the incremental update after
the repair on global routes ended 46 over. The detailed router cleared them with 0 violations, but the aim of a
global route with no overflow was not met. The slice's figure of "4 tracks" in that record was the last overflow
line that the router printed during its rounds; its route ended in round 18 with no edge over capacity, and its
final congestion table reads 0 on every layer.

Diagnosis
---------

The top's congestion report listed only horizontal congestion, one or two tracks over, in the spine's lowest 40 um
(y 281 to 320 um) above slices 2 and 3, where the crossbar sits and the copy, liveness and table-write wires meet
the slices' pins. The edges lay in columns at fixed x (391.0, 488.5, 504.5, 531.2, 596.2 and 720.5 um) that did not
move when the placement changed. Each column holds a pair of M5 power straps (2.7 + 5.4 k um): in the trials
below, 73% to 94% of the over-capacity edges lay in a gcell with a strap pair (57% once the via stacks sat on the
tracks). At each rail crossing, the M2-to-M5 via stack puts a 24 nm M4 pad off the M4 track grid, where it blocks
two tracks, so a strap column loses about a third of its M4 tracks. The cells themselves are not crowded there: the spine's rows are 6.2% full
(6,423 um2 of cells in 103,734 um2), the lowest bands 16 to 20%.

Trials
------

All trials started from the synthesis and floorplan of commit a50813e, ran placement, clock tree and the route
stage's global route and repair (scratch copies of the stage scripts with the one change named, 4 threads, not
kept), and were judged at global route. "First" is the count of gcell edges over the adjusted capacity after the
first route, "update" after the repair's incremental update.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed setup (ps)
     - First
     - Update
     - Setup at global route (ps)
   * - none (as top_route_03, 4 threads)
     - +28.2
     - 4 over the free tracks
     - 4 over the free tracks
     - +11.8
   * - 150 rounds of the router in place of 50
     - +28.2
     - 24
     - not run
     - not run
   * - padding of one site on every cell
     - +24.1
     - 4
     - 59
     - +23.4
   * - padding of two sites on scan flops and AO/OA gates of 6 inputs or more
     - +0.5
     - 62
     - 104
     - +27.2
   * - placement density 0.45 with one-site padding
     - +22.1
     - 76
     - not run
     - not run
   * - placement density 0.35 (0.35 with padding: 36 and 167)
     - +18.2
     - 93
     - 130
     - +25.4
   * - soft placement blockages 0.6 um wide over each M5 strap pair
     - +17.7
     - 92
     - 131
     - +18.7
   * - via stacks on the M3 and M4 tracks (add_pdn_connect -ongrid), which blocks one M4 track a rail in place of two
     - +26.5
     - 6
     - 136 (37 with a full route after it)
     - +27.7
   * - rows starting 6 um above the slices in place of 2 um (with the via stacks on track)
     - +34.3
     - 10
     - 25
     - +18.8
   * - routing-demand target of placement 0.9 (with the via stacks on track)
     - +24.0
     - 5
     - 20
     - +19.3
   * - routing-demand target 0.8 (with the via stacks on track)
     - -0.7
     - 1
     - 1
     - +13.6
   * - routing-demand target 0.8, grid as it was
     - +6.8
     - 0
     - 1
     - +5.7

Lower density and padding spread the cells, lengthened the wires and added overflow; the rows raised above the
slices moved the overflow up to the new lowest rows. Taking the repair's steps out one at a time (via stacks on
track) showed where the update's overflow comes from: without the electrical repair on global routes (1,036
buffers, many of them on the 576 nets that it flagged as running into or over the slices), the update ended at 44; without the hold repair, or without
the setup repair, at 90. The only change that brought the first route to zero was the placer's routing-demand
target: ``global_placement -routability_driven`` swells the cells of an area whose routing demand passes this
share of capacity, and at 0.8 (default 1.0) it spreads the spine's lowest rows until their routes fit.

Changes kept (commit 88d716f)
-----------------------------

- ``top_ROUTE_TARGET := 0.8`` in the Makefile, passed to placement as ``-routability_target_rc_metric``. The
  slice keeps the default; its stamps and its layout are unchanged.
- The route stage counts the edges over capacity from the router's own markers after the first route and after
  the repair's update. Where the update leaves some, the repaired netlist is routed again in full, and that route
  gives detailed routing its guides. ``reports/route_overflow.rpt`` states the three counts, and the CI flow check
  (``scripts/check_flow.py``) fails when the last one is not 0 and the pending list does not name it. The router
  writes its congestion report from the markers of the last route that stored any, so a file left from an
  earlier call in the same session could be taken for the present one; the stage clears the marker category
  before each call.
- The wider placement cost setup on the liveness inputs: hold buffers that the clock-tree and global-route stages
  had put on them left 4.0 ps of setup at the flow's end, with 52 ps of hold at FF. The top's ECO stage
  (``top_ECO_SETUP_MARGIN := 30``) now removes hold buffers from paths under 30 ps of setup at SS while at least
  15 ps of hold stays through each one at FF (``flow/hold_trim.tcl``), then sizes cells for the margin. It took
  out 56 such buffers; 3 more were refused by the tool as port buffers and stay.
- The ECO stage's 3 ps hold margin on input ports now also covers the top's APB scan input ``scan_in[8]`` in the
  shift mode, which had 0.2 ps of hold at sign-off (runs/signoff_top_01.rst).

Result
------

``make top`` on commit 88d716f, THREADS=8, from the top's placement on (the slice's placement, routing and ECO
stages ran again on the changed scripts and gave DEF, GDS, LEF and Liberty files byte-identical to those of
runs/signoff_slice_03.rst). Figures at SS with 5% OCV and 25 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top setup (ps)
     - Top hold (ps)
     - Top 03 setup (ps)
   * - placement
     - +6.8
     - n/a
     - +28.2
   * - clock tree
     - -19.8
     - +10.0
     - -22.4
   * - global route, after repair
     - -1.1
     - +8.1
     - +11.8
   * - extracted, after the ECO
     - +24.8
     - +8.6
     - +25.8

Global route, from ``reports/route_overflow.rpt``::

   bier_slice: global route overflow: 0 gcell edges after the first route, 0 after the repair's update,
     0 in the route for detailed routing
   bier_frr:   global route overflow: 0 gcell edges after the first route, 1 after the repair's update,
     0 in the route for detailed routing

Detailed routing ended with 0 violations at both levels, in the route stage and in the ECO. The later incremental
updates, which route only what the repairs on extracted wires change (the route stage's repair rounds and the
ECO, whose SLVT recovery swaps 4,777 cells and takes the wires of their nets off), end with 3 and 26 edges over
the adjusted capacity on the top, each edge still with free tracks, and the detailed router then
wires them with 0 violations; these updates are not counted as the global route above. The top's ECO moved the
SLVT share of its own cells to 24.0% (12,034 of 50,143 cells).
