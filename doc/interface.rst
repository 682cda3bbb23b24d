Interface
=========

The unit has a core domain on ``clk`` and an APB domain on ``pclk``. Descriptors, liveness and copies belong
to ``clk``, and the register port to ``pclk``. This note gives the ports of ``bier_frr`` and ``bier_slice``,
the register map, and the cycle timing that the reference model and the testbench check to the cycle.

Rising edges of ``clk`` are numbered. ``X(t)`` is the value of register ``X`` after edge ``t``, and a register
written "at edge ``t``" captures at ``t`` the values present in the cycle before it. Engines are numbered
across the unit as ``e`` = slice x ``ENGINES`` + local index, 0 to 7 with ``ENGINES`` = 2.

Ports of ``bier_frr``
---------------------

Slice ``s`` and stream ``i`` each take their slice of a wide port, for example ``desc_header[s*40 +: 40]``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, pin at the northeast corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``desc_valid``
     - in
     - 4
     - ``clk``
     - descriptor valid, bit ``s`` for slice ``s``
   * - ``desc_ready``
     - out
     - 4
     - ``clk``
     - ready flop of the skid buffer ANDed with the ``rst_n`` pin
   * - ``desc_bitstring``
     - in
     - 1024
     - ``clk``
     - BitString, 256 bits per slice
   * - ``desc_header``
     - in
     - 160
     - ``clk``
     - header, 40 bits per slice
   * - ``live_up``
     - in
     - 256
     - ``clk``
     - bit ``sd`` x 32 + ``N`` is 1 when neighbor ``N`` of sub-domain ``sd`` is up
   * - ``copy_valid``
     - out
     - 4
     - ``clk``
     - copy valid, bit ``i`` for stream ``i``, stage-6 flop ANDed with the ``rst_n`` pin
   * - ``copy_kind``
     - out
     - 4
     - ``clk``
     - 0 primary, 1 tunnel
   * - ``copy_id``
     - out
     - 20
     - ``clk``
     - neighbor, or tunnel with a leading 0, 5 bits per stream
   * - ``copy_header``
     - out
     - 160
     - ``clk``
     - the descriptor's header, 40 bits per stream
   * - ``copy_bitstring``
     - out
     - 1024
     - ``clk``
     - the copy's bits, 256 per stream
   * - ``copy_encap``
     - out
     - 256
     - ``clk``
     - adjacency entry in [33:0] (upper bits 0) or tunnel header, 64 bits per stream, from the table SRAM
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - ready flop ANDed with the ``presetn`` pin
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - both
     - chains 0 to 7 in ``clk``, each through chain ``i`` of slices 0 to 3 in turn, then the top's own flops;
       chain 8 in ``pclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - same chains, tied 0 in the RTL and stitched by the flow

The copy fields other than ``copy_valid`` are 0 in a cycle where ``copy_valid`` of that stream is 0.
``prdata`` and ``pslverr`` are 0 except in a cycle where ``pready`` is 1.

Ports of ``bier_slice``
-----------------------

All slice ports are on ``clk`` and on the north edge. ``E`` is ``ENGINES``, and local engine ``j`` takes its
slice of a wide port, for example ``copy_id[j*5 +: 5]``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the top
   * - ``desc_valid``
     - in
     - 1
     - descriptor valid, from the skid buffer of the top
   * - ``desc_ready``
     - out
     - 1
     - flop, high while the FIFO holds fewer than 4 entries
   * - ``desc_bitstring``
     - in
     - 256
     - BitString
   * - ``desc_header``
     - in
     - 40
     - header
   * - ``live_up``
     - in
     - 256
     - the stage-1 liveness register of the top
   * - ``copy_valid``
     - out
     - ``E``
     - stage-3 copy valid, from a flop
   * - ``copy_kind``
     - out
     - ``E``
     - 0 primary, 1 tunnel
   * - ``copy_id``
     - out
     - 5 ``E``
     - neighbor, or tunnel with a leading 0
   * - ``copy_header``
     - out
     - 40 ``E``
     - the packet's header
   * - ``copy_bitstring``
     - out
     - 256 ``E``
     - the copy's bits
   * - ``copy_req``
     - out
     - ``E``
     - slot request, from the packet-count register and the engine's finish register through a compare
   * - ``copy_grant``
     - in
     - ``E``
     - slot grant, from the spine grant register of the top
   * - ``tw_valid``
     - in
     - 1
     - table-write pulse, one cycle; pulses at least 3 cycles apart (the top keeps them about 58 apart)
   * - ``tw_row``
     - in
     - 6
     - row {``sd``, set}
   * - ``tw_bit``
     - in
     - 8
     - bit position
   * - ``tw_nbr``
     - in
     - 5
     - new neighbor, held in the cycle after the pulse
   * - ``tw_tun``
     - in
     - 4
     - new tunnel, held in the cycle after the pulse
   * - ``stat_flags``
     - out
     - 4
     - bit 0 sticky tunnel-0 drop, bits 1 to 3 read 0 (bit 1 holds the suppression flag of the ECO)
   * - ``stat_clear``
     - in
     - 4
     - clear pulse for each flag, one cycle
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - scan chains
   * - ``scan_out``
     - out
     - 8
     - scan chains, tied 0 in the RTL

