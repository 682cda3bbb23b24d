Top routing 01: slice views, ECO hold and the checks across the hierarchy
=========================================================================

The top routed against the views of the routed slice, on the flow of commit f5b96ef and later.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed setup (ps)
     - Hold (ps)
     - Router violations
     - What it showed
   * - slice pins off the top's tracks
     - n/a
     - n/a
     - stopped
     - ``DRT-0073``: 4,349 slice pins without an access point
   * - pins on tracks, abstract opened
     - -13.7
     - +8.1
     - 227
     - descriptor pins shorted to the M6 straps and the M5 straps' via stacks at the west edge
   * - pins clear of the straps
     - -23.2
     - +10.3
     - 0
     - 750 slew violations at the slices' output pins, before the slices had port buffers
   * - slice port buffers, ECO hold at a 5 ps margin
     - -101.0
     - +10.2
     - 0
     - 267 padding buffers on the descriptor inputs
   * - ECO hold just under 0
     - +36.6
     - +8.8
     - 0
     - none
   * - slice with buffered scan outputs (current)
     - +3.9
     - +9.3
     - 0
     - none

The shift mode's hold was not timed by any stage before the ECO stage learned to read it: flat timing found the
top's ``scan_in[8]`` to its first scan flop at -14.9 ps at FF; two buffers mend it (+7.2 ps).

Checks across the hierarchy on the current layout (``make flat-timing clocks-top``):

::

   flat timing: func  setup ss     -5.7 ps VIOLATED g_stream[0].u_egress.bitstring_q[82]$_DFF_P_/QN -> copy_bitstring[82]
   flat timing: func  hold  ff      7.9 ps MET
   flat timing: shift hold  ff      7.2 ps MET      scan_in[8] -> u_apb.hold_addr[8]$_DFFE_PP_/SI
   ss     whole block                67635     614.4     671.6    57.2  skew ok
   ss     g_slice[3].u_slice         14614     652.5     671.6    19.1  skew ok, insertion OVER 650

Open: flat setup on the copy outputs (-5.7 ps; the top alone, timed through the slices' views, reads +3.9 ps),
insertion delay (671.6 ps against 650 ps: the top's trunk from the northeast corner to the slices' clock pins is
about 350 ps of it), and the SLVT share of the top's own cells (33.1%, the whole block 11.4%).
