First synthesis and the choice of ENGINES
=========================================

Both levels were synthesized at full size against the SS libraries (LVT, RVT and SLVT, flops in LVT) at 851 ps,
the slice with its nine SRAMs and the top with the slices as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - ENGINES
     - Cells
     - Registers
     - Cell area (um2, without SRAM)
   * - ``bier_slice``
     - 2
     - 86,490
     - 13,538
     - 10,905
   * - ``bier_slice``
     - 1
     - 46,351
     - 7,510
     - about 6,170
   * - ``bier_frr`` own logic
     - 2
     - 22,253
     - 9,189
     - 3,773

The plan estimates 72,000 instances per slice. Two engines give 86,490, 20% above the estimate, and one engine
46,351, 36% below it, so ``ENGINES`` stays at 2 in ``bier_pkg``. The unit is then about 368,000 synthesized
cells (four slices and the top), and no level passes 110,000 synthesized cells, so each level fits one sign-off
run on this machine. The top's own count is below its estimate of 26,000.

The synthesis estimate of slack (ideal clocks, wires by fan-out) was -204 ps for the slice, on the engine loop,
and -101 ps for the top, on the arbiter pointer. Both were taken up in the RTL and the layout runs that follow.
