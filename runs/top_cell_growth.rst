Cell growth of the top from synthesis to routing
================================================

The top's own standard cells double between synthesis and the routed layout, from 24,774 to 50,146. Both figures
leave out the 12 blocks (4 slices, 8 egress SRAMs), and the routed one also leaves out the 10,090 tap and end-cap
cells and the 3,286,748 fillers. The synthesis report's 24,786 counts the blocks as well. The sign-off size check's
24,763 equals the synthesized count without the blocks, the 9 buffers and the 2 tie cells. The sign-off placement
check's 50,146 is every cell with status PLACED other than the fillers (taps and blocks are FIXED), the same set
as ours. The figures below come from the layout of commit 88d716f, the one that runs/top_route_04.rst built and
runs/signoff_top_03.rst signed off. The last section gives the same breakdown for the layout of the frozen
outlines and the write-data change (runs/top_route_05.rst), whose top is the one of the clean sign-off build.

Method
------

``scripts/cell_breakdown.py`` reads the components of the final DEF, the final netlist for the connections, the
synthesized netlist and the placed netlist::

   python3 scripts/cell_breakdown.py --def build/bier_frr/6_final.def --netlist build/bier_frr/6_final.v \
       --synth build/bier_frr/1_synth.v --placed build/bier_frr/4_place.v --order

It ran in 33 s and 1.8 GB. A cell that keeps its synthesized name is counted as synthesized, since scan swap and
sizing keep names. Every other cell is classed by the name that its stage gives it (second column below). The
script stops with an error on a cell that fits no class, or whose master does not fit its name, such as a hold
name on a gate. ``tests/test_cell_breakdown.py`` runs it on a small made-up layout in ``tests/cases/`` and checks
both the classes and the failures.

Timing-driven global placement repairs slew, load and fan-out, keeps its buffers and names them ``rebuffer`` like
setup repair does. The router numbers every cell that it makes from one counter, so the ``rebuffer`` cells
numbered below the first ``repair_design`` buffer of placement (21,028) are counted as electrical repair. The
order that ``--order`` lists bears this out: input buffers 1 to 1,505, output buffers to 3,011, these buffers
3,016 to 20,997, then ``repair_design``. The stage columns come from the placed netlist and from the same order.
The routing stage starts at the run of 221 ``load_slew`` and ``wire`` buffers numbered from 67,256, which matches
the 221 buffers that the routing stage's log reports for its first repair.

Cells by purpose
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Names
     - Placement
     - Clock tree
     - Routing and ECO
     - Total
   * - synthesized standard cells
     - RTL and ``_N_`` names
     -
     -
     -
     - 24,774
   * - removed
     - rebuilt logic, buffers, the scan tie
     - -383
     - -395
     - 0
     - -778
   * - clock tree
     - ``clkbuf_*``
     - 0
     - 479
     - 0
     - 479
   * - port buffers
     - ``input*``, ``output*``
     - 2,016
     - 0
     - 0
     - 2,016
   * - scan
     - ``scan_out_*_buffer``
     - 9
     - 0
     - 0
     - 9
   * - electrical repair
     - ``rebuffer*`` below 21,028, ``load_slew*``, ``wire*``, tie copies
     - 9,981
     - 964
     - 221
     - 11,166
   * - setup repair, buffers
     - ``rebuffer*`` from 21,028
     - 1,332
     - 2,761
     - 0
     - 4,093
   * - setup repair, rebuilt logic
     - ``remap*``
     - 180
     - 1,044
     - 0
     - 1,224
   * - hold buffers
     - ``hold*``
     - 0
     - 3,844
     - 3,319
     - 7,163
   * - change, and routed cells
     -
     - +13,135
     - +8,697
     - +3,540
     - 50,146

Electrical repair adds the most cells (43% of the 26,150 added). Of these, 6,788 are the buffers that
timing-driven placement kept, 3,191 come from placement's own ``repair_design``, and 2 are copies of a tie cell,
one for each reset synchronizer. The growth is spread thin: the 24,924 added buffers sit on 9,864 nets, and only
1,304 of them on nets with 10 or more. This fits a few buffers on each bit of the wide data paths (the 1,024-bit
bitstrings of descriptors, spine, crossbar and copies).

