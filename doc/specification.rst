BIER fast-reroute replication unit
==================================

The unit replicates BIER packets for four packet pipelines of the router. Each pipeline feeds one slice
(``bier_slice``) with packet descriptors. The slice reads the packet's forwarding row from nine SRAMs and
hands the packet to one of its replication engines, and an engine emits at most one copy per cycle. The top
(``bier_frr``) collects the copies of all engines through an 8-to-4 crossbar onto four egress streams, adds
the adjacency entry or the tunnel header from the tables of that stream, and drives the copies out on the east
edge. A 256-bit liveness vector from the link monitor decides for each neighbor whether its bits leave as a
primary copy or move to the backup tunnel of that neighbor.

The chip carries two units. We close the unit in ASAP7 at 1.175 GHz (851 ps) at SS, 0.63 V and 100 C with
5% OCV, and check hold also at FF. The ports, the registers and the cycle timing that verification works from
are given in ``interface.rst``. Figures marked *estimate* are replaced by the first synthesis and placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Name
     - Notes
   * - top level
     - ``bier_frr``
     - one instance per unit, about 26,000 instances outside the slices (estimate), 8 SRAMs
   * - partition
     - ``bier_slice``
     - hardened, placed as ``g_slice[0].u_slice`` to ``g_slice[3].u_slice``, about 72,000 instances (estimate), 9 SRAMs
   * - core clock
     - ``clk``
     - 851 ps in ``func``, 10 ns in ``shift``
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``, top only
   * - core reset
     - ``rst_n``
     - asserted asynchronously, released through a synchronizer
   * - APB reset
     - ``presetn``
     - asserted asynchronously, released through a synchronizer in the ``pclk`` domain
   * - modes
     - ``func``, ``shift``
     - ``shift`` has ``scan_en`` = 1 and ``test_mode`` = 1
   * - engines per slice
     - ``ENGINES``
     - in ``bier_pkg``, 2 planned, 1 accepted

``ENGINES`` is set once from the first synthesis and is not overridden where the slice is instantiated.
With one engine per slice the unit drops to about 185,000 instances and half the peak copy rate.

Function
--------

A descriptor carries a 256-bit BitString and a 40-bit header.

==========  =====================
Bits        Header field
==========  =====================
[39:37]     sub-domain ``sd``
[36:34]     set
[33:29]     ingress adjacency
[28:0]      packet handle
==========  =====================

The row address is {``sd``, set}, so the 64 rows cover 8 sub-domains of 8 sets. A row is spread over nine
64x256 SRAMs called planes, each holding one bit of an identifier for all 256 bit positions. Planes 0 to 4
hold the 5-bit primary neighbor ``nbr[b]`` of bit position ``b`` (plane ``k`` holds its bit ``k``), and
planes 5 to 8 hold the 4-bit backup tunnel ``tun[b]`` (plane 5 + ``k`` holds its bit ``k``). Liveness bit
``sd`` x 32 + ``N`` is 1 when neighbor ``N`` of sub-domain ``sd`` is up.

An engine works on one packet at a time with two masks, the remaining primary bits ``R`` (initially the
BitString) and the backup bits ``B`` (initially 0). Each step takes one cycle.

- Primary step, while ``R`` is not 0. Take the lowest set bit of ``R`` and its neighbor ``N``, and form the
  mask ``m`` of all bits of ``R`` bound to ``N``. If ``N`` is up, ``m`` leaves as a primary copy to ``N``.
  If ``N`` is down, ``m`` is added to ``B`` and no copy leaves (a backup move). In both cases ``m`` is
  cleared from ``R``.
- Backup step, once ``R`` is 0 and while ``B`` is not. Take the lowest set bit of ``B`` and its tunnel
  ``T``, and form the mask ``m`` of all bits of ``B`` bound to ``T``. The mask leaves as one tunnel copy to
  ``T`` and is cleared from ``B``. Tunnel 0 means that no backup exists, so ``m`` is dropped and the sticky
  drop flag of the slice is set.

