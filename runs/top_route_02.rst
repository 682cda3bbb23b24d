Top routing 02: port hold, port buffers, and two trials that were not kept
========================================================================

The top's whole sign-off run on the layout of top_route_01 failed ``slack`` on hold at eight descriptor inputs
(-1.4 ps at FF, functional and shift) and ``electrical`` on two descriptor inputs without a buffer. The ECO stage's
own extraction read those input paths as met, since the port budgets count from the mean clock arrival and that
lies a little apart in the two extractions. The ECO stage now lowers the minimum input delay of the descriptor
and liveness inputs by 3 ps while it repairs hold, which gives these port paths alone a margin. The input
buffers are kept as placed (runs/slice_place_05.rst).

Both levels were rebuilt from synthesis on commit c4a9257 (``make top``, THREADS=8, 9 minutes from the slice's
placement on). Flow figures at SS with 5% OCV and 25 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice setup (ps)
     - Top setup (ps)
     - Top hold (ps)
   * - placement
     - +29.1
     - +38.6
     - n/a
   * - clock tree
     - +43.1
     - +2.0
     - +10.0
   * - global route
     - +51.6
     - +18.1
     - +8.2
   * - extracted, after the ECO
     - +3.2
     - +13.6
     - +6.0

Global routing ended with an overflow of 3 tracks on 3 gcell edges in the slice and 81 tracks on 81 edges in the
top (``-allow_congestion``); detailed routing cleared them, and router violations were 0 at both levels. The
aim of no overflow before detailed routing is therefore not met on this layout. ``signoff run signoff/bier_frr.toml --only
slack,electrical,crossings,sdc,constrained,clocks`` on this layout passed every item but the two pending rows
that no longer had anything to hold::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row bier_frr:electrical: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row bier_frr:slack: remove the row

Both rows were removed.

Checks across the hierarchy on this layout (``make flat-timing clocks-slice clocks-top vt-share``)::

   flat timing: func  setup ss    -10.3 ps VIOLATED live_up[80] -> u_live.live_q[80]$_DFF_P_/D
   flat timing: func  hold  ff      6.0 ps MET
   flat timing: func  hold  ss     23.3 ps MET
   flat timing: shift hold  ff      5.5 ps MET      scan_in[8] -> u_apb.hold_addr[9]$_DFFE_PP_/SI
   ss     whole block                67635     614.0     675.1    61.1  skew ok
   ss     g_slice[0].u_slice         14614     657.6     675.1    17.4  skew ok, insertion OVER 650
   ss     bier_slice                 14614     291.4     308.8    17.4  skew ok, insertion ok
   FAIL top own cells: SLVT 16966 of 52999 cells = 32.01% (limit 28%)
   PASS whole block (top and 4 slices): SLVT 39722 of 436175 cells = 9.11% (limit 28%)

The flat setup miss is a port path. Flat, the port budgets count from the mean arrival over all registers,
slices' included, which lies about 20 ps later than the top's own; the top alone meets the same path.

Trials not kept
---------------

Two changes to the top's tree, run from the same placement and judged at the clock-tree stage, both made the
slices' clock pins later (arrival at SS, late):

.. list-table::
   :header-rows: 1

   * - Tree options
     - Slice clock pins (ps)
     - Setup after the tree (ps)
   * - as built
     - 380 to 393
     - +2.0
   * - BUFx24 root and buffers, 180 um between buffers
     - 476 to 482
     - +0.1
   * - 80 um between buffers
     - 552 to 562
     - +4.8

The trunk's stages are about 130 um apart and take 41 to 50 ps each at SS, which is close to what a BUFx16f
and the wide M5 to M7 wire give; neither longer nor shorter stages helped.

Power recovery in the ECO stage (``repair_timing -recover_power 100 -skip_size_down``) was run on a copy of the
routed top. With a setup margin of 10 ps it moved 16,639 cells from SLVT to LVT, and the extracted top then
read -0.3 ps of setup. With a margin of 25 ps, above the top's worst slack, it moved almost none (31.7% SLVT).
Neither was kept: the first leaves no margin for sign-off, and the SLVT share of the whole block is 9.1%.