Setup repair adds 4,093 buffers and 1,224 gates of rebuilt logic cones, which replace 768 synthesized gates. Most
of this (3,805) comes at the clock-tree stage. Sizing changes masters but not the count: 4,270 synthesized gates
and part of the 9,258 swapped scan flops end on another master.

Hold repair adds 7,163 buffers, 3,844 at the clock-tree stage and 3,319 at routing and in the ECO. Of the latter,
2,562 came in the routing stage's hold pass right after its setup repair had resized 12,099 cells. By what drives
each chain of hold buffers:

- input ports: 2,354 (``live_up`` 1,205, ``desc_bitstring`` 990, ``desc_header`` 157, ``scan_in`` 2)
- logic gates: 3,062
- registers: 1,678, of which 1,659 lie between a QN and the next SI of a scan chain and 19 on functional paths
- slice outputs: 69

The clock tree has 473 buffers on ``clk`` and 6 on ``pclk``. Scan swap only changes masters (9,258 flops), and
stitching adds the 9 ``scan_out`` buffers and drops the RTL's tie on them.

Nets with the most added buffers
--------------------------------

An excerpt of the script's output. Each added buffer is traced back through added buffers to the net of the first
cell or port that drives it ("reaches" is the most common register pin, port or block pin within two gates)::

   nets by added buffers (24924 buffers on 9864 nets; buffers on nets with 1, 2-3, 4-9 and 10 or more: 3888,
   9322, 10410, 1304)
   net      driver           reaches                                                  buffers  clock  electrical  setup
   clk      input clk        g_slice[*].u_spine.copy_bitstring[*]/CLK (2048 of 9183)      473    473           0      0
   scan_en  input scan_en    g_slice[*].u_spine.copy_bitstring[*]/SE (2048 of 9262)       227      0         212     15
   _12142_  _26196_/Y INVx1  output copy_bitstring[*] (147 of 174)                         35      0          11     24
   _12143_  _26198_/Y INVx2  output copy_bitstring[*] (143 of 154)                         28      0          11     17
   _12141_  _26194_/Y INVx1  output copy_bitstring[*] (132 of 155)                         23      0           7     16
   _12144_  _26200_/Y INVx6  output copy_bitstring[*] (119 of 172)                         23      0          12     11
   _12148_  _26234_/Y INVx1  output copy_bitstring[*] (114 of 174)                         22      0          11     11
   _12149_  _26272_/Y INVx1  output copy_bitstring[*] (160 of 174)                         22      0          10     12
   _12146_  _26220_/Y INVx1  output copy_bitstring[*] (169 of 172)                         21      0           7     14
   _15237_  _30764_/Y INVx6  g_stream[*].u_egress.bitstring_q[*]/D (239 of 275)            19      0          12      7

   scan links between registers
   registers on     links  with hold buffers  hold buffers
   same clock net    3135                  0             0
   other clock net   6114                898          1659

(The port, scan and hold columns of the first table are 0 on these nets and are left out.)

- ``clk`` is the core clock tree.
- ``scan_en`` fans out to the 9,258 scan flops and the 4 slices, and gets its buffers from the electrical
  repair, which the flow frees of the case analysis for that purpose.
- ``_12141_`` to ``_12149_`` are inverted copies of ``rst_n``, 7 of which hold 174 buffers in the list. The
  egress streams mask every copy output with the raw reset pin (``pin_rst_n`` in ``rtl/bier_egress.sv``), so each
  copy reaches about 170 output bits.
