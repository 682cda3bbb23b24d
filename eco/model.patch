--- a/model/bier_model.py
+++ b/model/bier_model.py
@@ -69,6 +69,10 @@
     return (header >> 34) & 0x3F
 
 
+def header_ingress(header):
+    return (header >> 29) & 0x1F
+
+
 def make_header(subdomain, bitset, ingress, handle):
     return (subdomain << 37) | (bitset << 34) | (ingress << 29) | (handle & 0x1FFFFFFF)
 
@@ -107,6 +111,7 @@
     compare: bool = True
     setup_edge: int = -1
     complete_edge: int = -1
+    performed: int = -1          # clk edge at which the core side performs it, filled by the run
 
 
 @dataclasses.dataclass
@@ -147,6 +152,7 @@
     when: int = -1
     encap: int = 0
     encap_known: bool = False
+    suppressed: bool = False     # primary copy to the ingress adjacency, held at stage 3 with its valid low
 
 
 @dataclasses.dataclass
@@ -160,7 +166,7 @@
     edge: int
     engine: int
     packet: object
-    action: str                  # copy, wait, backup, drop
+    action: str                  # copy, suppress, wait, backup, drop
     kind: int
     ident: int
     mask: int
@@ -210,6 +216,7 @@
         self.copies = []
         self.dropped = 0
         self.moved = 0
+        self.suppressed = 0
 
 
 # SKID BUFFER (top, one per slice)
@@ -272,6 +279,10 @@
                     packet.remaining &= ~mask
                     self.copy = Copy(0, neighbor, packet.header, mask, self.index, packet, edge)
                     action = "copy"
+                    if neighbor == header_ingress(packet.header):
+                        self.copy.suppressed = True
+                        packet.suppressed |= mask
+                        action = "suppress"
                 else:
                     action = "wait"
             else:
@@ -300,7 +311,7 @@
                 action = "drop"
             decisions.append(Decision(edge, self.index, packet, action, 1, tunnel, mask))
 
-        if self.copy is not None:
+        if self.copy is not None and not self.copy.suppressed:
             packet.copies.append(self.copy)
         if not packet.remaining and not packet.backup:
             packet.finished = edge
@@ -323,6 +334,8 @@
         self.requests = [0] * engines
 
     def step(self, edge, reset, offered, live_stage1, grants, tw_spine, clear_spine, decisions):
+        # The suppression flag is set from the copy registers, one edge after the decision.
+        suppressed = any(engine.copy is not None and engine.copy.suppressed for engine in self.engines)
         if self.tw_read is not None:
             row, bit, neighbor, tunnel = self.tw_read
             self.rows[row] = self.rows[row].replace(bit, neighbor, tunnel)
@@ -379,8 +392,8 @@
         self.tw_read = self.tw_pulse
         self.tw_pulse = tw_spine
 
-        # sticky drop flag, a set wins over a clear
-        self.flags = (self.flags & ~clear_spine & 0x1) | int(dropped)
+        # sticky drop and suppression flags, a set wins over a clear
+        self.flags = (self.flags & ~clear_spine & 0x3) | int(dropped) | (int(suppressed) << 1)
         return taken
 
 
@@ -668,6 +681,7 @@
         self.apb_rst_n = 0
         self.apb_bridge = BridgePclk()
         self.decisions = []
+        self.performed = -1          # last clk edge that performed an APB access
 
     @property
     def all_engines(self):
@@ -699,7 +713,8 @@
         heads = [skid.entries[0] if skid.entries else None for skid in self.skids]
         slice_ready = [slice_unit.desc_ready for slice_unit in self.slices]
         requests = [req for slice_unit in self.slices for req in slice_unit.requests]
-        copies = [engine.copy for engine in self.all_engines]
+        copies = [None if engine.copy is None or engine.copy.suppressed else engine.copy
+                  for engine in self.all_engines]
         flags = [slice_unit.flags for slice_unit in self.slices]
         grants = [tag is not None for tag in self.arbiter.spine]
         spine_tags = list(self.arbiter.spine)