The copy fields of the slice other than ``copy_valid`` are 0 when ``copy_valid`` of that engine is 0.

Descriptors and row fetch
-------------------------

The header fields are ``sd`` = [39:37], set = [36:34], ingress adjacency = [33:29] and handle = [28:0]. The
row address is {``sd``, set}.

- The top holds a two-entry skid buffer per slice. ``desc_ready`` is its ready flop, high after edge ``t``
  when the buffer holds fewer than two entries after ``t``. A pin handshake at edge ``a`` (``desc_valid``
  and ``desc_ready`` both high before ``a``) enters the buffer at ``a``. Only a handshake takes a descriptor,
  so one that has not been taken may be withdrawn or changed.
- The head of the buffer drives ``desc_valid`` and the data of the slice from registers. The slice takes it
  at the first edge at which the head is valid and its ``desc_ready`` is high, ``a`` + 1 at the earliest.
- The slice FIFO holds four entries, and its ``desc_ready(t)`` is high when it holds fewer than four after
  ``t``. Each entry stores the header, the BitString and a flag set when the BitString is zero.

The FIFO head is decided in the cycle before edge ``c`` from registered state only.

#. Zero BitString. The head pops at ``c``. Nothing is fetched, no engine is chosen, and no request or copy
   follows. The descriptor costs one head cycle.
#. Fetch. The head is fetched when an engine holds fewer than two packets and the SRAMs are not reserved for
   a table write at edge ``c``. All nine SRAMs are read at edge ``c`` at {``sd``, set}, the head pops at
   ``c``, and the packet count ``occ`` of the target engine increments at ``c``.
#. Otherwise the head waits.

The target engine is, among those with ``occ`` below 2 after edge ``c`` - 1, the one with the smallest
``occ``, and the lowest index on a tie. ``occ`` counts the packets committed to an engine and not yet
finished (0, 1 or 2). The row read at ``c`` is loaded into the engine at ``c`` + 1. The packet may decide from edge
max(``c`` + 2, ``n_prev`` + 1) on, where ``n_prev`` is the last decision of the packet before it on the same
engine.

Engine step
-----------

An engine holds an active packet and a next packet. The active packet has its remaining primary bits ``R``
(initially the BitString), its backup bits ``B`` (initially 0), its neighbors ``nbr[b]`` (bit ``k`` from plane
``k``) and its tunnels ``tun[b]`` (bit ``k`` from plane 5 + ``k``). At each edge ``n`` at which the active
packet may decide, the engine uses three inputs.

- ``live``, the engine's stage-2 liveness register before ``n``, which holds ``live_up`` as sampled at edge
  ``n`` - 2 (the register is clocked from the load cycle of a packet on, so it is current at every decision). Neighbor ``N`` is up when ``live[sd*32 + N]`` is 1.
- ``grant``, ``copy_grant`` of the engine in the cycle before ``n``.
- ``R``, ``B``, ``nbr`` and ``tun`` of the active packet.

