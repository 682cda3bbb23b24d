Integration notes
=================

``bier_frr`` is delivered as a hard block of 794.880 x 397.440 um in ASAP7 with its four ``bier_slice`` blocks
placed inside. Signals use M1 to M7, and M8 and M9 carry the supply. Two revisions ship, the base and the ECO
revision with ingress-adjacency suppression. They have the same outline, pins and pin order, so one chip
floorplan serves both. The ports, registers and cycle timing are given in ``interface.rst``.

Deliverables
------------

``make handoff`` packs both revisions of the build into ``build/handoff/base`` and ``build/handoff/eco``, with
a folder for each level. It starts no layout stage, so the files are those of the layout that was built.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``bier_frr.odb``, ``bier_slice.odb``
     - routed database
   * - ``bier_frr.gds``
     - the block's layout, with the slices' and cells' layouts merged in
   * - ``bier_frr.v``, ``bier_slice.v``
     - routed netlist with the scan chains stitched
   * - ``bier_frr.lef``, ``bier_slice.lef``
     - abstract, with one obstruction over the whole block on each layer in use
   * - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - timing model of each corner
   * - ``*_ss.spef``, ``*_tt.spef``, ``*_ff.spef``
     - parasitics of each corner
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints of each mode

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

Notes on the views:

- ASAP7 has one set of RC rules, so each level is extracted once. The SPEF files of the three corners are
  copies of that extraction.
- Each timing model is written in a session of its own corner, with the slices' models of the same corner,
  for the ``func`` mode and from the constraints without ``set_driving_cell``. The model writer leaves out
  exceptions given with ``-to`` or ``-through``, so the model is tighter than the SDC on the reset bounds to
  the gated outputs and on the scan outputs, which ``func`` cuts.
- Each SDC is written by the timer from ``constraints/bier_frr.sdc`` (or ``bier_slice.sdc``) in a session of
  its mode, with propagated clocks and extracted wires. Every port budget is anchored at the clock pin of a
  register at the mean clock arrival (``-reference_pin``), so the files source no helper script.
- The slice's files serve hierarchical timing and checks. ``bier_frr.gds`` already holds the slices.

Pins
----

Every signal pin of the block lies on the north, east or west edge, and none on the south edge.
``doc/pin_order_bier_frr.csv`` and ``doc/pin_order_bier_slice.csv`` list each signal pin with its edge,
layer, position and order along the edge. Positions are pin centres, counted from the west end of the north
edge and from the south end of the east and west edges. ``scripts/pin_order.py`` writes these files from the
base's final DEF (``make pin-order``), and ``make handoff`` compares the DEF of each level of both revisions with
them and stops on any difference.

.. list-table:: Pins of ``bier_frr``
   :header-rows: 1
   :widths: 40 8 8 12 32

   * - Ports
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - ``desc_valid``, ``desc_ready``, ``desc_header``, ``desc_bitstring``
     - 1,192
     - W
     - M4, M6
     - 282.828 to 388.624
   * - ``copy_valid``, ``copy_kind``, ``copy_id``, ``copy_header``, ``copy_bitstring``, ``copy_encap``
     - 1,468
     - E
     - M4, M6
     - 5.264 to 323.344
   * - ``live_up``
     - 256
     - N
     - M5, M7
     - 382.224 to 414.828
   * - ``pclk``, ``presetn`` and the APB port
     - 87
     - N
     - M5, M7
     - 673.296 to 723.216
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 20
     - N
     - M5, M7
     - 728.268 to 756.396
   * - ``rst_n``
     - 1
     - N
     - M5
     - 733.260
   * - ``clk``
     - 1
     - N
     - M7
     - 792.912

The slice's pins all lie on its north edge, on M3 and M5, and are reached from the top's spine.

.. list-table:: Pins of ``bier_slice``
   :header-rows: 1
   :widths: 56 10 34

   * - Ports
     - Pins
     - Position (um)
   * - ``desc_valid``, ``desc_ready``, ``desc_header``, ``desc_bitstring``
     - 298
     - 22.764 to 36.588
   * - ``live_up``
     - 256
     - 51.633 to 66.393
   * - ``copy_*``, ``copy_req``, ``copy_grant``
     - 610
     - 66.444 to 129.465
   * - ``clk``
     - 1
     - 85.692
   * - ``tw_valid``, ``tw_row``, ``tw_bit``, ``tw_nbr``, ``tw_tun``
     - 24
     - 137.385 to 138.321
   * - ``stat_flags``, ``stat_clear``
     - 8
     - 145.356 to 153.324
   * - ``rst_n``
     - 1
     - 153.369
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - 161.361 to 169.281