@@ -733,6 +748,7 @@
         if access is not None:
             self.core_bridge.read_data = read_data
             self.core_bridge.error = error
+            self.performed = edge
 
         # arbiter and copy stages
         self.arbiter.step(top_reset, requests, blocked)
@@ -874,6 +890,8 @@
             rst_level = rst_pin.level(clk_at)
             handshakes = unit.clk_edge(edge, rst_pin.low_between(clk_time(edge - 1), clk_at), rst_level,
                                        offered, live_pins)
+            if unit.performed == edge and master.current is not None:
+                master.current.performed = edge
             for index in range(SLICES):
                 if handshakes[index]:
                     offered[index].accepted = edge
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -167,9 +167,16 @@
         return first_clk_edge_after(pclk_time(self.apb_free)) + 2
 
     # CORE INPUTS
-    def desc(self, slice_index, when, row, bitstring, ingress=None):
+    def desc(self, slice_index, when, row, bitstring, ingress=None, spare=False):
         if ingress is None:
             ingress = self.chance.bits(5)
+
+            # A spare ingress is one that no neighbor of the packet's bits uses, so that no copy of the
+            # packet is suppressed. Runs that measure or order copies at the pins take it.
+            if spare:
+                used = {self.bindings[row][bit][0] for bit in range(model.BITS) if (bitstring >> bit) & 1}
+                while ingress in used:
+                    ingress = (ingress + 1) % model.NEIGHBORS
         self.handle += 1
         handle = (self.handle * 0x9E3779B1) & 0x1FFFFFFF
         header = make_header(row >> 3, row & 0x7, ingress, handle)
@@ -276,11 +283,12 @@
         stimulus = self.stimulus
         kinds = [copy.kind for copy in outcome.copies]
         drops = sum(1 for decision in outcome.decisions if decision.action == "drop")
+        suppressed = sum(1 for decision in outcome.decisions if decision.action == "suppress")
         errors = sum(apb.error for apb in stimulus.apbs)
         text = (f"{self.name:12s} END {stimulus.end:6d}  lines {self.text.count(chr(10)):5d}  "
                 f"bytes {len(self.text):7d}  packets {len(outcome.packets):4d}  "
                 f"copies {len(kinds):5d} ({kinds.count(0)} primary, {kinds.count(1)} tunnel)  "
-                f"drops {drops:3d}  apb {len(stimulus.apbs):3d} ({errors} pslverr)")
+                f"drops {drops:3d}  suppressed {suppressed:3d}  apb {len(stimulus.apbs):3d} ({errors} pslverr)")
         names = {0: "engine_copy_rate", 1: "copies_per_cycle"}
         for figure, value in outcome.figures.items():
             text += f"  {names[figure]} {value:.6f}"
@@ -379,7 +387,7 @@
     case.write(STATUS_CLEAR, 0xFFFFFFFF)
     case.read(STATUS)
 
-    search_sweep(case)
+    ingress_suppression(case, search_sweep(case))
     return case
 
 
@@ -413,7 +421,7 @@
     for slice_index in range(model.SLICES):
         for index, bits in enumerate(shapes):
             for _ in range(SWEEP_REPEATS):
-                case.desc(slice_index, when, SWEEP_ROW, bits)
+                case.desc(slice_index, when, SWEEP_ROW, bits, spare=True)
                 shape_of[case.stimulus.descs[-1].header] = index
     return shape_of
 
@@ -458,7 +466,110 @@
     down = sweep_end(case, start)
     case.set_live(down, subdomain, range(32), False)
     case.checks.append(every_bank(offer_sweep(case, down + 4, shapes)))
