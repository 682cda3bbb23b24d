Slice routing 01: clock gates, congestion, pins and extraction
==============================================================

The first full passes of the slice through clock tree, routing and extraction, at commit d1b5cc6 and the runs
before it.

Clock tree
----------

With the engines' clock gates where the placer left them (by the middle band, one of them 90 um from its
engine), the tree spread the registers over 313 to 509 ps, the gated enables lost 350 ps to the early gate
clock, and hold repair added 7,700 buffers. Each gate now stands in a 10 um region at the center of its
engine's band, and its enable comes from the packet count alone:

.. list-table::
   :header-rows: 1

   * - Gates
     - Tree latency (ps)
     - Setup after tree (ps)
     - Hold buffers
   * - left to the placer
     - 313 to 509
     - -135.1
     - 7,700
   * - at the band centers
     - 325 to 381
     - +23.7
     - 2,130

Congestion
----------

With the engines stacked north and south of the middle band, every wire of the south engine to the pins crossed
the north engine, and global routing ended with 2,460 overflows on M3 and M5 along one line across the slice::

   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 160% near (167.6, 167.6) um.

With the engines side by side below the middle band, the vertical layers fell to 44% (M3) and 37% (M5) and the
overflow to 0.

Pins and straps
---------------

The pins on the north edge first sat on M3 next to the power grid's via stacks and then on M5 under its straps,
which the grid draws after the pins; the router left 34 and then 124 violations on them, and extraction refused
the layout (``RCX-0577 ... faults of the layout; no parasitics are kept``). The pins now keep 0.35 um west and
0.45 um east of each strap pair, on M3 and M5 in turn, and the route ends with 0 violations.

Extraction
----------

``extract_parasitics`` alone leaves timing on no wires until the SPEF is read back, so the first final reports
(+19.0 ps setup, -12.8 ps hold) were without parasitics. With ``-for_timing`` the same database reads -81.9 ps
setup and +9.2 ps hold, which the flat timing script confirmed from the written SPEF.

Result
------

=========================  ===========
stage                      WNS (ps)
=========================  ===========
placed                     +22.4
after the tree             -11.0
on global routes           -112.0
routed and extracted       -39.7 setup, +8.5 hold
=========================  ===========

TNS -5.4 ns; 0 router violations; GDS merged with no orphan cells. The worst paths are the engine loop
(``neighbor_q`` to ``neighbor_q``) and the first neighbor of a load (``load_lowest_q`` to ``neighbor_q``); the
routed repair's first round gained 36 ps and later rounds were undone. Open: setup at SS, listed in
signoff/pending.