Clock
-----

``clk`` enters on M7 at the northeast corner, 2 um from the east edge, where the chip's clock spine is expected
to end. Its tree runs west along the spine and taps the clock pin of each slice. ``pclk`` enters on M7 at
677.136 um on the north edge and clocks only the APB side of the bridge, whose short tree is given in the
timing models. The chip's tree should be balanced against the insertion delay below.

The figures come from two runs. Run 03 of the top's sign-off (runs/signoff_top_03.rst) judged the layout of
commit 88d716f. The own clock check (``make clocks-top``, ``build/flat/clocks_top.log``) ran on the current
build, whose base is the layout of commit 4d94642. Both will be taken again from the clean build.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure, ``clk``
     - Limit
     - Sign-off run 03
     - ``make clocks-top``
   * - insertion delay at SS, all registers
     - 650 ps
     -
     - 504.6 to 554.9 ps
   * - insertion delay at FF, all registers
     -
     -
     - 355.5 to 401.2 ps
   * - mean clock arrival at SS, own registers of the top
     -
     - 529.7 ps
     -
   * - skew at SS across the block
     - 120 ps
     -
     - 50.3 ps
   * - skew at SS within a slice
     - 60 ps
     -
     - 32.2 ps
   * - skew at SS, own registers of the top
     -
     - 27.9 ps
     - 21.8 ps
   * - skew at SS between registers on port paths
     - 42.6 ps
     - 11.0 ps
     -
   * - clock slew at TT
     - 60 ps
     - 25.8 ps
     -

The clock check gives the same figures in ``func`` and ``shift``.

Port budgets
------------

The views assume that the chip's logic takes the stated share of the clock period outside the block
(``signoff/bier_frr.limits.toml``, ``constraints/bier_frr.sdc``). The minimum delay is 0 on every port. Delays
count from the mean clock arrival at the block's registers. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and
each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 12 14 14 18

   * - Ports
     - Clock
     - Input
     - Output
     - Outside, ``func``
   * - ``desc_*``
     - ``clk``
     - 45%
     - 45%
     - 383 ps
   * - ``copy_*``
     - ``clk``
     -
     - 50%
     - 426 ps
   * - ``live_up``
     - ``clk``
     - 55%
     -
     - 468 ps
   * - APB port
     - ``pclk``
     - 40%
     - 40%
     - 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40%
     - 40%
     - cut, 4 ns in ``shift``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 40%
     - 40%
     - cut, 4 ns in ``shift``
   * - ``scan_en``, ``test_mode``
     - both
     - 40% of each
     -
     - 340 ps and 4 ns

In ``shift`` both clocks run at 10 ns with the same shares. ``rst_n`` and ``presetn`` are asynchronous and have no
input delay. A path from either pin must reach every register within one period of the clock it resets, and a
gated output (``desc_ready`` and ``copy_*`` for ``rst_n``, the APB outputs for ``presetn``) within that period
plus the output's budget.

Inside the block each slice port keeps 70% of the period, since the top takes 30% (255 ps) outside the slice,
and ``live_up`` keeps 50% (``signoff/bier_slice.toml``). The slices' views assume the same driver and load.

Power
-----

The block's supply pins are its M9 straps. Each rail has 37 vertical straps, 1.6 um wide at a pitch of 21.6 um
over the full height, with ``VSS`` centred at x = 2.0 + 21.6 k um and ``VDD`` at x = 5.2 + 21.6 k um (k = 0 to
36). The chip's bumps or grid must reach every one of them. M8 holds 19 horizontal straps a rail with the same
width and pitch (``VSS`` at y = 2.0 + 21.6 k um, ``VDD`` at 5.2 + 21.6 k um), which end on the east and west edges.
The shapes of the other supply layers that reach the edges are the ends of the block's own rails and straps and
are not meant for connection.

Below the mesh, M7 straps 0.544 um wide at a pitch of 10.8 um land on the slices' supply pins, which are
their M6 straps (0.288 um wide at a pitch of 5.4 um). The top's own rows have M1 and M2 rails under M5 and M6
straps, as the slices do (``flow/top_pdn.tcl``, ``flow/slice_pdn.tcl``).