-    case.set_live(sweep_end(case, down), subdomain, range(32), True)
+    up = sweep_end(case, down)
+    case.set_live(up, subdomain, range(32), True)
+    return up
+
+
+# INGRESS-ADJACENCY SUPPRESSION
+INGRESS_ROW = 2 * 8 + 5
+INGRESS = 6
+INGRESS_BINDINGS = {1: (17, 4), 3: (6, 6), 4: (6, 6), 5: (25, 9), 7: (3, 4)}
+INGRESS_GAP = 40                         # edges between the slices, so that each engine is granted at once
+CLEAR_OFFSETS = (1, 0, 2)                # suppression decided this many edges after the clear, slices 0 to 2
+
+
+def ingress_suppression(case, start):
+    # Neighbor 6 is the ingress of most packets here. Its bits fall back to tunnel 6, whose copy carries the
+    # same id as the ingress field and differs from a suppressed copy in its kind alone.
+    row = INGRESS_ROW
+    subdomain = row >> 3
+    mixed = mask_of((1, 3, 4, 5, 7))
+    alone = mask_of((3, 4))
+    last = mask_of((1, 3))
+    headers = set()
+
+    def send(slice_index, when, bits, ingress=INGRESS):
+        case.desc(slice_index, when, row, bits, ingress)
+        headers.add(case.stimulus.descs[-1].header)
+        return case.stimulus.descs[-1]
+
+    # flags of the earlier traffic cleared
+    case.write(STATUS_CLEAR, 0xFFFF, first_pclk_edge_after(clk_time(start)))
+    cleared = case.read(STATUS)
+    for bit, (neighbor, tunnel) in sorted(INGRESS_BINDINGS.items()):
+        case.bind(row, bit, neighbor, tunnel)
+    for neighbor in sorted({neighbor for neighbor, _ in INGRESS_BINDINGS.values()}):
+        case.write_adjacency(subdomain, neighbor, case.adjacency_value())
+    for tunnel in sorted({tunnel for _, tunnel in INGRESS_BINDINGS.values()}):
+        case.write_tunnel(subdomain, tunnel, case.tunnel_value())
+
+    # Both engines of each slice suppress, one slice at a time: in the middle of a packet, as its first
+    # copy (ingress 17), as its only copy and as its last.
+    cursor = case.apb_idle_edge()
+    for slice_index in range(model.SLICES):
+        send(slice_index, cursor, mixed)
+        send(slice_index, cursor, mixed, 17)
+        send(slice_index, cursor, alone)
+        send(slice_index, cursor, last)
+        cursor += INGRESS_GAP
+
+    # ingress neighbor down on every slice
+    case.set_live(cursor, subdomain, [INGRESS], False)
+    for slice_index in range(model.SLICES):
+        send(slice_index, cursor + 4, mixed)
+    cursor += INGRESS_GAP
+    case.set_live(cursor, subdomain, [INGRESS], True)
+    every_slice = case.read(STATUS, first_pclk_edge_after(clk_time(cursor + 8)))
+
+    # The clear registered at edge k reaches the slices at k + 2, and a suppression decided at n sets the flag
+    # at n + 1. Slice 0 suppresses at k + 1 and keeps its flag, slice 1 at k and loses it, slice 2 at k + 2 and
+    # sets it again. The packets are placed from a first run of the model.
+    clear = case.write(STATUS_CLEAR, 0x2222)
+    clear_index = len(case.stimulus.apbs) - 1
+    probe = first_clk_edge_after(pclk_time(clear.when))
+    timed = [send(slice_index, probe, alone) for slice_index in range(len(CLEAR_OFFSETS))]
+    prefix = _prefix(case.stimulus, probe + 400)
+    outcome = model.run(prefix)
+    registered = prefix.apbs[clear_index].performed
+    for offset, desc in zip(CLEAR_OFFSETS, timed):
+        decided = [decision.edge for decision in outcome.decisions
+                   if decision.packet.header == desc.header and decision.action == "suppress"]
+        if registered < 0 or not decided:
+            raise ValueError(f"{case.name}: the clear or a suppression to place against it never happened")
+        desc.when += registered + offset - decided[0]
+    settled = case.read(STATUS)
+    case.write(STATUS_CLEAR, 0x0002)
+    partial = case.read(STATUS)
+    case.write(STATUS_CLEAR, 0xFFFF)
+    final = case.read(STATUS)
+
+    def suppressed_everywhere(outcome):
+        """every engine must suppress, once as a packet's only copy and once before a copy on the next edge"""
+        ours = [decision for decision in outcome.decisions if decision.packet.header in headers]
+        suppressed = [decision for decision in ours if decision.action == "suppress"]
+        following = any(other.packet is decision.packet and other.edge == decision.edge + 1 and
+                        other.action == "copy" for decision in suppressed for other in ours)
+        silent = any(packet.header in headers and packet.bitstring == alone and not packet.copies and
+                     packet.finished >= 0 for packet in outcome.packets)
+        engines = {decision.engine for decision in suppressed}
+        return len(engines) == model.SLICES * model.ENGINES and following and silent
+
+    def tunnel_kept(outcome):
+        """a tunnel copy whose id equals the ingress field must leave on every slice"""
+        slices = {copy.engine // model.ENGINES for copy in outcome.copies
+                  if copy.header in headers and copy.kind == 1 and copy.ident == model.header_ingress(copy.header)}
+        return len(slices) == model.SLICES
+
+    def flags_read(outcome):
+        """STATUS must show bit 1 set in every slice, kept by a suppression at the clear's edge, and cleared"""
+        placed = all(any(decision.action == "suppress" and decision.packet.header == desc.header and
+                         decision.edge == clear.performed + offset for decision in outcome.decisions)
+                     for offset, desc in zip(CLEAR_OFFSETS, timed))
+        reads = [apb.read_data for apb in (cleared, every_slice, settled, partial, final)]
+        return placed and reads == [0, 0x2222, 0x0202, 0x0200, 0]
+
+    case.checks.extend([suppressed_everywhere, tunnel_kept, flags_read])
 
 
 # RANDOM TRAFFIC AGAINST RANDOM LIVENESS
