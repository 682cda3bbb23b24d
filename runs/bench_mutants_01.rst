Bench: answers to the surviving mutants
=======================================

The whole sign-off runs of the slice (runs/signoff_slice_03.rst) and of the top left three and four survivors.
We looked at each one. Where an input sequence could make an output differ, we extended an existing run with
it, because the bench already has the twelve runs that it may have. The expectations still come from the model
through ``model/gen_cases.py``. That generator now refuses to write a file if the model shows that the new
stimulus misses what it is meant to reach.

- ``directed`` adds a sweep of the lowest-ID searches. A new row binds position b to neighbor b mod 32 and tunnel
  b mod 16. It gets 32 packets of 16 positions each, every window led by the position below it, and 15 packets
  of three bits over the upper tree nodes. Each packet goes four times to every slice, once with all the row's
  neighbors up and once with all of them down. Every node of both search trees, in both banks of every engine,
  then sees a search whose lowest bit is in its lower half while its upper half holds a bit with a different
  ID. The only exception is the node over positions 0 and 1, which no input can reach.
- ``random`` with seed 1 takes every neighbor of its fully bound row down and sends each position alone, four
  packets in a row per slice. All 4,096 combinations of engine, bank and position then move a single bit to
  the backup loop.
- ``random`` with seed 2 steps the arbiter's pointer so that engine e + 1 leads engines x and e on the streams in
  48 steps.

The twelve runs together took about 17 s before and 18.4 s (slice) and 20.3 s (top) after, as sign-off's
``rtl_simulation_s`` reads them on a shared machine, against the limit of 40 s. Mutants on commit 3fa2301, from the CI steps ``signoff run --only lock,design,bench,mutants,coverage`` on a
fresh clone::

   bier_slice  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught
   bier_frr    all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
               control 95 % (at least 70), 19 of 20 caught (1 set aside)

Before, the slice had 28 of 30 and the top 27 of 30, both with 19 of 20 in control logic.

Mutants still surviving, and why no run catches them:

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Why no output differs
   * - slice 1
     - plane 5's SRAM chip enable stuck at 1
     - The SRAM also reads on idle cycles. Every reader takes the data on the cycle after its own read.
   * - slice 93
     - the table write's value register loads every cycle
     - The top holds ``tw_nbr`` and ``tw_tun`` steady from a write's request to its write-back, because the next
       APB access comes only after the synchronizers. A bench of the slice alone could catch it. The sign-off
       runs the slice through the top.
   * - top 12
     - ``distance[x] > distance[e]`` stuck at 1 for e = 4, x = 5 in the arbiter
     - Engine 5 comes before engine 4 only when the pointer is at 5, and a grant to engine 4 then moves the
       pointer to 5, where it already is.
   * - top 14
     - an engine clock gate's test enable stuck at 1
     - An engine with no packet holds nothing that an output reads. Its clock running changes only registers that
       the next load overwrites.
   * - top 97
     - ``gate_reset_q`` inverted in an engine's clock enable
     - Outside reset the gate is open, which is the case above. In reset it still opens on the first edge, and
       after reset it opens before a packet can reach the engine.

The reasons for slice 1 and 93 and for top 12, 14 and 97 come from reading the RTL, the specification and the
model. None of them is proved, so they are listed here as weaknesses of the bench. Branch coverage at the top is
99.2%. The ``test_mode`` bypass in ``rtl/bier_reset_sync.sv`` is never taken, because the functional bench holds
``test_mode`` at 0.
