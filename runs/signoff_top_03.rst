Sign-off of the top, whole run 03
=================================

``signoff run signoff/bier_frr.toml -j 10 --record`` on the top of runs/top_route_04.rst (commit 88d716f; the
commits after it up to a7e1fcb change only records and pictures), with the slices as hardened blocks, the slice's
PASS of runs/signoff_slice_03.rst beside it (the slice's GDS, LEF, Liberty and RTL are byte-identical to those
that run judged) and an empty pending list. It ran alone on the machine for 2 hours 35 minutes; the longest
checks were ``routing`` (9,288 s from the start), ``ir`` and ``drc`` (the deck on 640 of the die's 3,200
windows).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 329 s
   PASS  crossings    12 of 12 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  slack        42 of 42 items passed, 3265 s
   PASS  lvs          7 of 7 items passed, 5267 s
   PASS  power        4 of 4 items passed, 6040 s
   PASS  drc          3 of 3 items passed, 7645 s
   PASS  ir           2 of 2 items passed, 8481 s
   PASS  routing      6 of 6 items passed, 9288 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bier_frr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(An excerpt: the lines of the other 15 passing checks are left out.)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Path or place
   * - setup slack, func, SS
     - +37.8 ps (runs/signoff_top_01.rst: +19.0 ps)
     - ``live_up[178]`` to ``u_live.live_q[178]``
   * - output setup, func, SS
     - +72.1 ps
     - egress tunnel table to ``copy_encap[194]``
   * - hold slack, func, FF
     - +8.6 ps
     - ``g_slice[1].u_skid.tail[46]`` to ``tail[65]`` (SI)
   * - hold slack, shift, FF
     - +4.4 ps (runs/signoff_top_01.rst: +0.2 ps)
     - ``scan_in[8]`` to ``u_apb.hold_addr[0]`` (SI)
   * - mean clock arrival at SS, skew, clock slew at TT
     - 529.7 ps, 27.9 ps, 25.8 ps
     - top's own registers; port skew 11.0 ps at SS against 42.6 ps
   * - static IR drop, VDD / VSS
     - 8.37 mV, 1.20% / 7.96 mV, 1.14%
     - at the egress tunnel tables, limit 2%, ideal supplies on the 37 M9 pin shapes of each rail
   * - power on the workload, TT
     - 303.7 mW
     - SRAMs and slices 284.9 mW, each slice at the 61.88 mW of its own run
   * - mutants caught, all and control
     - 93.3%, 95%
     - 28 of 30, 19 of 20; survivors as in runs/bench_mutants_01.rst
   * - line and branch coverage
     - 100%, 99.2%
     - the ``test_mode`` bypass of the reset synchronizers is not taken
   * - DRC violations, router violations, opens
     - 0, 0, 0 of 54,556 signal nets
     - 319,005 deck markers in 16 rules that stock blocks break too, not judged by the check
   * - cells (size check), placed cells, utilization
     - 24,763, 50,146, 64.5%
     - the size check leaves buffers and ties aside

The figures equal those of the first run on this layout (runs/signoff_top_02.rst) wherever both have them. The
run's 17 recorded figures are in runs/signoff.csv (``--record``).