@@ -538,7 +649,7 @@
         for slice_index in range(4):
             for _ in range(2):
                 for bit in chance.subset(range(256), 256):
-                    case.desc(slice_index, sweep, rows[0], 1 << bit)
+                    case.desc(slice_index, sweep, rows[0], 1 << bit, spare=True)
         cursor = sweep
         while cursor < sweep + 600:
             value = ALL_BITS
@@ -573,7 +684,7 @@
         sweep = case.apb_idle_edge()
         for slice_index in range(4):
             for bit in chance.subset(range(256), 256):
-                case.desc(slice_index, sweep, rows[0], 1 << bit)
+                case.desc(slice_index, sweep, rows[0], 1 << bit, spare=True)
         cursor = sweep
         while cursor < sweep + 300:
             value = ALL_BITS
@@ -606,7 +717,7 @@
 
     def send(slice_index, when, copies):
         row = chance.pick(rows)
-        case.desc(slice_index, when, row, mask_of(chance.subset(case.positions(row), copies)))
+        case.desc(slice_index, when, row, mask_of(chance.subset(case.positions(row), copies)), spare=True)
 
     def occupy(engine, when, copies, fill_first=True):
         # Engine 1 of a slice is chosen only while engine 0 holds a packet.
@@ -701,7 +812,7 @@
     def packet(slice_index, when):
         row = chance.pick(rows)
         chosen = chance.subset(case.neighbors_of(row), 4)
-        case.desc(slice_index, when, row, case.bits_of_neighbors(row, chosen, every=chance.percent(50)))
+        case.desc(slice_index, when, row, case.bits_of_neighbors(row, chosen, every=chance.percent(50)), spare=True)
 
     # one slice fed back to back
     for _ in range(200):