.. list-table::
   :header-rows: 1
   :widths: 22 42 16 20

   * - Phase
     - Mask and outcome
     - Advances when
     - Update on advance
   * - primary, ``R`` not 0
     - ``b0`` = lowest set bit of ``R``, ``N`` = ``nbr[b0]``, ``m`` = bits of ``R`` with neighbor ``N``.
       ``N`` up: primary copy (kind 0, id ``N``, bits ``m``)
     - ``grant``
     - ``R`` loses ``m``
   * -
     - ``N`` down: backup move, no copy
     - always
     - ``R`` loses ``m``, ``B`` gains ``m``
   * - backup, ``R`` = 0, ``B`` not 0
     - ``b0`` = lowest set bit of ``B``, ``T`` = ``tun[b0]``, ``m`` = bits of ``B`` with tunnel ``T``.
       ``T`` not 0: tunnel copy (kind 1, id {0, ``T``}, bits ``m``)
     - ``grant``
     - ``B`` loses ``m``
   * -
     - ``T`` = 0: drop, no copy, ``stat_flags[0]`` set at ``n``
     - always
     - ``B`` loses ``m``

- The copy register of the engine (stage 3) is written at each edge. At a decision edge ``n`` it is valid when the
  step emits a copy and ``grant`` is high, and then carries the kind, the id, the descriptor's 40-bit header
  and ``m``. When it is not valid, all its fields are 0.
- When an advance leaves ``R`` and ``B`` both 0, the packet finishes at ``n``. ``occ`` decrements at ``n``,
  and the next packet, if loaded, may decide at ``n`` + 1.
- A grant in a cycle in which the engine emits no copy is lost, and its stream slot stays empty.

Requests, grants and copies
---------------------------

