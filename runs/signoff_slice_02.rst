Sign-off of the slice, whole run 02
===================================

``signoff run signoff/bier_slice.toml -j 8 --record`` on the slice built from commit c4a9257, with no pending row
for the slice. It ran 45 minutes, beside a run of the top's from minute 22 on.

::

   SIGNOFF PASS bier_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A whole run without ``--record`` on the same layout came just before it. All 27 checks passed but ``record``,
which held the run to the figures of run 01::

   FAIL  record       17 of 18 items passed
         fail setup_slack_ns: 0.021839, recorded as 0.073797 (within 0.017)

The slack moved with the new layout (runs/slice_place_05.rst), so the second run wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - setup slack, func, SS / FF
     - +73.8 ps / +109.0 ps
     - +21.8 ps / +55.5 ps
   * - hold slack, func and shift, FF / SS
     - +4.9 ps / +23.0 ps
     - +8.2 ps / +25.0 ps
   * - clock latency, skew, slew at SS
     - 289.4 ps, 16.1 ps, 29.1 ps
     - 279.4 ps, 16.5 ps, 31.2 ps
   * - static IR drop
     - 2.31 mV, 0.33%
     - 2.30 mV, 0.33%
   * - power on the workload
     - 61.4 mW (SRAMs 55.5 mW)
     - 61.4 mW (SRAMs 55.5 mW)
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
     - 94,891, 56.8%
     - 95,794, 57.1%

The DRC deck ran on 105 of the slice's 522 windows, as the command draws them.