Each bit of a packet therefore leaves in exactly one copy, primary or tunnel, or is dropped on tunnel 0.
The loop may be built in any logic form, but each copy must leave on the cycle that the reference model
(``model/bier_model.py``) gives.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Copy field
     - Width
     - Content
   * - ``kind``
     - 1
     - 0 for a primary copy, 1 for a tunnel copy
   * - ``id``
     - 5
     - neighbor ``N``, or tunnel ``T`` with a leading 0
   * - ``header``
     - 40
     - the descriptor's header
   * - ``bitstring``
     - 256
     - the mask ``m``
   * - ``encap``
     - 64
     - added at the egress stage, the 34-bit adjacency entry ``sd`` x 32 + ``N`` in [33:0] for a primary
       copy, or the tunnel header ``sd`` x 16 + ``T`` for a tunnel copy

A descriptor whose BitString is all zero is accepted at the pins and discarded at the head of the slice FIFO.
It costs one head cycle and causes no row fetch, no engine request and no copy. Without this rule such a
packet would reach an engine with nothing to decide and hold it.

Slice
-----

The slice contains the descriptor FIFO, the row fetch from its nine SRAMs, the engines, the table-write logic,
its liveness stage and its status flags.

Descriptor FIFO
    The FIFO has four entries and drives ``desc_ready`` from a flop, high while it holds fewer. A zero
    flag is computed for each BitString as it enters, so that the decision at the head uses registered
    state only.

Row fetch and engine assignment
    The head is fetched when an engine holds fewer than two packets and the SRAMs are not reserved by a
    table write. The planes read the head's row in every cycle in which the FIFO holds a descriptor and no
    table write uses them, so that their enable does not wait for the engine choice; this costs read power
    while a head waits for an engine. All nine planes are read in one access, the head pops at the same edge, and the packet is
    committed to the engine that holds the fewest packets, the lowest index on a tie. The 2,304-bit row
    enters that engine one edge later.

Engines
    An engine holds two packets, the active one and the next one, each in a bank of row, ``R`` and ``B``
    registers. Each bank also keeps the ID of its lowest remaining primary bit and of its lowest backup bit in
    registers, a copy per 16 bit positions, so that a decision compares the row against registers and searches
    only for the ID of the next decision. A loaded packet takes its first ID from the row planes: the head's
    lowest bit is found a cycle ahead, and each neighbor plane reads its ID bit at that position. When the active packet makes its last decision the engine switches banks, so the next
    packet decides on the following edge with no dead cycle between packets. The first decision of a packet
    comes two edges after its fetch at the earliest. The request of an engine (``copy_req``) is high while it
    holds a packet or has one committed to it, and its copy register is stage 3 of the copy path.

Table writes
    A table write sets the neighbor and the tunnel of one bit position in one row together. The SRAMs have
    no write mask, so the slice reads all nine planes of that row and writes them back on the next cycle
    with the position replaced, and row fetch waits for those two cycles. A packet fetched before the read
    sees the old binding of each bit, and one fetched after the write sees the new one. Rows already
    loaded into an engine are copies and are not disturbed. Writing one plane at a time instead would pass
    through neighbors and tunnels that were never configured, tunnel 0 among them.

Plane wrappers
    Each plane sits in a wrapper (``bier_sram_64x256``) beside the macro's pins. It forms the write data from
    the row on the plane's outputs with the written position replaced, and a neighbor plane's wrapper also
    reads the ID bit at the head's lowest position. The write data is ANDed with the write enable, so it is 0
    at every edge without a write and reads do not toggle the write-data pins. This AND is the one change
    made after the RTL freeze (see RTL freeze), and it leaves the function, the ports and the outline as they
    were.

Plane enables
    The nine planes share one chip enable, one write enable and one address. The chip enable is high before
    an edge when the slice is out of reset and either its FIFO holds a descriptor (a zero BitString
    included) or a table write reads or writes the planes at that edge. It is low at every other edge,
    whatever the engines hold, since a loaded packet keeps its own copy of the row. The write enable is high
    only at the write edge of a table write. A unit with no descriptor in any FIFO and no table write under
    way therefore enables no plane.