- ``_15237_`` is the select term of one engine in an egress stream (``adj_select | tun_select`` from the
  crossbar's stage 5). It drives the AND-OR pick into the stream's bitstring, header and id registers.

What a recovery could remove
----------------------------

All figures in this part are estimates from the structure of the layout. No timing was run for them.

- About 1,500 of the 1,659 scan-path hold buffers could go (estimate). Every hold buffer on a scan link lies
  between registers on different clock leaves, and the 3,135 links within a leaf have none. The chains are
  stitched by location before the tree is built, so 6,114 of the 9,249 links cross leaves. A chain order taken
  after the tree, leaf by leaf, would cross leaves about 420 times (411 leaves, 9 chains). At today's rate (15% of
  the crossing links padded, 1.85 buffers each) about 115 buffers would stay. Longer scan wires between leaf
  groups could take part of this gain back.
- The 2,354 hold buffers behind input ports are not estimated. They follow from the ports' hold budget (minimum
  input delay 0 at the mean clock arrival, 8 ps hold uncertainty, and the ECO's 3 ps margin), and the layout alone
  can remove them only by moving the clock arrival of the registers behind these ports.
- The 3,131 hold buffers after logic and slice outputs are not estimated either. Whether their slack lets them go
  needs timing at FF on the final extraction. The ECO's trim (``flow/hold_trim.tcl``) looks only at paths under
  30 ps of setup, and took out 56.
- No port buffer can go without a change of the rule in ``flow/place.tcl``. Repair has already removed 995 of the
  1,506 output buffers, and the input buffers are kept on purpose. No port buffer drives a single repair buffer
  within 10 um.
- The electrical repair's 11,166 buffers show no obvious stacking, because only 9 of them (and 2 of setup repair)
  drive a single other repair buffer within 10 um. The open questions are the 6,788 buffers that timing-driven
  placement keeps, and the buffers that the router's repair adds for sharp edges on nets into or over the slices,
  which no limit in the constraints asks for. A placement trial whose timing-driven iterations keep no repairs
  would give the first figure.
- The setup repair's 5,317 cells are not estimated. At the routing stage, sizing 12,099 cells for 0.4% more area
  came just before 2,562 hold buffers. Sizing only the failing paths there might save part of them, which was not
  tried.

Not run or not checked
----------------------

- No timing analysis or layout trial was run for this record, so no hold slack was read per buffer.
- The split between the clock-tree and routing stages relies on the counter's order and on one count from the
  routing log. The placed column relies on the placed netlist.
- Removed synthesized gates are put down to rebuilt logic, buffers or the scan tie by their master, not traced.
  Only setup repair rebuilds logic, according to the logs of placement and the clock-tree stage.
- The classes rest on names. A prefix that the script does not know stops it rather than being counted as
  something else. The cell patterns are those of ASAP7.

On the layout of the write-data change
--------------------------------------

The same command on the top of runs/top_route_05.rst (DEF identical to that of the clean sign-off build) counts
24,909 synthesized standard cells and 50,476 routed ones: 26,505 added and 938 removed.

.. list-table::
   :header-rows: 1

   * - Purpose
     - 88d716f
     - write-data change
   * - clock tree
     - 479
     - 525
   * - port buffers
     - 2,016
     - 2,114
   * - scan
     - 9
     - 9
   * - electrical repair
     - 11,166
     - 12,469
   * - setup repair (buffers and rebuilt logic)
     - 5,317
     - 5,599
   * - hold buffers
     - 7,163
     - 5,789
   * - added, total
     - 26,150
     - 26,505

Electrical repair grows with the lower routing-demand target of placement (0.7), which spreads the spine's
bottom rows, and the hold buffers fall by 1,374. Behind input ports there are 2,716 (``live_up`` 1,457,
``desc_bitstring`` 1,043, ``desc_header`` 213), and 1,282 lie on 673 of the 5,864 scan links between flops on
different clock leaves; the 3,385 links within one leaf have none. The nets with most added buffers are again
``clk`` (512) and ``scan_en`` (238), then the inverted resets that gate the copy outputs (19 to 28 each). What a
recovery could remove is as above: re-stitching the chains after the clock tree, leaf by leaf, would take most of
the 1,282 scan-path hold buffers.

