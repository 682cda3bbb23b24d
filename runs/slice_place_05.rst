Slice placement 05: repair pricing, and the port buffers kept
===========================================================

On the frozen RTL the slice placed at -81.0 ps, then -62.0 ps on a rebuild, while the stages after the tree
recovered it. The placement's setup repair started about 270 ps short after global placement and stopped early::

   [INFO RSZ-9933] Room was not short (18877 um^2 free, 143.0 % of the cells): further steps gained less than
   they cost (rows marked x).
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the
   period would stay missed.

The core is under 60% full, so the placement stage now prices 1% of the period at 20% of area (it was 1.2%) and
closes the ends within reach as well (``tools/hooks/place_settings.tcl``). The repair then resizes about 16,000
cells instead of 14,600 and ends the placement with positive slack, for 0.2% more area.

A second change kept the port buffers from being removed by repair, after two of the top's descriptor inputs
lost theirs (sign-off's ``port_buffers`` item). Keeping the output buffers as well was tried first and failed at the
top: the slices' output buffers could no longer be sized up, and the top's wires from the copy outputs reached
566 ps of slew against 320 ps. Only the input buffers are kept now.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice placed (ps)
     - Slice routed (ps)
     - Top placed (ps)
     - Top routed (ps)
     - What it showed
   * - frozen RTL, flow of d5c269c
     - -62.0
     - n/a
     - n/a
     - n/a
     - repair stopped at -75 ps, legalization ended at -62 ps
   * - repair pricing, all port buffers kept
     - +27.4
     - +85.6
     - -13.8
     - -36.9
     - slew up to 566 ps on the top's wires from the slices' copy outputs
   * - repair pricing, input buffers kept (current)
     - +29.1
     - +3.2
     - +38.6
     - +13.6
     - none; routed hold +8.1 ps (slice) and +6.0 ps (top)

All figures are the flow's own, at SS with 5% OCV and 25 ps uncertainty, from ``place_wns.rpt`` and
``final_wns.rpt`` of builds at THREADS=8 on the commits 4ab5f57 and c4a9257. The routed slice's worst path now
starts at an SRAM whose read data reach an engine register over a long wire (about 500 ps of wire delay at SS);
it meets setup by 3.2 ps in the flow and by 21.8 ps at sign-off.
