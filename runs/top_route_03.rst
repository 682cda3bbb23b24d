Top routing 03: SLVT clock trees, linked slice chains and SLVT recovery at the top
================================================================================

The layout of top_route_02 left four own checks open: insertion delay at SS 675.1 ps against 650 ps, flat setup
-10.3 ps on a liveness input, the top's own cells at 32.0% SLVT against 28%, and sign-off's ``equiv`` and ``rtl``
at the top, which read the 32 slice ``scan_in`` pins as changed because the chains rewired them after synthesis.
Three changes answer them:

- The clock trees of both levels are built from SLVT buffers (BUFx4 to BUFx16f) in place of LVT ones. Each tree
  stage is quicker, so both the slice's own tree and the top's trunk to the slices' clock pins get shorter.
- The top's RTL links chains 0 to 7 through the slices itself (``scan_in[i]`` into slice 0, each slice's
  ``scan_out[i]`` into the next slice's ``scan_in[i]``), in the order that the stitcher used. The stitcher now
  checks these links and adds the top's own flops after slice 3. The slices' scan pins are then the same in the
  RTL and in every netlist. No functional output changes: the slices' RTL does not read ``scan_in`` with
  ``scan_en`` at 0.
- The ECO stage of the top swaps SLVT cells with setup slack to spare for their LVT twins until the top's own
  cells are 24% SLVT, keeping at least 15 ps of setup on the extracted wires (``flow/vt_recover.tcl``; the level's
  ``VT_TARGET`` in the Makefile, empty for the slice). The twins have the same outline and pins, so no wire moves.

Trial before the changes were kept: the SLVT clock trees alone, built in a separate build folder from the
placements of commit 07c2c9c, gave a routed slice at +33.3 ps (hold +7.2 ps), a routed top at +36.0 ps (hold
+7.7 ps), insertion 587.1 ps, flat setup +13.3 ps, and the top's own cells at 34.8% SLVT, which the third change
then took down.

Both levels were rebuilt with all three changes on commit a50813e (``make top``, THREADS=8, the slice from its
placement on, the top from synthesis). Flow figures at SS with 5% OCV and 25 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup (ps)
     - Slice hold (ps)
     - Top setup (ps)
     - Top hold (ps)
   * - placement
     - +29.1
     - n/a
     - +28.2
     - n/a
   * - clock tree
     - +63.4
     - +10.0
     - -22.4
     - +10.0
   * - global route
     - +50.8
     - +10.0
     - +11.8
     - +8.3
   * - extracted, after the ECO
     - +33.3
     - +7.2
     - +25.8
     - +7.6

The ECO's recovery moved 2,874 of the top's cells from SLVT to LVT, all with more than 200 ps of setup slack,
and the worst setup slack stayed at +21.2 ps on its extraction::

   vt recovery: 14369 SLVT of 47896 cells, goal 11495 (24.0%), setup margin 15 ps
   vt recovery: above 200 ps, 2874 cells to LVT, worst setup slack 21.2 ps
   vt recovery: 11495 SLVT of 47896 cells (24.00%)

Global routing ended with an overflow of 4 tracks in the slice and 52 tracks on 52 gcell edges in the top, all
in the spine, each edge one or two tracks over; detailed routing cleared them, and router violations were 0 at
both levels. The aim of no overflow before detailed routing is still not met.

Own checks on this layout (``make clocks-slice clocks-top flat-timing vt-share scan-slice scan-top
reset-x-top reset-x-slice``, and ``tools/equivalence.sh`` on each level's ``6_final.v``)::

   ss     whole block                67635     540.0     585.8    45.8  skew ok
   ss     g_slice[0].u_slice         14614     566.0     585.8    19.8  skew ok, insertion ok
   ss     bier_slice                 14614     245.8     265.7    19.8  skew ok, insertion ok
   flat timing: func  setup ss      8.5 ps MET      live_up[144] -> u_live.live_q[144]$_DFF_P_/D
   flat timing: func  hold  ff      9.0 ps MET
   flat timing: func  hold  ss     26.2 ps MET
   flat timing: shift hold  ff      1.7 ps MET      scan_in[8] -> u_apb.hold_wdata[5]$_DFFE_PP_/SI
   flat timing: shift hold  ss      9.4 ps MET
   PASS slice: SLVT 11457 of 95429 cells = 12.01% (limit 28%)
   PASS top own cells: SLVT 11495 of 47899 cells = 24.00% (limit 28%)
   PASS whole block (top and 4 slices): SLVT 57323 of 429615 cells = 13.34% (limit 28%)
   scan check passed: 9 chains, 8547 shift cycles
   equivalence: PASS bier_frr, .../bier_frr/6_final.v is equivalent to the RTL
   equivalence: PASS bier_slice, .../bier_slice/6_final.v is equivalent to the RTL

The slice's SLVT share rose from 5.9% to 12.0% with its SLVT tree. The flat shift hold at FF (+1.7 ps, a scan
input of the ``pclk`` chain) is the thinnest margin left; it is met.

Sign-off's ``equiv`` and ``rtl`` at the top, run alone on this layout (``signoff run signoff/bier_frr.toml --only
equiv,rtl``), passed and reported that nothing failed under their ``tool:`` pending rows, which were removed::

   PASS  equiv        6 of 6 items passed, 152 s
         note: nothing fails under the pending row bier_frr:equiv in signoff 1.6d: remove the row if its fault is mended
   PASS  rtl          6 of 6 items passed, 158 s

Slack left on the engines' copy-valid term for the ECO, routed slice at SS (``make eco-margin``)::

   eco margin: g_engine[0].u_engine.copy_valid$_DFF_P_/D setup slack at SS 222.5 ps
   eco margin: g_engine[1].u_engine.copy_valid$_DFF_P_/D setup slack at SS 234.3 ps

An earlier try to list the slices' pins under ``[[inserted]] ports`` (``g_slice*u_slice/scan_in*``) was refused by
sign-off: ``[[inserted]] ports: g_slice*u_slice/scan_in* matches no port of the final netlist``.

Trial not kept: the overflow at the slices' pin edge
----------------------------------------------------

Every overflowed edge of the top lies in the spine's lowest gcells, between y = 282.7 um and 289 um, just
above the slices' north edge (280.8 um), and is one or two tracks over on a horizontal layer. A soft blockage
at 50% density over the first 6.48 um of rows above the slices, tried from the floorplan on in a separate build
folder, raised the overflow from 52 to 74 tracks, still all in the gcell row at 282.7 um, and moved setup after
the tree from -22.4 to -6.8 ps and at global route from +11.8 to +22.1 ps. The crowding therefore comes from the
wires that turn into the slices' north pins, not from the density of the cells there, and the trial was not
kept.

The slice's "4 tracks" above was the last overflow line printed during the router's rounds; its global route
ended with no edge over capacity (runs/top_route_04.rst).
