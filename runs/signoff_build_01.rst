Clean build 01: make signoff from a fresh clone of commit 4d8f825
=================================================================

Commit 4d8f825 carries the late write-data change (review finding E1) with its bench check, the outlines fixed
at freeze and their goals from the locked limits, the workload with full rows and power over its traffic, the
answers to the surviving mutants, the cell-growth breakdown and CI in lanes. It was cloned into an empty folder
(no ``build/``), and one command built both levels and signed them off::

   make signoff SIGNOFF_ARGS=--record

The flow ran with THREADS=8 and the sign-off command with ``-j 10``. The layout is byte-identical (DEF files and
timing views) to that of runs/top_route_05.rst. The lanes printed::

   pass  scan-slice (from 0 s, 14 s)
   pass  scan-top (from 14 s, 58 s)
   pass  reset-x-top (from 72 s, 1 s)
   pass  reset-x-slice (from 73 s, 14 s)
   pass  vt-share (from 87 s, 14 s)
   pass  flat-timing (from 101 s, 48 s)
   pass  clocks-slice (from 149 s, 11 s)
   pass  clocks-top (from 160 s, 69 s)
   pass  equivalence-slice (from 229 s, 23 s)
   pass  equivalence-top (from 252 s, 13 s)
   pass  signoff-bier_slice (from 0 s, 2016 s)
   FAIL  signoff-bier_frr (from 2016 s, 2353 s), see build/signoff-bier_frr.log
         make[1]: *** [Makefile:348: signoff-bier_frr] Killed
   1 failed

The top's run did not fail a check: the kernel's out-of-memory killer ended it 2,353 s in, with 15.8 GB
resident (``Out of memory: Killed process 9130 (python3)``, 10:29). An ECO slice sign-off run had been started
beside it nine minutes before, at normal out-of-memory priority, and the two together passed the machine's
47 GB. By then the top's run had passed lock (not applicable), design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, grid and placement; it had not reached routing, macros, drc, lvs, power, ir,
the timing checks, levels or goals. So this build gives no verdict for the top, and item 6 of the closure (one
clean build signed off at both levels) is not met. It must be repeated with nothing else beside the top's run,
or with every side run at the lowest out-of-memory priority. The ``lock`` check is not applicable in a
clone that has no locked limits beside it; the limits in ``signoff/`` were compared with the lock by the runs
made in the working copy (``PASS lock``, runs/eco_01.rst and this build's pre-checks). ``--record`` wrote both
runs' figures to ``runs/signoff.csv``, which is copied here from the clone.

Slice
-----

``SIGNOFF PASS bier_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``,
in 2,016 s::

   slack     setup/func/SS 0.026262 ns (at least 0), g_plane[4].u_sram.u_ram/rd_out[48] to g_engine[0].u_engine.nbr_q
   slack     hold/func/FF 0.003785 ns (at least 0), desc_bitstring[192] to u_fifo.bitstring_q[448]$_DFFE_PP_/D
   clocks    port_skew/func/SS/clk 0.009707 ns (at most 0.04255)
   power     total: 103.3 mW on the run test=workload, mode func, corner TT
   ir        drop/VDD: 0.42471 % (at most 1); drop/VSS: 0.46114 % (at most 1)
   mutants   all: 100 % (at least 85), 30 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   coverage  lines: 100 %, 163 of 163; branches: 100 %, 45 of 45
   goals     die_area_um2: 48113 (at most 48113)

Power is taken over the workload's traffic (48,463 to 49,176 ns), after its table writes have bound three full
rows. Each 64x256 SRAM draws 3.54 to 3.59 mW at TT there (``power/instances.tsv``: 3.16 mW internal, 0.25 to
0.30 mW on its pins, 0.13 mW leakage), against the 3.5 mW that the specification assumes for the drop analysis.
The SRAM's view is typical only, so the figure is an estimate. The drop analysis adds the specification's 3.5 mW
a macro to it (``macro_power_mw`` 63.6 of the 103.3 mW).

Top
---

No verdict; see above. Checks passed before the run was killed::

   mutants   all: 93.3 % (at least 85), 28 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
   coverage  lines: 100 %; branches: 99.2 % (the reset synchronizers' test_mode bypass)
   gatesim   24 of 24 items passed

A run of the timing, power and drop checks alone followed on the same layout, in the working copy, with nothing
else beside it (``signoff run signoff/bier_frr.toml --only power,ir,slack,clocks,electrical,sdc,constrained,
exceptions,corners,parasitics,goals -j 10``). By this record's writing, 77 minutes in, it had passed::

   PASS  electrical   13 of 13 items passed, 1947 s
   PASS  parasitics   3 of 3 items passed, 1953 s
   PASS  slack        42 of 42 items passed, 1953 s
   PASS  corners      11 of 11 items passed, 1953 s
   PASS  clocks       16 of 16 items passed, 3872 s
   PASS  exceptions   3 of 3 items passed, 3872 s
   PASS  constrained  19 of 19 items passed, 3872 s
   PASS  sdc          21 of 21 items passed, 3876 s
   PASS  power        4 of 4 items passed, 4108 s

The worst slacks in the slack check's reports are +39.6 ps of setup (func, SS), +7.7 ps of hold (func, FF) and
+6.4 ps of hold (shift, FF). The power total is printed only at the run's end, and ``ir`` and ``goals`` had
not ended; those figures, and routing, macros, drc, lvs and levels on this layout, are still to be judged in a
whole run.

Own checks
----------

All passed in the other lane, each on the build's layout:

- ``scan-slice``: 8 chains, 1,922 shift cycles; ``scan-top``: 9 chains through the slices, 8,547 cycles.
- ``reset-x-top`` and ``reset-x-slice``: the 4 control outputs known in every sample after reset.
- ``vt-share``: SLVT 6.31% of a slice, 24.00% of the top's own cells, 8.34% of the whole block (limit 28%).
- ``flat-timing``: setup +13.4 ps at SS, hold +8.2 ps at FF, shift hold +6.6 ps at FF.
- ``clocks-slice`` and ``clocks-top``: insertion at most 554.9 ps at SS (limit 650 ps), skew 32.2 ps within a
  slice and 50.3 ps across the block (limits 60 and 120 ps).
- ``equivalence-slice`` and ``equivalence-top``: EQUIVALENT.

Not run in this build: the top's checks listed above, the ECO revision (its make rules entered ``make signoff``
after this commit; see runs/eco_01.rst), ``make handoff``, and a release run.
