Sign-off of the slice, whole run 01
===================================

``signoff run signoff/bier_slice.toml -j 4 --record`` on the slice built from commit d5c269c with the scan-output
buffers of a05f15b, started with no pending row for the slice. It ran 44 minutes, most of it in the DRC deck's
105 windows.

::

   SIGNOFF PASS bier_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / FF
     - +73.8 ps / +109.0 ps
   * - hold slack, func and shift, FF / SS
     - +4.9 ps / +23.0 ps
   * - clock latency, skew, slew at SS
     - 289.4 ps, 16.1 ps, 29.1 ps
   * - static IR drop
     - 2.31 mV, 0.33%
   * - power on the workload
     - 61.4 mW (SRAMs 55.5 mW)
   * - line and branch coverage
     - 100%, 100%
   * - mutants caught, all and control
     - 93.3%, 95%
   * - DRC violations, router violations
     - 0, 0
   * - synthesized and placed cells
     - 89,488 and 94,891; utilization 56.8%

Two whole runs before it were stopped once their verdicts were read, since the layout was to change: the first
(slice of d1b5cc6) found clock buffers inside the floorplan's regions, 40 slew misses on the scan enable's fan-out,
278 ports without a buffer and setup -42.5 ps; the second (slice of d5c269c) found three scan outputs without a
buffer. The fixes are in runs/slice_route_02.rst and commit a05f15b.

The figures went to ``runs/signoff.csv`` with ``--record``.