Liveness and status
    Each engine registers ``live_up`` from the liveness register of the top (stage 2), and reads its own copy.
    The copy sits behind the engine's clock gate; the gate opens in the cycle in which a packet is loaded, one
    cycle before the packet's first decision, so the copy is current whenever a decision reads it. Status bit 0 is a sticky flag that a tunnel-0 drop sets and a pulse on
    ``stat_clear[0]`` clears, and a set at the same edge as a clear wins. Bits 1 to 3 read 0 in the base
    revision.

Top
---

The spine is the logic region of the top along the north edge, above the slices. From west to east it holds a
two-entry skid buffer per slice (so ``desc_ready`` leaves a flop beside the west edge), the liveness
register, a request, grant and copy stage for each engine, the table-write and status buses, the APB bridge
and registers, and the reset distribution. The arbiter and the crossbar stages sit at its east end. The east
column below it holds the four egress streams, each with a 256x34 adjacency table, a 128x64 tunnel-header
table and its copy flops beside the pins of that stream.

Slot reservation
    A copy never queues, because its stream slot is reserved before the copy is decided. An engine requests
    while it holds a packet or has one committed to it. The request is formed from the slice's packet-count register and the
    engine's finish register, and registered once more in the spine. In each cycle the arbiter scans the engines starting at its pointer ``p`` (``p``, ``p`` + 1, and
    so on, modulo the number of engines) and grants the first four that request, or fewer. The first grant of
    the cycle owns stream 0, the second stream 1, and so on. The pointer then moves to one past the last granted
    engine, and stays where it is in a cycle without grants. Each grant is registered in the arbiter and once
    more in the spine, and reaches the engine for its decision two edges after it is made. A copy step advances
    only in a granted cycle. A backup move and a tunnel-0 drop advance without a grant, since they send nothing.
    A grant that finds no copy to send leaves its slot empty.

    Each engine has one request stage and one grant stage in the spine, whatever its distance from the
    arbiter. A grant made at edge ``g`` therefore meets stage 6 at edge ``g`` + 5 whichever engine it went
    to, and the grants of one edge cannot collide on a stream. A request raised after edge ``t`` can first
    be used by a decision at edge ``t`` + 4.

Crossbar and egress
    A copy passes the spine copy stage (stage 4), the crossbar stage (stage 5) and the egress stage of its
    stream (stage 6). The stream tag of each grant travels beside the copy path on the top side. Stage 6
    of stream ``i`` takes the stage-5 entry whose tag is ``i`` and reads the adjacency or tunnel table of
    that stream at the same edge. The other copy fields leave stage 6 from flops, and ``copy_encap`` comes
    straight from the SRAM output through a select and a gate.

Egress table writes
    The four streams hold identical tables, so any copy can use any stream. A write updates the entry in
    all four streams at the same edge, which keeps the streams equal at all times. The arbiter grants
    nothing at the edge after the write is accepted, and that frees the slot of the cycle in which the write
    reaches the SRAMs five edges later.

APB bridge
    APB accesses cross to ``clk`` through a request and acknowledge handshake with two-flop synchronizers
    in both directions. Address, data and direction are held stable while the request is pending and are
    read by the core side only after it has seen the request, so they form a qualified crossing. All
    configuration lives in the ``clk`` domain. The acknowledge and read-data flops of the core side are
    not cleared by the core reset, so that an access already acknowledged completes with its data.

Liveness budget
---------------

A liveness change must reach the first copy that honors it within 6 core cycles, pin to pin. We meet it with
six register stages from the liveness pins to the copy pins, counting the capturing and the launching
register. Edges are given relative to the decision edge ``n`` of a copy.

