ECO 01: ingress-adjacency suppression on the routed base
========================================================

The ECO revision is built by ``make eco`` from the base's routed databases of the layout of
runs/top_route_05.rst (the base of the clean sign-off build, whose DEFs are byte-identical). Its RTL is
``eco/rtl.patch`` and its model and vectors ``eco/model.patch``; both apply to a copy of the sources in
``build/eco/src``.

Patch
-----

The compare is made in the slice on the values that leave on its ports, so the engines, their registers and
their timing stay those of the base (specification, "ECO revision"). ``flow/eco_slice.tcl`` adds per engine
five XNORs of ``copy_id`` against header bits 33:29, a NAND3 and a NAND2 over them, an OA31 that gives
``copy_valid`` its port buffer's input (valid and (kind or not equal)), and an OR3, an inverter and an AND2
for the suppression that only the sticky flag reads. Status bit 1 is a scan flop placed beside the drop flag
of bit 0, on the same clock leaf net and scan enable, inserted into the drop flag's chain in front of the
flop that followed it, with a NOR2 and an OA31 for set-over-clear and the synchronous reset. The port
buffer of ``stat_flags[1]`` takes the flag through an inverter in place of the tie cell, and ``stat_clear[1]``
gets a port buffer and a delay cell. Every base cell is LOCKED around detailed placement, the wires of every
net whose pins changed are removed, and the incremental global route and detailed routing wire them again.

Two versions were tried, both on the same base:

.. list-table::
   :header-rows: 1

   * - Version
     - Slice cells added
     - Slice ``copy_valid`` port arrival (SS)
     - Top setup after the patch (SS)
   * - compare beside each engine's valid driver, LVT, XNOR-NAND-OR3-AND2
     - 27 (195 when hold repair ran on placement estimates, dropped)
     - 693.8 ps
     - -27.2 ps (``copy_valid`` of slice 0 into the spine)
   * - compare beside the port buffers, SLVT, OA31 as the last gate
     - 28
     - 636.6 ps
     - +19.2 ps on ``copy_valid``, -13.2 ps on status bit 1 of slice 0

The first version added three gate delays and a long wire to the ``copy_valid`` ports, whose path across the
top's spine (about 330 ps of buffers and wire) then missed setup. Moving the gates to the port buffers and
making the critical three SLVT gave back 57 ps. The status bit of slice 0, tied off in the base and so never
timed at the top, then missed by 13.2 ps through the top's chain of eight buffers. ``flow/eco_top.tcl`` makes
the cells on such top paths with less than 10 ps SLVT cells of the same size, which changes no place and no
wire: two buffers were swapped, and the top adds no cell. A first hold repair on placement estimates put 168
and then 484 buffers on the base's paths; it was replaced by one delay cell on the clear input, whose path
missed hold by 6.6 ps at FF on extracted wires.

Result
------

``make eco`` on the build of runs/top_route_05.rst, THREADS=8; each level's patch stage took under a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells added, resized
     - 28, 0
     - 0, 2 (to SLVT)
   * - largest move of a new cell in legalization
     - 1.6 um (21.5 um in all)
     - none
   * - router violations
     - 0
     - not rerouted
   * - setup at SS (flow)
     - +9.3 ps (base path), +161.0 ps through the patch
     - +14.5 ps (status bit 1 of slice 0)
   * - hold at FF (flow)
     - +8.7 ps func, +5.2 ps shift, +13.1 ps through the patch
     - +8.2 ps
   * - equivalence of the routed netlist to the patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - abstract (LEF) against the base's
     - identical
     - identical (``make handoff``)

Own checks on the ECO layouts (``make eco-checks``): scan shift passes on 8 slice chains (1,923 shift cycles,
one flop more on the drop flag's chain) and 9 top chains; the four-state check after reset passes on the patched
top RTL and the patched slice netlist; SLVT shares are 6.3% (slice), 24.0% (top's own cells) and 8.4% (block);
flat timing reads +13.4 ps of setup at SS, +8.2 ps of hold at FF and +6.6 ps of shift hold at FF, the same
worst paths as the base; the clock checks pass at both levels.

Bench on the ECO copy, from ``signoff run --only lock,design,bench,coverage,mutants`` on
``signoff/bier_slice_eco.toml`` and ``signoff/bier_frr_eco.toml``: all twelve runs pass, coverage 100% of
lines and branches (slice) and 100% and 99.25% (top, the reset synchronizers' test bypass), mutants 30 of 30
and 19 of 20 (slice), 29 of 30 and 19 of 20 (top). The survivors are the base's (slice 93, top 14 and 97); no
drawn mutant fell in the ECO logic, so these scores say nothing about it. Ten mutants of the ECO logic made by
hand in a scratch copy (tunnel suppressed, compare wrong, clear winning, wrong status bit, valid ignored, flag
not sticky, wrong clear bit, one engine never suppressing, valid not gated) each fail ``directed``. The ECO
vectors fail nine of the twelve runs on the base RTL.

Sign-off of the ECO slice, ``signoff run signoff/bier_slice_eco.toml -j 3 --record`` in the working copy
(the configuration of commit 6786104, on the build of this record)::

   frozen    clock_tree, ports, pins, pin_order, outline: 0 changes; except allows 1 (eco_ingress_seen_q)
   goals     eco_cells_changed 28 (at most 150); cells_moved 0 (at most 400); die_area_um2 48113 (at most 48113)
   slack     setup/func/SS 0.026262 ns; hold/func/FF 0.00378 ns
   ir        drop/VDD 0.42471 %, drop/VSS 0.46114 % (at most 1)
   mutants   all 100 %, 30 of 30; control 95 %, 19 of 20
   SIGNOFF PASS bier_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first whole run, started from an earlier configuration, failed two checks that the configuration caused: the
sign-off command cannot read the router's database (``incompatible database schema revision 0.139 > 0.129``),
so ``[frozen]`` now starts from the base's DEF, and ``record`` wants the configuration's figures in
``runs/signoff.csv`` once, which the run above wrote. The top's ECO configuration passed ``frozen`` (6 of 6,
with two buffers resized and the netlist not frozen), and lock, design, size, equiv, rtl, structure, crossings,
gatesim and placement in a run of those checks alone; ``goals`` there lacked the bench's figure, which that
run did not make.

Not run here: the ECO top's whole sign-off run, which needs the machine for about two and a half hours on its
own, and a release run.
