Sign-off of the slice, whole run 03
===================================

``signoff run signoff/bier_slice.toml -j 8 --record`` on the slice of runs/top_route_03.rst (commit a50813e, SLVT
clock tree), with an empty pending list. It ran 36 minutes; a run of the top's began 16 minutes in beside it.

::

   SIGNOFF PASS bier_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

With ``--record`` the run wrote its figures to ``runs/signoff.csv`` in place of those of run 02, whose layout had
the LVT clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - setup slack, func, SS / FF
     - +21.8 ps / +55.5 ps
     - +60.8 ps / +99.6 ps
   * - hold slack, func and shift, FF / SS
     - +8.2 ps / +25.0 ps
     - +8.9 ps / +28.0 ps
   * - mean clock arrival at SS, skew, clock slew at TT
     - 279.4 ps, 16.5 ps, 31.2 ps
     - 236.4 ps, 17.3 ps, 24.4 ps
   * - static IR drop, VDD / VSS
     - 2.30 mV, 0.33%
     - 3.67 mV, 0.52% / 3.00 mV, 0.43%
   * - power on the workload
     - 61.4 mW (SRAMs 55.5 mW)
     - 61.9 mW (SRAMs 55.5 mW, leakage 1.5 mW)
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 95,794, 57.1%
     - 95,429, 56.9%

The drop is largest at a clock buffer of the tree's fourth level, now SLVT; the limit is 1%. The DRC deck ran on
105 of the slice's 522 windows, as the command draws them. The same three mutants survived as in run 02:

- ``rtl/bier_sram_64x256.sv:26``, plane 5's chip enable stuck at 1: the SRAM then reads on idle cycles too, and
  every reader takes the data on the cycle after its own read, so no output sees it through the top's bench.
- ``rtl/bier_lowest_id.sv:26``, ``~node_found[2*i]`` stuck at 1 in engine 0's second primary bank: the priority
  tree then ORs the IDs of both halves of a node, which shows only when both halves hold set bits with different
  IDs. No run has yet put such a pattern in that bank, so this one is a miss of the bench.
- ``rtl/bier_table_write.sv:39``, the table write's value register loading every cycle: the top holds
  ``tw_nbr`` and ``tw_tun`` steady between a write's request and its write-back, so the slice's bench, which runs
  through the top, cannot tell.
