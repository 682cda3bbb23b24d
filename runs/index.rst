Runs
====

One line per run that decided something. Slack is setup at SS with 5% OCV and 25 ps uncertainty, after
placement and setup repair unless the stage says otherwise; hold, overflow and DRC are filled in once the flow
reaches the clock tree and routing. Area is the placed design area reported by the placer (cells, taps and
macros).

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 8 8 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2), utilization
   * - :doc:`first_synthesis`
     - both
     - synthesis
     - -204 (slice), -101 (top)
     - -165 (slice)
     - n/a
     - n/a
     - n/a
     - 24,910 slice incl. SRAM
   * - :doc:`slice_place_01`
     - slice
     - placement
     - -390.2
     - -600.6
     - n/a
     - n/a
     - n/a
     - 27,397, 58%
   * - :doc:`slice_place_02`
     - slice
     - placement
     - -114.4
     - not kept
     - n/a
     - n/a
     - n/a
     - 27,481, 58%
   * - :doc:`slice_place_03`
     - slice
     - placement
     - -182.3
     - -5.7
     - n/a
     - n/a
     - n/a
     - 58%
   * - :doc:`top_place_01`
     - top
     - placement
     - -99.0
     - -4.7
     - n/a
     - n/a
     - n/a
     - 203,157, 64%
   * - :doc:`slice_place_04`
     - slice
     - placement
     - -2.4
     - -0.004
     - n/a
     - n/a
     - n/a
     - 56.0% at the floorplan
   * - :doc:`slice_route_01`
     - slice
     - routed, extracted, GDS
     - -39.7
     - -5.4
     - +8.5
     - 0
     - 0
     - 56.0% at the floorplan
   * - :doc:`top_place_02`
     - top
     - placement
     - +18.9
     - 0
     - n/a
     - n/a
     - n/a
     - 794.9 x 397.4 um
   * - :doc:`slice_route_02`
     - slice
     - routed, extracted, GDS
     - +61.7
     - 0
     - +4.9
     - 0
     - 0
     - 57%
   * - :doc:`top_route_01`
     - top
     - routed, extracted, GDS
     - +3.9
     - 0
     - +9.3
     - 0
     - 0
     - 64%
   * - :doc:`signoff_slice_01`
     - slice
     - sign-off, whole run, PASS
     - +73.8
     - 0
     - +4.9
     - 0
     - 0
     - 56.8%
   * - :doc:`slice_place_05`
     - slice
     - placement
     - +29.1
     - 0
     - n/a
     - n/a
     - n/a
     - 27,211, 57%
   * - :doc:`top_route_02`
     - both
     - routed, extracted, GDS
     - +3.2 (slice), +13.6 (top)
     - 0
     - +8.1 (slice), +6.0 (top)
     - 3 (slice), 81 (top) tracks
     - 0
     - 57% (slice), 64% (top)
   * - :doc:`signoff_slice_02`
     - slice
     - sign-off, whole run, PASS
     - +21.8
     - 0
     - +8.2
     - n/a
     - 0
     - 57.1%
   * - :doc:`top_route_03`
     - both
     - routed, extracted, GDS
     - +33.3 (slice), +25.8 (top)
     - 0
     - +7.2 (slice), +7.6 (top)
     - 0 (slice; 4 was a round's figure, see top_route_04), 52 (top) tracks
     - 0
     - 57% (slice), 64% (top)
   * - :doc:`signoff_slice_03`
     - slice
     - sign-off, whole run, PASS
     - +60.8
     - 0
     - +8.9
     - n/a
     - 0
     - 56.9%
   * - :doc:`bench_mutants_01`
     - both
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`signoff_top_01`
     - top
     - sign-off, whole run, PASS
     - +19.0
     - 0
     - +0.2
     - n/a
     - 0
     - 64.4%
   * - :doc:`top_route_04`
     - top
     - routed, extracted, GDS
     - +24.8
     - 0
     - +8.6
     - 0 gcell edges over capacity before detailed routing (1 after the repair's update)
     - 0
     - 65%
   * - :doc:`signoff_top_03`
     - top
     - sign-off, whole run, PASS
     - +37.8
     - 0
     - +4.4
     - n/a
     - 0
     - 64.5%
   * - :doc:`top_route_05`
     - both
     - routed, extracted, GDS
     - +9.3 (slice), +31.3 (top)
     - 0
     - +8.7 (slice), +8.2 (top)
     - 0 at both levels
     - 0
     - 56.4% at the floorplan (slice), frozen outlines
   * - :doc:`bench_mutants_02`
     - both
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`top_cell_growth`
     - top
     - cell count by purpose
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,909 to 50,476 cells
   * - :doc:`signoff_build_01`
     - both
     - clean build, sign-off: slice PASS, top run ended by the out-of-memory killer
     - +26.3 (slice)
     - 0
     - +3.8 (slice)
     - n/a
     - 0
     - 57.4% (slice)
   * - :doc:`eco_01`
     - both
     - ECO patched, routed, extracted, GDS; ECO slice sign-off, whole run, PASS
     - +9.3 (slice), +14.5 (top)
     - 0
     - +8.7 (slice), +8.2 (top)
     - n/a
     - 0
     - 28 cells added (slice), 2 resized (top)