.. list-table::
   :header-rows: 1
   :widths: 8 44 30 18

   * - Stage
     - Register
     - Place
     - Edge
   * - 1
     - liveness register, captures ``live_up``
     - spine, below the liveness pins
     - ``n`` - 2
   * - 2
     - engine liveness stage
     - in each engine of each slice
     - ``n`` - 1
   * - 3
     - engine copy register, holds the decision
     - engine
     - ``n``
   * - 4
     - spine copy stage, one per engine
     - spine
     - ``n`` + 1
   * - 5
     - crossbar stage, one per engine
     - east end of the spine
     - ``n`` + 2
   * - 6
     - egress stage, table read and copy register
     - east column
     - ``n`` + 3

A copy decided at edge ``n`` uses the liveness pins sampled at edge ``n`` - 2 and is on the copy pins after
edge ``n`` + 3. All engines see the same stages, so the latency does not depend on the slice. The budget
holds under any load only because no copy waits between its decision and the pins. With queues after the
decision instead, eight busy engines would hold about three copies per queue, and a copy would leave about
12 cycles after the liveness change.

Throughput
----------

A packet with ``P`` primary steps (one for each distinct neighbor of its bits) and ``T`` backup steps (one
for each distinct tunnel of the bits moved to backup, tunnel 0 included) holds its engine for ``P`` + ``T``
cycles when each of its copy steps is granted in its cycle. The next packet starts on the following cycle.
A lone engine is granted in each cycle and emits one copy per cycle. With all eight engines busy the four
streams carry at most four copies per cycle, and each engine waits for its grants in turn.

``engine_copy_rate`` is measured at the pins by the ``workload`` run of the testbench. One slice is fed back
to back with packets of four neighbors each, all up. Over a window in the steady state the copies of that
slice on the pins are counted and divided by the window length in cycles and by ``ENGINES``. The goal is 1.0.
The same run then loads all four slices and reports ``copies_per_cycle``, and its activity is used for power.
Before its traffic the run binds all 256 positions of three rows of one sub-domain to 16 neighbors and to
tunnels 1 to 15 at random, and its packets pick among these rows, so that every plane writes and reads full
rows of mixed IDs. The table writes take most of the run, and the run prints the span of its traffic as
``FIGURE traffic_from_ns`` and ``FIGURE traffic_to_ns``.

Grants still in flight when an engine runs out of work are lost, and a granted cycle that ends in a backup
move or a drop leaves its slot empty. Both cost throughput under load but not correctness, and the model
contains both.

Resets
------

