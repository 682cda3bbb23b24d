Bench: second answer to the surviving mutants
=============================================

The mutant check of runs/bench_mutants_01.rst left five survivors, two in the slice and three in the top. Their
reasons there came from reading the RTL. This record replaces them with a proof where one is possible and with
a precise reason where it is not. Nothing in rtl/, tb/, model/ or the specification changed. The checks are in
``scripts/prove_mutant.py``, and ``tests/test_prove_mutant.py`` runs them on the survivors and on bad inputs.
All results below are on the RTL of commit 739a1f8. The files that the checks use have no uncommitted change.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - Level, mutant
     - Change
     - Before (runs/bench_mutants_01.rst)
     - Now
   * - slice 1
     - plane 5's SRAM chip enable stuck at 1
     - listed, reads on idle cycles are unused
     - check in the SRAM macro model, see the bench
   * - slice 93
     - the table write's value register loads every cycle
     - listed, the top holds ``tw_nbr`` and ``tw_tun``
     - listed. It differs at the slice's ports but at no port of ``bier_frr``, which
       ``prove_mutant.py table-write`` proves (PASS)
   * - top 12
     - ``distance[x] > distance[e]`` stuck at 1 for e = 4, x = 5 in the arbiter
     - listed, from reading
     - proof, ``prove_mutant.py arbiter``, EQUIVALENT at every output and register of the arbiter
   * - top 14
     - clock gate of engine 0 in slice 2 open in every cycle (test enable stuck at 1)
     - listed, from reading
     - listed. No port differs, but the engine's liveness stage L2 does, so no proof is possible
   * - top 97
     - ``gate_reset_q`` inverted in the clock enable of engine 1 in slice 0
     - listed, from reading
     - listed. As top 14, and the engine can miss its first reset from some power-up states

No sign-off run was made for this record, so the counts of runs/bench_mutants_01.rst stand.

Arbiter (top 12)
----------------

The script copies ``rtl/bier_arbiter.sv`` to a scratch folder, renames the module and replaces the one
condition ``request[x] && distance[x] > distance[e]`` by a version whose compare is stuck for the single pair
(e, x) given. The other 63 pairs are left as written. Yosys reads both copies with ``read_slang``. A first
check cuts the registers into shared inputs and asks whether ``behind`` can differ at all. It can, with the
pointer at 5 and requests from engines 0, 5 and 6. The proof then makes every register of both copies an
output (``expose -dff``), so the miter compares ``grant``, ``tag``, ``pointer`` and ``request``. It runs
``sat -tempinduct`` from the zero state, which is the reset state of all four registers. The script exits 0 only
on a closed induction, 1 on a difference and 2 on anything else.

::

   [induction step 1] Solving problem with 31340 variables and 86011 clauses..
   Induction step proven: SUCCESS!
   induction closes at length 1 over outputs and registers (grant, tag, pointer, request)
   prove_mutant: EQUIVALENT, 'distance[x] > distance[e]' stuck at 1 for e = 4, x = 5

The induction closes at length 1 with no assumption on the state, so both copies stay equal from any common
state, not only from reset. No invariant is needed. The pointer has 3 bits for 8 engines, so every value is a
legal scan start. The reason is the one given before. The mutant differs only with the pointer at 5, where
engine 4 is the last in the scan. The RTL then moves the pointer to 5 after a grant to engine 4, and the mutant
leaves it at 5.

The same script finds the difference for the pair e = 4, x = 6 (exit 1, about 2 s). From reset, requests from
engines 1, 2, 3 and 5 are granted and move the pointer to 6. Requests from engines 1, 4 and 6 follow. The RTL
grants 6, 1 and 4 and moves the pointer to 5, while the mutant keeps it at 6. A Verilator build of the bench with
this mutant, in a copy of the RTL outside the repository and with the bench and vectors as they stood at the time
of this record, fails ``random`` with seed 2 (``BENCH FAIL copy on stream 0 after edge 32117 differs from its
record``) and passes ``directed``. The script also proves all eight pairs x = e + 1 (mod 8) equivalent and finds
differences for (4, 4), (5, 4), (3, 5) and (4, 0).

Table write (slice 93)
----------------------

The mutant loads ``value_q`` at every edge, while ``row_q`` and ``position_q`` keep the ``tw_valid`` enable. The
write-back then uses ``tw_nbr`` and ``tw_tun`` of the cycle after the pulse instead of those of the pulse's own
cycle. At the slice's ports this differs. For example, ``tw_valid`` with ``tw_nbr`` = 0 is followed by ``tw_nbr``
= 2 in the next cycle, and the mutant writes neighbor 2. The slice's interface asks only that pulses are at least
3 cycles apart, so this is a legal input, and no proof of equivalence for the slice is possible. The slice's
mutants are run through the top's bench, which cannot give this input.

``prove_mutant.py table-write`` proves that no port of ``bier_frr`` differs. It uses SymbiYosys with
``abc pdr``, an unbounded proof, in two steps.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Check
     - Claim
     - Result
   * - mutant against the RTL
     - Both copies of ``bier_table_write`` start from any state. After two cycles of reset, ``read`` and ``write``
       agree in every cycle, ``row`` and ``position`` in every access and ``value`` in every write, provided that
       ``tw_nbr`` and ``tw_tun`` hold for the cycle after each ``tw_valid``
     - PASS, under 1 s
   * - inputs from the top
     - ``bier_frr`` gives every slice inputs that meet this condition. The slices are replaced by checkers with
       their ports and free outputs, the table macros by free read data, and ``clk`` and ``pclk`` run freely
       against each other from any start state
     - PASS, 3 s