The static drop limit of 3% per rail is shared, 2% for the top from M9 to the slice pins and 1% inside a slice.
The analysis holds each M9 strap at an ideal supply, so the drop of the chip's grid, bumps and package comes on
top.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Figure
     - Limit
     - Value
     - Run
   * - static drop, top, ``VDD`` / ``VSS``
     - 2%
     - 1.20% / 1.14% (8.37 mV / 7.96 mV)
     - sign-off, top, run 03
   * - static drop, slice, ``VDD`` / ``VSS``
     - 1%
     - 0.52% / 0.43% (3.67 mV / 3.00 mV)
     - sign-off, slice, run 03
   * - power on the workload at TT, block
     -
     - 303.7 mW, SRAMs and slices 284.9 mW
     - sign-off, top, run 03
   * - power on the workload at TT, one slice
     -
     - 61.9 mW, SRAMs 55.5 mW
     - sign-off, slice, run 03

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own
domain. ``desc_ready`` and ``copy_valid`` are forced low by the ``rst_n`` pin itself, and ``pready`` by the
``presetn`` pin. Either reset may be asserted alone or with the other, in any order. At power-up both resets
must be asserted. Neither clears the SRAMs.

=============  ==============================================
Reset          Minimum low time
=============  ==============================================
``rst_n``      64 ``clk`` cycles and 4 ``pclk`` cycles
``presetn``    4 ``pclk`` cycles
=============  ==============================================

After ``rst_n`` rises, ``desc_ready`` rises after the fourth ``clk`` edge, so the first descriptor can be taken
at the fifth. After ``presetn`` rises, the ``pclk`` side raises its first request to the core at the fifth
``pclk`` edge at the earliest, and an access offered earlier waits.

Scan and test mode
------------------

Every flop is a scan flop except those of the reset synchronizers, and no scan flop has an asynchronous
reset. In the ``shift``
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``scan_en`` opens the clock gates
through their test enable, and ``test_mode`` bypasses the reset synchronizers, so the reset pins drive the
resets directly and must be held steady while the chains shift. In operation ``test_mode`` must be tied to 0.

==========  ==========  ==============================================================================
Chains      Clock       Path
==========  ==========  ==============================================================================
0 to 7      ``clk``     ``scan_in[i]``, chain ``i`` of slices 0 to 3 from west to east, the top's own
                        ``clk`` flops, ``scan_out[i]``
8           ``pclk``    ``scan_in[8]``, the top's own ``pclk`` flops, ``scan_out[8]``
==========  ==========  ==============================================================================

The slices' chains are linked in the RTL. The flow stitches the top's own flops by location after the first
global placement (``flow/scan_stitch.tcl``), and no chain ends on the first stage of a synchronizer. The order
of the flops in each chain is that of the delivered netlist of the revision.

ECO revision
------------

The ECO revision keeps every port, pin, register address and field of the base. Its abstracts are those of the
base at both levels (the LEF files of ``make handoff`` on the current build are identical), and ``make handoff``
checks that both revisions keep the committed pin order.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Item
     - Base
     - ECO revision
   * - ``STATUS`` bit 4s+1 (``SUPPRESS``\ s)
     - reads 0
     - sticky flag of slice ``s``, set by a suppressed copy and cleared by ``STATUS_CLEAR`` bit 4s+1 or
       ``rst_n``; a set at the same edge as a clear wins
   * - ``copy_valid`` of a primary copy whose neighbor equals header bits [33:29]
     - 1
     - 0, and the stream slot that the copy was granted stays empty
   * - other fields of that copy at the slice's pins
     - 0 with ``copy_valid`` 0
     - not cleared, but the top never selects them, so the top's copy pins show 0 as in the base
   * - scan
     -
     - one flop more (``eco_ingress_seen_q``) in the slice chain that holds the drop flag, and four more in
       the top's chain through it
   * - timing models
     -
     - new arcs on ``stat_flags[1]`` and changed ones on ``copy_valid`` in the slice's model, which the top's
       models take up

The cycle timing of the flag is given in ``interface.rst`` ("ECO revision"). Test patterns must be generated
on the netlist of the revision that goes on the chip.

Estimates
---------

The three SRAMs (64x256 in the slices, 256x34 and 128x64 in the egress tables) have typical views only. At SS
and FF the constraints derate their arcs by 10% each way, so the following rest on those views and are
estimates:

- every path into or out of an SRAM, at SS and FF, in the flow, in sign-off and in the delivered timing models
  (the row fetch in each slice, and ``copy_encap``, which leaves the egress tables through a select and a gate);
- the power figures above, whose SRAM share comes from the typical views;
- the static drop figures above, for which each 64x256 SRAM counts 3.5 mW and each egress table 2 mW.

The sign-off runs named above judged earlier layouts than the current build, and the top's run judged the
base only. No sign-off run of the ECO revision is recorded yet.