No port accepts a transfer while the logic behind it is in reset. ``desc_ready`` and ``copy_valid`` are
forced low by the ``rst_n`` pin itself and ``pready`` by the ``presetn`` pin, not by flops that see the reset
some edges later. The reset is also ORed into the enable of each clock gate, so that gated registers take
their synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` cycles
     - all ``clk``-domain control registers (FIFO and skid counts, engine state, requests, grants, the
       arbiter pointer, valid bits and data of the copy stages, table-write and write-token pipelines,
       status flags, staging registers)
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the ``pclk`` side of the APB bridge

Neither reset touches the SRAM contents. ``rst_n`` goes through a two-flop synchronizer in the ``clk``
domain, then through the core reset register of the top, and reaches the slices one spine register later.

Core reset alone
    Packets held in the skid buffers, FIFOs and engines are discarded, along with copies not yet on the
    pins. The APB side keeps running. An access that the core acknowledged before the reset completes with
    its data. One caught unacknowledged ends with ``pslverr`` once the ``pclk`` side has seen the reset, and
    a write ended this way may or may not have taken effect. New accesses end at once with ``pslverr``
    while the ``pclk`` side sees the core in reset. A table write in flight completes or is lost as a whole.
    After the release, ``desc_ready`` rises after the fourth ``clk`` edge. The synchronizer takes two
    edges, the core reset register one, and the ready flop, which the reset holds at 0, one more.

APB reset alone
    The ``pclk`` side returns to idle and withdraws its request, and ``pready`` is forced low at once. The
    core keeps forwarding packets with its configuration. A write caught by the reset may have taken effect.
    After the release the ``pclk`` side starts no request until it has seen the acknowledge low, so a stale
    acknowledge cannot end a new access.

Both together
    Each domain behaves as when reset alone, and the two may be asserted and released in any order.

The lengths are derived from what each reset must clear. On the core side all registers have taken their
synchronous reset by the fourth ``clk`` edge, because the synchronizer asserts at once, the reset passes two
more registers, and an idle engine's clock gate opens one edge after the reset reaches the slice. No pipeline has to drain, since the valid bits are cleared directly. The longer part is the
APB handshake. The ``pclk`` side sees the reset after up to three ``pclk`` edges (30 ns) and withdraws a pending
request, which the core side sees low within three ``clk`` edges. An access pending at the reset is thus
withdrawn within about 34 ns, or 40 ``clk`` cycles, before the core leaves reset. We ask for 64 ``clk`` cycles
(54 ns) to leave margin, and in any case for 4 ``pclk`` cycles, which is what the ``pclk`` side needs to see the
reset and end a pending access. For ``presetn``, the ``pclk`` side takes its synchronous reset at the first
``pclk`` edge and drops its request, and the core side lowers its acknowledge within four ``clk`` cycles of
that. Four ``pclk`` cycles cover both with margin.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Pin
   * - ``clk``
     - 851 ps
     - 10 ns
     - northeast corner, where the clock spine of the chip ends
   * - ``pclk``
     - 10 ns, asynchronous
     - 10 ns
     - north edge

In ``func`` mode the ``clk`` period must not exceed the ``pclk`` period.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. The uncertainty is 25 ps
for setup and 8 ps for hold in both modes.

The clock enters at the northeast corner and runs west along the spine as a trunk with non-default width and
spacing, tapping the clock pin of each slice and the leaves of the top. Insertion delay must stay under 650 ps
from the block pin to any register, those inside the slices included. We split it as follows.

========================================================  ===========
Part                                                      Budget
========================================================  ===========
top trunk, corner to the farthest slice pin (slice 0)     300 ps
inside a slice, clock pin to its registers                300 ps
balancing the top leaves against the slices               50 ps
========================================================  ===========

The clock pin of slice 0 lies about 600 um from the corner, so the 300 ps of the top are tight, and the split is
measured at the first clock tree of each level. The top tree is balanced against the slice latency that the
timing view of the slice gives. Skew must stay under 60 ps within a partition and 120 ps across the block, to
match the egress pipelines. Both trees are built from SLVT buffers, because with LVT buffers the insertion
delay came to 675 ps (trunk about 375 ps, slice about 300 ps). With SLVT buffers it is 586 ps, of which the
slice takes 266 ps. The slice's SLVT share rose from 5.9% to 12.0% with this change, still well under the
limit. The ``pclk`` tree serves only the ``pclk`` side of the bridge near the north edge
and is short.

The registers of each engine sit behind one clock gate (``bier_clock_gate``). Its enable is high while the
engine holds or receives work or any register behind it must still change, ORed with the reset, and its test
enable is ``scan_en``.

Power
-----

The static IR-drop limit of 3% of the supply per rail is split between the levels, since their drops add.

=============================================  ============
Level and path                                 Share
=============================================  ============
top, from the bumps on M9 to the slice pins    2%
slice, from its pins to its cells              1%
=============================================  ============

For the drop analysis each 64x256 macro counts 3.5 mW (31.5 mW per slice) and each top macro 2 mW (16 mW at
the top). The analysis of the top adds the power of each slice as measured in the slice run, so the slice current
flows through the top grid. The slice grid uses M1 and M2 rails with M5 and M6 straps and has its pins on M6.
The top adds M7 straps and a mesh on M8 and M9.

Test
----

All flops are scan flops except the reset synchronizers. The ASAP7 scan flop has no asynchronous reset and only
an inverted output, so the RTL uses synchronous resets everywhere else. ``test_mode`` bypasses the reset
synchronizers, so the reset pins drive the resets directly during test, and ``scan_en`` opens the clock gates
through their test enable.

==========  =================================================
Level       Chains
==========  =================================================
slice       8, all in ``clk``
top         9, chains 0 to 7 in ``clk``, chain 8 in ``pclk``
==========  =================================================

Chains stay within one clock domain. The RTL ties ``scan_out`` to 0, and the flow stitches the chains by
location after the first global placement. At the top, the RTL itself links chains 0 to 7 through the four
slices, west to east: ``scan_in[i]`` feeds slice 0's ``scan_in[i]``, each slice's ``scan_out[i]`` feeds the
next slice's ``scan_in[i]``, and slice 3's ``scan_out[i]`` is left for the flow, which stitches the top's own
``clk`` flops after it and its ``pclk`` flops into chain 8. The hardened slices' scan pins are thus the same in
the RTL and in every netlist, and only the top's own flops and ``scan_out`` change after synthesis.

Floorplan
---------

The die is a rectangle with a 2:1 aspect ratio, long east-west. The four slices stand side by side along the
south edge, all in R0, separated by plain channels of at most 12 um. The spine runs along the north edge above
them, and the east column runs down the east edge beside slice 3.

============================================  ==========
Pins                                          Edge
============================================  ==========
descriptors                                   west
copies                                        east
liveness, APB, test, ``pclk`` and resets      north
``clk``                                       northeast corner
slice, all ports                              north edge of the slice
============================================  ==========

We chose one row of slices over a 2 x 2 arrangement. On a 2:1 die the latter makes each slice about 2.4:1, too
flat for SRAM columns of five and four macros, and the west slices' copies would still have to cross the die.

Inside a slice the nine SRAMs (33.25 x 46.8 um each) stand in two columns facing the logic between them. The
five neighbor planes are on the west side, mirrored so that their pins face east, and the four tunnel planes
are on the east side with their pins facing west. The engines sit in the middle of the logic column, close to
all nine pin edges, since the loop of each engine is fed from five macros.

Slices use M1 to M6 and the top M1 to M7, with M8 and M9 for power. At most 28% of the cells may be SLVT, and
LVT is unrestricted.

Sizes
~~~~~

Utilization is 56% per slice at RTL freeze with the SRAMs counted, because the utilization that sign-off
measures counts macros. The slice core area is therefore

::

    slice area = (cells + taps + SRAMs) / 0.56
    SRAMs      = 9 x 33.25 x 46.8 um     = 14,005 um2
    taps       = about 5,000 x 0.0146 um2 = about 75 um2 (estimate)

Each 1,000 um2 of cells adds 1,000 / 0.56 = 1,786 um2 of slice. The slice height is set by the five
neighbor planes of the west column (5 x 46.8 = 234 um) with their halos and a band below the north pins, which
gives 280 um, and its width follows from the area. We size the unit at two cell areas that bracket the
estimate of 72,000 instances per slice, 9,500 and 15,700 um2 (0.13 and 0.22 um2 per instance). The first
synthesis decides between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimate)
     - 9,500 um2 of cells
     - 15,700 um2 of cells
   * - slice area, (cells + 75 + 14,005) / 0.56
     - 42,100 um2
     - 53,200 um2
   * - slice outline
     - 150 x 280 um
     - 190 x 280 um
   * - die width, 4 slices + 3 x 12 um + 50 um east column + margins
     - 686 um, about 700 um
     - 846 um, about 850 um
   * - die height, half the width
     - 350 um
     - 425 um
   * - spine height, die height - 280 um
     - about 70 um
     - about 145 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c52e8a0. The function has not changed since commit da8b50a: the one RTL change after
it links the slices' scan chains in the top (see Test), which the first sign-off runs of the top called for and
which adds no cell. At that RTL a slice's cells take 12,806 um2 after the scan swap, its SRAMs
14,005 um2 and its taps about 131 um2, so 56% utilization gives a slice outline of 171.342 x 280.800 um
(48,113 um2). Four slices at a step of 183.312 um (channels of 11.97 um) and an east column of 61.6 um give a die
of 794.880 x 397.440 um, 2:1, with a spine of 116.6 um. Changes to the function after the freeze are ECOs on the
routed database, with their RTL as a patch.

One late RTL change was made after the freeze, for the power of the SRAM pins (review finding E1). The plane
wrappers formed their write data from the read data, so every bit that changed on a plane's outputs also
changed on its write-data pins while the write enable was low. The review estimated that this takes a busy
macro over the power that the drop analysis assumes (see Power). The write data is now held at 0 outside
writes (see Plane wrappers). The data at a write edge is the same as before, so the change leaves the
function, the ports and the outline unchanged.

The outlines above are the goals of both levels (``die_area_um2`` at most 48,113 and 315,918 um2), and the
floorplan scripts take them as fixed instead of deriving them from the cell area. With the late change a
slice's cells take 13,015 um2 after the scan swap, so the slice's utilization is 56.4% (cells, SRAMs and taps
over the outline, as the floorplan stage prints it).

The spine height comes from its wires, not its cells. Over the slices the top has only M7, which runs
north-south, because the slices take M1 to M6 and M8 and M9 carry power. All east-west top wires must therefore
run in the spine. The busiest cut is over the channel between slices 2 and 3.

==============================================  ===========
Wires east-west over the channel of slices 2/3  Count
==============================================  ===========
copies of slices 0 to 2, 6 x 303                1,818
their requests and grants                       12
slice 3's descriptors with valid and ready      298
liveness to slice 3                             256
table writes and status of slice 3              32
total                                           2,416
==============================================  ===========

The cut east of slice 3 carries the copies of all four slices instead, 4 x 606 + 16 = 2,440 wires. The
east-west layers are M2, M4 and M6 (pitches 36, 48 and 64 nm). M2 in the spine is mostly taken by the cells'
pins and rails, so we count M4 and M6, which give 20.8 + 15.6 = 36.4 tracks per um. At full use the 2,440 wires
need 67 um, so the spine is 70 um high at the least, and the global-route congestion map sets its final
height. Where it needs more, the die grows with its 2:1 outline. The top cells (26,000 instances, about
3,400 to 5,700 um2, estimate) fill a small part of the spine.

The east column is about 50 um wide. Its eight macros take 2,945 um2 (4 x 8.93 x 42 um and 4 x 16.72 x 21.6
um). The pair of one stream stacked is 63.6 um high, so the four streams fit in the 280 um beside slice 3, each
beside its copy pins.

The pin edges have room to spare. A slice has 1,216 pins on its north edge (with ``ENGINES`` = 2), one per
0.12 um on a 150 um edge. The vertical layers M3 and M5 offer 4,167 + 3,125 = 7,292 tracks there, so the pins
take one track in six. The 1,468 copy pins on the east edge take about one horizontal track in nine on M4 and
M6 over 350 um.

Port budgets
~~~~~~~~~~~~

The port budgets of the top are fixed by the neighbors of the unit. The input or output delay is the stated share
of the period, and the minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Share of period
     - Outside the unit
     - Left inside
   * - descriptors (``desc_*``), parser adjacent
     - 45%
     - 383 ps
     - 468 ps
   * - copies (``copy_*``), egress across a channel
     - 50%
     - 425 ps
     - 426 ps
   * - liveness (``live_up``), link monitor across the die
     - 55%
     - 468 ps
     - 383 ps
   * - APB, of ``pclk``
     - 40%
     - 4 ns
     - 6 ns

The tightest path inside is ``copy_encap``. The 218 ps from clock to output of the SRAM leaves about 180 ps of
the 426 ps for the select, the gate and the wire to the pin once the 25 ps uncertainty is taken off.

The slice ports get 30% of the period outside the slice, 255 ps, and keep 70% inside. Each slice input
comes from a top register within about 150 um, and each slice output leaves a flop, except ``copy_req``, which is a compare of two registers. On an input the 255 ps
outside the slice must hold the clock to output of the top register and the wire to the pin. With the
slow-corner figures of the kit we expect about 185 ps (estimate).

========================================================  =========
Top side of a slice input (SS, estimate)                  Delay
========================================================  =========
scan flop SDFHx2 (LVT), clock to output into a BUFx4      70 ps
BUFx4 driving 150 um of wire, about 26 fF                 55 ps
wire, 4.8 kOhm and 26 fF                                  50 ps
5% derate                                                 10 ps
total                                                     185 ps
========================================================  =========

That leaves 70 ps of the 255 ps for clock skew between the top leaves and the slice leaves. Inside the slice,
an input has 596 ps less the 25 ps uncertainty and about 30 ps of setup, 540 ps, to reach its first flop. The
grant and the synchronized reset need most of that, because each fans out to about a thousand and to every
register of the slice. An output uses about 125 ps inside (clock to output and one buffer) plus its wire to
the north edge, and the top register receives it with the same margins as above.

The liveness vector is the one input that travels farther, since stage 1 feeds all four slices from below the
liveness pins. Over about 400 um on M6 with repeaters it needs about 270 ps (estimate), so ``live_up`` keeps
50% of the period outside the slice, 425 ps. Inside, it only meets the stage-2 register of each engine, about 140 um from the pins.

Measured sizes
~~~~~~~~~~~~~~

The first synthesis replaces the estimates above. The measured figures are entered here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Estimate
     - First synthesis
   * - slice instances, ``ENGINES`` = 2
     - 72,000
     - *pending first synthesis*
   * - slice instances, ``ENGINES`` = 1
     - not estimated
     - *pending first synthesis*
   * - slice cell area
     - 9,500 to 15,700 um2
     - *pending first synthesis*
   * - top instances outside the slices
     - 26,000
     - *pending first synthesis*
   * - unit instances
     - 315,000
     - *pending first synthesis*
   * - ``ENGINES`` chosen
     - 2
     - *pending first synthesis*

ECO revision: ingress-adjacency suppression
-------------------------------------------

The base revision ignores the ingress-adjacency field, because the field is not yet confirmed to be valid for
all BIER encapsulations. A later revision, taken as a functional ECO on the routed database, suppresses a
primary copy back to the neighbor the packet came from. Both revisions ship.

- A primary copy whose neighbor ``N`` equals the ingress adjacency of the header (bits [33:29]) is
  suppressed, so its valid bit at the slice's pins stays 0 in the cycle in which the base would send it. Its
  bits are still cleared from ``R``.
- The step still needs a grant, so its stream slot stays empty and the cycle timing of all other copies is
  unchanged.
- A suppression sets status bit 1 of the slice, a sticky flag like bit 0, readable in ``STATUS`` and cleared
  through ``STATUS_CLEAR``. A set at the same edge as a clear wins.
- Backup moves and tunnel copies are not affected. Bits bound to an ingress neighbor that is down still move
  to its backup tunnel.

The base revision already carries what the change needs. The ingress adjacency leaves the engine in the copy
header, so the compare needs no new pipeline flops. It is made in the slice on the outputs of each engine's
copy register (stage 3): the slice drives ``copy_valid`` low for a primary copy (``copy_kind`` 0) whose
``copy_id`` equals header bits [33:29]. The engines and their registers are those of the base, so the copy
register still holds the suppressed copy, and its other fields reach the slice's pins with ``copy_valid``
low. The top selects copies by ``copy_valid`` alone, so none of them reaches its pins. The compare adds three
gates before each ``copy_valid`` port buffer of the slice, where the port budget leaves room.
Status bit 1 and its clear are already wired through the top, so the change needs no new partition pin and
almost no top cells. The ECO may add or resize at most 150 cells and move at most 400 per partition, and take
at most 30 cells at the top for the status read. The clock tree stays frozen, and new flops join existing
clock leaves and scan chains.