- Engine request: ``req(t)`` = (``occ(t)`` > 0). ``copy_req`` is that compare, made from two registers (the
  count, which takes a finish one cycle late, and the engine's finish register).
- Spine request: ``sreq[e](t)`` = ``req[e](t - 1)``.
- Arbiter, with a pointer ``p`` of 3 bits, reset to 0. In the cycle before edge ``g`` it uses ``sreq`` after
  ``g`` - 1. If an egress table write blocks edge ``g``, it grants nothing and ``p`` holds. Otherwise it scans
  engines ``p``, ``p`` + 1, ..., ``p`` + 7 (modulo 8) and grants the first four that request, or fewer. They
  get streams 0, 1, 2 and 3 in scan order. ``p(g)`` becomes the last granted engine plus 1 (modulo 8), and
  holds when nothing is granted. ``gnt[e](g)`` and its stream tag are registers. With one engine per slice
  the scan covers the four engines in the same way.
- Spine grant: ``sgnt[e](g + 1)`` = ``gnt[e](g)``, and ``copy_grant[e]`` is ``sgnt[e]``. The engine uses it in
  its decision at edge ``g`` + 2.
- A request raised after edge ``t`` can therefore first be used by the decision at ``t`` + 4.

A copy decided at edge ``n`` passes these registers.

=====  ==========================================  ============
Stage  Register                                    Edge
=====  ==========================================  ============
3      engine copy register                        ``n``
4      spine copy register, one per engine         ``n`` + 1
5      crossbar register, one per engine           ``n`` + 2
6      egress register, one per stream             ``n`` + 3
=====  ==========================================  ============

The stream tag of each grant travels on the top side through a delay line and joins the copy at stage 5.
Stage 6 of stream ``i`` at edge ``m`` takes the stage-5 entry whose tag is ``i``. The tables of stream ``i`` are
read at the same edge ``m``, the adjacency table (256x34) at {``sd``, ``N``} for kind 0 and the tunnel-header table
(128x64) at {``sd``, ``T``} for kind 1. ``copy_encap`` is the tunnel header for kind 1, the adjacency entry with
30 zero bits above it for kind 0, and 0 when the stream is not valid. A grant made at edge ``g`` meets stage 6
at ``g`` + 5, and a copy decided at edge ``n`` is on the pins after ``n`` + 3.

Liveness
--------

The liveness register of the top is ``L1(t)`` = ``live_up`` sampled at ``t``, and that of each engine is
``L2(t)`` = ``L1(t - 1)`` while the engine holds a packet. A decision at edge ``n`` uses ``L2`` before ``n``. Each primary copy on the pins
after edge ``m`` therefore goes to a neighbor whose ``live_up`` bit was 1 at edge ``m`` - 5, and a change
sampled at edge ``t`` is honored by all copies on the pins after edge ``t`` + 5 or later.

Registers
---------

The registers are 32-bit words at byte addresses. Any other address, or ``paddr[1:0]`` not 0, ends with
``pslverr`` = 1 and read data 0, and a write there is ignored. A write to a read-only register is ignored
without an error, and a read of a write-only register returns 0. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Use
   * - 0x000
     - ``STATUS``
     - RO
     - 0x0
     - the four status flags of each slice
   * - 0x004
     - ``STATUS_CLEAR``
     - WO
     - 0x0
     - write 1 to clear the same bit of ``STATUS``
   * - 0x008
     - ``CAPS``
     - RO
     - 0x42
     - engines per slice and number of slices (value shown for ``ENGINES`` = 2)
   * - 0x010
     - ``SLICE_TW``
     - WO
     - 0x0
     - sets the neighbor and tunnel of one bit position in the masked slices
   * - 0x020
     - ``ADJ_DATA0``
     - RW
     - 0x0
     - staged adjacency entry, bits [31:0]
   * - 0x024
     - ``ADJ_DATA1``
     - RW
     - 0x0
     - staged adjacency entry, bits [33:32]
   * - 0x028
     - ``ADJ_WRITE``
     - WO
     - 0x0
     - writes the staged entry into all four adjacency tables
   * - 0x030
     - ``TUN_DATA0``
     - RW
     - 0x0
     - staged tunnel header, bits [31:0]
   * - 0x034
     - ``TUN_DATA1``
     - RW
     - 0x0
     - staged tunnel header, bits [63:32]
   * - 0x038
     - ``TUN_WRITE``
     - WO
     - 0x0
     - writes the staged header into all four tunnel tables

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``STATUS``
     - [4s]
     - ``DROP``\ s
     - slice ``s`` dropped bits on tunnel 0 (sticky), ``s`` = 0 to 3
   * -
     - [4s+1]
     - ``SUPPRESS``\ s
     - reads 0, in the ECO revision slice ``s`` suppressed a copy to the ingress adjacency (sticky)
   * -
     - [4s+3:4s+2]
     - reserved
     - read 0
   * - ``STATUS_CLEAR``
     - [15:0]
     - ``CLEAR``
     - 1 clears the same ``STATUS`` bit
   * - ``CAPS``
     - [3:0]
     - ``ENGINES``
     - engines per slice
   * -
     - [7:4]
     - ``SLICES``
     - 4
   * - ``SLICE_TW``
     - [3:0]
     - ``TUNNEL``
     - new backup tunnel
   * -
     - [8:4]
     - ``NEIGHBOR``
     - new primary neighbor
   * -
     - [16:9]
     - ``BIT``
     - bit position
   * -
     - [22:17]
     - ``ROW``
     - row {``sd``, set}
   * -
     - [26:23]
     - ``SLICE_MASK``
     - bit ``s`` selects slice ``s``
   * - ``ADJ_DATA0``
     - [31:0]
     - ``ENTRY_LO``
     - adjacency entry [31:0]
   * - ``ADJ_DATA1``
     - [1:0]
     - ``ENTRY_HI``
     - adjacency entry [33:32]
   * - ``ADJ_WRITE``
     - [7:0]
     - ``INDEX``
     - ``sd`` x 32 + neighbor
   * - ``TUN_DATA0``
     - [31:0]
     - ``HEADER_LO``
     - tunnel header [31:0]
   * - ``TUN_DATA1``
     - [31:0]
     - ``HEADER_HI``
     - tunnel header [63:32]
   * - ``TUN_WRITE``
     - [6:0]
     - ``INDEX``
     - ``sd`` x 16 + tunnel

Effects of an access performed on the core side at edge ``k``:

- Register writes take effect at ``k``.
- A ``STATUS`` read returns the status stage of the top as it was before ``k``. That stage copies
  ``stat_flags`` of the slices at each edge, so the read shows the flags as of edge ``k`` - 2.
- ``STATUS_CLEAR`` registers the clear pulse at ``k``, passes the spine at ``k`` + 1, and clears the flags in
  the slice at ``k`` + 2.
- ``SLICE_TW`` registers the write for the masked slices at ``k`` and passes the spine at ``k`` + 1. Each masked
  slice registers the pulse at ``k`` + 2, reads all nine SRAMs at row ``ROW`` at ``k`` + 3, and writes them back
  at ``k`` + 4 with position ``BIT`` replaced by ``NEIGHBOR`` (planes 0 to 4) and ``TUNNEL`` (planes 5 to 8).
- ``ADJ_WRITE`` and ``TUN_WRITE`` write the staged value, which no later access can change before it lands.
  The arbiter makes no grant at edge ``k`` + 1, and the write reaches the table SRAM of all four streams at
  edge ``k`` + 6.

APB bridge
----------

The bridge follows APB with wait states. The ``pclk`` side has the state ``IDLE`` or ``WAIT``, the request
``req``, hold registers for address, write data and direction, the synchronizers ``ack_s1``/``ack_s2`` of
the acknowledge (reset to 1) and ``crst_s1``/``crst_s2`` of the core reset (``~rst_n``, reset to 0), and the
output flops ``pready_q``, ``pslverr_q`` and ``prdata_q``. The output flops return to 0 at each ``pclk`` edge
unless set as below.

- ``IDLE`` with ``psel`` and ``penable`` high and ``pready_q`` low. If ``crst_s2`` is 1, the access ends at once
  with ``pslverr``. Otherwise, if ``ack_s2`` is 0, ``req`` rises, the address, data and direction are captured,
  and the state goes to ``WAIT``. Otherwise the access waits.
- ``WAIT``. If ``ack_s2`` is 1, the access ends with ``pslverr`` from the error flag of the core and, for a
  read, ``prdata`` from the read data of the core (0 for a write). ``req`` falls and the state returns to
  ``IDLE``. Else, if ``crst_s2`` is 1, the access ends with ``pslverr``, ``req`` falls and the state returns
  to ``IDLE``.

The ``clk`` side synchronizes ``req`` into ``req_s1``/``req_s2`` (no reset) and holds ``ack``, the read data
and the error flag, none of which the core reset clears. At each ``clk`` edge ``k``:

- if ``req_s2`` is 1, ``ack`` is 0 and the core is not in reset, the access is performed at ``k``, ``ack``
  rises, the read data is captured (0 for a write), and the error flag is set for an unmapped or misaligned
  address.
- if ``req_s2`` is 0, ``ack`` falls.
- otherwise all hold.

The ``clk`` side reads the held address, data and direction only while ``req_s2`` is 1. In ``func`` mode an
access whose access phase is first sampled at ``pclk`` edge ``A`` raises ``req`` at ``A`` and is performed at the
third ``clk`` edge after ``A`` (the fourth if the synchronizer resolves late in silicon). ``pready`` is then high
after ``A`` + 3, which makes four wait states. Two accesses are therefore performed at least five ``pclk``
cycles apart, far longer than any table write takes.

Resets
------

``rst_n`` enters a two-flop synchronizer in the ``clk`` domain (asserted asynchronously, released on the second
edge, bypassed by ``test_mode``), then the core reset register of the top, and reaches the slices one spine
register later. ``presetn`` enters a synchronizer in the ``pclk`` domain in the same way. ``desc_ready`` and
``copy_valid`` are ANDed with the ``rst_n`` pin, and ``pready`` with the ``presetn`` pin.

=============  =======================================================
Reset          Minimum low time
=============  =======================================================
``rst_n``      64 ``clk`` cycles and 4 ``pclk`` cycles
``presetn``    4 ``pclk`` cycles
=============  =======================================================

Either reset may be asserted alone or with the other, at any time. At power-up both resets must be asserted.
After ``rst_n`` rises, ``desc_ready`` rises after the fourth ``clk`` edge that follows, so the first pin
handshake is at the fifth edge at the earliest. While ``presetn`` is high, ``crst_s2`` follows the ``rst_n``
pin with a delay of two ``pclk`` edges, on assertion and on release. After ``presetn`` rises, the ``pclk``
side leaves reset after the second ``pclk`` edge, and its first request rises at the fifth edge at the
earliest, once ``ack_s2`` has shown the acknowledge low. An access offered earlier waits.

Where requests meet
-------------------

Everything on this list is fixed to the cycle except the three outcomes marked "either", which the model and
the testbench must accept in both forms.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - row fetch against a table read-modify-write
     - The write owns the SRAMs at ``k`` + 3 and ``k`` + 4, and no fetch uses those edges. A packet fetched at
       ``k`` + 2 or earlier sees the old binding of each bit, one fetched at ``k`` + 5 or later the new one.
       Rows already in an engine are not affected.
   * - egress table write against grants
     - No grant at ``k`` + 1, and the pointer holds. The write reaches all four streams at ``k`` + 6, the
       stage-6 edge of the blocked slot, so no copy is at stage 6 then. A copy at stage 6 at edge ``m`` reads
       the entry as written at or before ``m`` - 1. Copies up to ``k`` + 5 see the old entry, copies from
       ``k`` + 7 the new one.
   * - more than four requests in a cycle
     - The first four from the pointer are granted, and the others keep requesting.
   * - two engines on one stream
     - Cannot happen. The grants of one edge get different streams, and each grant meets stage 6 five
       edges later.
   * - grant to an engine with no copy to send
     - The grant is lost, and the slot stays empty.
   * - status flag set and clear at the same edge
     - The set wins, and the flag stays 1.
   * - ``STATUS`` read against a new flag
     - The read at ``k`` shows flags set at ``k`` - 2 or earlier.
   * - APB access acknowledged before a core reset
     - Completes with its data and without ``pslverr``.
   * - APB access not acknowledged when the core reset asserts
     - Ends with ``pslverr`` and read data 0 once ``crst_s2`` is 1. Either: the core can still perform the
       access at the first ``clk`` edge after the pin falls, before its reset register is low. A write may
       then have taken effect, and the access completes normally if its acknowledge reaches the ``pclk``
       side no later than the reset.
   * - new APB access while ``crst_s2`` is 1
     - Ends at once with ``pslverr``, read data 0, no effect and no request to the core.
   * - APB access when ``presetn`` asserts
     - ``pready`` drops at once and the access is abandoned. Either: a write that had reached the core may
       have taken effect.
   * - descriptor offered during a core reset
     - Not accepted, because ``desc_ready`` is low. Descriptors accepted before the reset are discarded with
       their copies, and ``copy_valid`` is low from the moment the pin falls.
   * - table write in flight when the core reset asserts
     - Either: it completes or is lost as a whole. The row holds the old or the new binding, and the four
       egress streams stay equal.
   * - zero BitString
     - Accepted at the pins and in the slice FIFO, popped at the head in one cycle, with no fetch, request,
       copy or status change.
   * - one engine, packets back to back
     - The next packet decides at the edge after the last decision of the one before, if it was fetched at
       least two edges earlier.

ECO revision
------------

The ECO revision keeps every port, register address and field of the base. It changes two things.

- A primary copy whose ``copy_id`` equals the ingress adjacency of its header ([33:29]) leaves the slice with
  ``copy_valid`` low in the cycle in which the base would send it. Its bits are cleared from ``R`` as in the
  base, the grant that it took is spent, and its stream slot at the top's pins stays empty. Every other copy,
  tunnel copies included, leaves on the same cycle and stream as in the base. At the slice's pins the other
  fields of a suppressed copy keep their values, so the rule that they are 0 without ``copy_valid`` holds
  there only for unsuppressed cycles. At the top's pins it holds in every cycle.
- ``stat_flags[1]`` of each slice is a sticky flag, set at the edge after the slice drives a suppressed copy
  (the copy register's edge ``t`` + 1) and cleared by ``stat_clear[1]``. It reads as ``SUPPRESS``\ s in
  ``STATUS`` with the timing of ``DROP``\ s: a read at ``k`` shows the flags as of edge ``k`` - 2.

A ``STATUS_CLEAR`` write with bit 4s+1 set, performed at ``k``, clears the flag at ``k`` + 2. A suppression that
sets the flag at the same edge (a copy register's edge ``k`` + 1) wins, so the flag stays 1 and a read at
``k`` + 4 or later returns 1 for that slice. Later suppressions set it again after the clear. A 1 read after
a clear therefore means a suppressed copy at or after the clear's edge in the slice.