In the slice, ``value`` reaches only the write data of the nine plane wrappers, and a macro writes only with
``ce`` and ``we``. Hence the SRAM contents, and with them every port of ``bier_frr``, are the same. This last step
comes from the RTL and the macro model, not from the solver. Between writes the mutant can change the macros'
write-data pins only where the wrapper does not AND its write data with the write enable. The second check holds
because the core side of the APB bridge needs two edges between accesses, and because a core reset that clears the
staged fields also clears the spine's table-write pulse at the same edge. The register ``value_q`` itself differs
between writes, for example after a table write masked to another slice, since ``tw_nbr`` is shared. The
specification names the pulse and the edges of read and write-back, not this register. The mutant stays listed
because the slice's interface does not state the hold that the proof relies on. If it did, the proof would cover
the slice's own ports as well.

Engine clock gates (top 14 and top 97)
--------------------------------------

In the RTL the gate of an engine is closed only when its packet count is 0 outside reset. By then the engine
holds no packet. The gate stays open for the cycle after the last step, in which the copy register and the
finish register return to 0. Both banks have their phase and backup-found flags at 0, so an extra edge emits
nothing, steps nothing and finishes nothing. A grant still in flight meets ``emits`` = 0, and the copy register
loads 0 again. The phase, bank, ID, row and header registers hold. Only these registers change under a gate that
stays open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Change with the gate open while idle
   * - L2 (``live_q``, stage 2 of the liveness budget)
     - follows L1 in every idle cycle. The interface defines L2 only while the engine holds a packet, and the
       gate opens at the load in both designs, so every decision reads the same L2
   * - R and B (``remaining_q``, ``backup_q``)
     - lose bits only in a bank that has held no packet since power-up. From a start of zeros they stay 0. A load
       overwrites both

No port differs, but L2 is a register that the specification names and it differs whenever ``live_up``
changes in an idle cycle. A proof of equivalence at every named register is therefore not possible for either
mutant.

For top 97 the enable is ``occupancy_q[1] != 0 | ~gate_reset_q``. From the second edge after a reset's release it
is always 1, as in top 14. At the first edge of a reset the gate is open, because ``gate_reset_q`` is still 0 from
the cycle before, so every engine register with a reset takes it. From the second reset edge to the first edge
after the release the gate is closed where the RTL has it open. Only registers without a reset then hold instead
of loading, and no packet can arrive then. The exception is power-up. Suppose the top's core reset register and
slice 0's spine reset register start at 0, ``gate_reset_q`` at 1 and the count of engine 1 at 0. Then the gate
stays closed through the whole first reset, and the engine keeps its power-up phase, bank and finish registers. A
finish register at 1, for example, makes the count 3 and raises a standing ``copy_req``. This case comes from the
RTL and was not simulated. This contradicts the specification's statement that the gated registers take their
synchronous reset. The bench cannot choose a power-up state. The mutant runs start from all ones
(``+verilator+rand+reset+1`` in their repeat commands), and from all ones and from all zeros the gate opens while
the slice's reset is low. We ran the mutant build of runs/signoff_top_03.rst with ``+verilator+rand+reset+2`` and
seeds 1 to 24 on ``zero``. Every run stopped at 0 ns with ``BENCH FAIL index out of range``, with and without the
mutant, so the bench cannot yet run from a random start.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command
     - Result
   * - ``scripts/prove_mutant.py arbiter``
     - EQUIVALENT, exit 0, about 1.5 s
   * - ``scripts/prove_mutant.py arbiter --other 6``
     - NOT EQUIVALENT with the trace above, exit 1
   * - ``scripts/prove_mutant.py arbiter --other 6 --steps 2``
     - UNDECIDED, exit 2
   * - ``scripts/prove_mutant.py table-write``
     - both checks PASS, exit 0, about 5 s
   * - the same, with the spine's ``tw_valid`` stage left without reset
     - inputs from the top FAIL, exit 1
   * - the same, with ``write_q`` held after the first write
     - mutant against the RTL FAIL, exit 1
   * - ``python3 -m pytest -q tests/test_prove_mutant.py``
     - 8 passed in 14.2 s

Not run
-------

- No sign-off run. The mutant check replaces a survivor only by its own proof, so top 12 still counts as a
  survivor until a sign-off run decides it.
- No formal check of top 14 or 97 over the slice or the top. Each engine holds two banks of 256 positions with
  rows and IDs, and the slice holds nine SRAMs, so we did not attempt it.
- No bench run from a random start beyond the 24 seeds above.
- The flow's equivalence checker (tools/README.rst) was not used. It compares a netlist with its RTL, and the
  arbiter proof needed a miter of two RTL versions, which Yosys gives directly.
- The Verilator build with the (4, 6) mutant used the bench's own clock-gate and SRAM models. The arbiter
  uses neither.
