Slice routing 02: port buffers, repair margins, regions dropped before the tree
===============================================================================

Sign-off's first whole run of the slice (not kept: it was stopped once its verdicts were read, since the layout
was to change) found three things that the flow did not see::

   FAIL  placement  fail legal: check_placement: region placement (4): clkbuf_0_clk, clkbuf_leaf_0_clk and 2 more
   FAIL  electrical fail slew/func/SS: 40 pins over; worst load_slew21295/A 0.373 ns (at most 0.32)
                    fail port_buffers: 278 ports meet logic with no buffer or pad between
   OPEN  slack      fail setup/func/SS: -0.042532 ns, load_lowest_q[0]$_DFF_P_/QN to g_engine[0].u_engine.neighbor_q[103]

Fixes: every data port gets a buffer of its own (BUFx4 on inputs, BUFx8 on outputs), repair keeps 10% of the slew
and capacitance limits in hand (5% in the ECO stage, which also frees scan_en and test_mode), and the floorplan's
regions are dropped before the tree, whose buffers belong to none. The same run's setup miss, -42.5 ps, agreed
with the flow's -39.7 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (ps)
     - After (ps)
   * - placed
     - +22.4
     - -91.2
   * - after the tree
     - -11.0
     - +27.4
   * - on global routes
     - -112.0
     - +47.2
   * - routed and extracted, setup / hold
     - -39.7 / +8.5
     - +61.7 / +4.9 (shift) and +10.1 (func)

The placed figure is worse because repair at placement again gave up early (RSZ-9960) on the engine loop; the
stage after the tree, with the regions gone and a 30 ps setup margin, recovers it. 0 router violations and 0 slew
or capacitance violations after extraction; scan shift of all 8 chains passes on the routed netlist, and the
routed netlist is proved equivalent to the RTL.
