Design review
=============

Each row is a case that was worked through the design by hand and broke it, with its severity, the fix now in
the specification, and the testbench run or sign-off step that covers it. R1 to R6 were found on the first plan,
C1 to C5 on a second pass over the revised one, and E1 to E5 on a pass over the engine and slice changes made for
timing (lookahead search, first neighbor read in the SRAM wrappers, liveness stage in the engines, gate enable
from the packet count, reads whenever the queue holds a descriptor). Runs are named as the testbench's ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With copies queued per engine before the crossbar, eight busy engines hold about three copies per
       queue. A copy decided on new liveness then reaches the pins about 12 cycles after the change, and
       copies to a neighbor that went down keep leaving meanwhile. With one engine per slice an egress table
       write alone delays a copy to 7 cycles after the change.
     - high
     - Stream slots are reserved before the decision. The arbiter grants up to four engines a cycle, an
       engine sends a copy only in a granted cycle, and stage 5 is a plain register.
     - run ``liveness`` (changes every few cycles under eight-engine load with egress writes), checked at the
       pins, ``FIGURE liveness_latency_cycles 6``
   * - R2
     - Writing one plane at a time creates bindings that were never configured. Moving bit 7 from neighbor 4
       to 9 passes through 5 and 1, and tunnel 3 to 12 passes through 0, which drops the bit. Egress entries
       written one stream at a time mix old and new data for one neighbor.
     - high
     - A slice table write changes one position in all nine planes by a two-cycle read-modify-write. An
       egress write updates all four streams at the same edge.
     - run ``rewrite``, checking that each packet sees the old or the new binding of each bit and that
       each copy carries one consistent egress entry
   * - R3
     - Reading and loading a packet's row costs the engine one or two dead cycles, so back-to-back packets of
       one neighbor run at one copy per 2 or 3 cycles. A rate measured on an idle unit would still read 1.0.
     - high
     - The next packet's row and header are held in a second bank and take over at the last decision.
       ``engine_copy_rate`` is measured on one slice fed back to back, in the steady state.
     - run ``workload``, ``FIGURE engine_copy_rate`` with goal 1.0, and the cycle of each copy against the
       model
   * - R4
     - ``desc_ready`` and ``copy_valid`` came from flops that see the synchronous reset one or two edges after
       ``rst_n`` falls, so a descriptor offered then was accepted and lost. An engine whose clock gate closed
       at the first reset edge kept random state.
     - high
     - Both ports are ANDed with the ``rst_n`` pin, and the reset is ORed into every clock-gate enable.
     - runs ``reset_core`` and ``reset_both`` with ``desc_valid`` high at the reset, and the four-state
       simulation from a random start state
   * - R5
     - An APB read acknowledged just before a core reset returned reset data with ``pready`` and no
       ``pslverr``, because the core's read-data flops cleared while the ``pclk`` side was still capturing
       them.
     - medium
     - The acknowledge and read-data flops of the core side are not cleared by ``rst_n``. ``pslverr`` starts once
       the ``pclk`` side has seen the synchronized core reset.
     - run ``apb_reset``
   * - R6
     - Sizing the slice as "SRAMs plus cells at 56%" leaves the SRAMs out of utilization. At 15,700 um2 of
       cells that gives 42,000 um2 (150 x 280 um), which sign-off, counting macros, measures at 71%.
     - medium
     - The core area is (cells + taps + SRAMs) / 0.56, and the die is derived again for 9,500 and 15,700 um2
       of cells.
     - floorplan check in CI on the placed layout, and sign-off's ``utilisation_pct``
   * - C1
     - A descriptor with an all-zero BitString reaches an engine with nothing to decide and can hang it.
     - high
     - It is accepted and discarded at the FIFO head before engine assignment, in one head cycle, with no
       request and no copy.
     - run ``zero``
   * - C2
     - The IR-drop limit of the top covered the top cells only and left out the current that the slices draw
       through the top grid.
     - medium
     - Sign-off adds each hardened block's power, as measured in its own run, at the top by default, and the
       top's power report must show it.
     - top sign-off, power and ir
   * - C3
     - The grant latency was not defined, and engines with unequal request or grant latencies would collide on
       one stream.
     - high
     - One request stage and one grant stage in the spine for each engine, so any grant made at edge
       ``g`` meets stage 6 at ``g`` + 5. The pointer rule is specified. An egress write blocks the grants at
       ``k`` + 1 and lands at ``k`` + 6.
     - runs ``random``, ``liveness`` and ``rewrite``, cycle and stream of each copy against the model
   * - C4
     - Backup moves waiting for grants would halve the throughput of a reroute, when a neighbor is down and
       most steps send nothing.
     - medium
     - Backup moves and tunnel-0 drops advance without a grant, and only copies need one.
     - run ``backup_load``, all slices loaded and the neighbors down
   * - C5
     - An APB access caught unacknowledged by a core reset had no defined end.
     - medium
     - The ``pclk`` side ends it with ``pslverr`` once it sees the core reset, withdraws the request, and
       starts no new request until the acknowledge is low. Such a write may have taken effect.
     - run ``apb_reset``
   * - E1
     - The SRAM wrapper forms the write data from the read data, so every bit that flips on a plane's outputs
       also flips on its write-data pins with the write enable low. At 0.013 pJ a transition and 1.345 pJ a
       clock edge, two engines fetching half a row a cycle with 128 bits changing between rows draw about
       4.3 mW a macro, over the 3.5 mW that the drop analysis assumes.
     - medium
     - Fixed by the one RTL change after the freeze: the merge is ANDed with the write enable, so the write
       data is 0 outside writes. Function, ports and outline are unchanged. The workload binds three full
       rows and reads them on all four slices, so that its activity shows full-row writes and reads.
     - write-data check of the testbench's SRAM model in every run, which fails on the old wrapper
       (``tests/test_sram_checks.py``); slice sign-off ``power`` over the ``workload`` run's traffic: 3.54 to
       3.59 mW a macro at TT against 3.5 mW, an estimate from the typical-only SRAM view
       (runs/signoff_build_01.rst)
   * - E2
     - ``copy_req`` no longer leaves a flop: it compares the packet-count register and the engine's finish
       register, while the documents still called it a flop.
     - low
     - The specification and the interface say so; the slice's view times it as an output of logic.
     - slice sign-off ``slack`` (outputs at 30% of the period)
   * - E3
     - An idle engine behind its closed clock gate takes its reset one edge later than the rest of the core,
       at the fourth ``clk`` edge.
     - low
     - The specification gives the fourth edge; the 64-cycle minimum reset covers it.
     - runs ``reset_core`` and ``reset_both``; four-state check after reset
   * - E4
     - Liveness stage 2 moved into the engines, behind their clock gates, while the documents placed it at the
       slice's north edge. The copy is current only because the gate opens in a packet's load cycle.
     - low
     - Specification and interface updated; the gate's enable is the packet count, which rises at the fetch.
     - run ``liveness``; a version that skips the load-cycle capture fails 8 of 12 runs
   * - E5
     - Two table-write pulses one cycle apart at a slice would write the first value into the second row.
     - low
     - The slice's port table asks for pulses at least 3 cycles apart; the top spaces them about 58 cycles.
     - not tested at the slice's ports; the top cannot produce the case

The clock insertion delay to slice 0 was estimated near 600 ps against the 650 ps limit. That is not a fault,
but the delay is now split as 300 ps for the top, 300 ps inside a slice and 50 ps for balancing, and is measured
at the first clock tree of each level.
