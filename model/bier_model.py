import dataclasses

# TIME AXIS (units of 100 fs)
CLK_PERIOD = 8510
CLK_HALF = 4255
PCLK_PERIOD = 100000
PCLK_HALF = 50000
PCLK_FIRST = 5005

# SIZES
ENGINES = 2
SLICES = 4
STREAMS = 4
BITS = 256
ROWS = 64
NEIGHBORS = 32
TUNNELS = 16
SKID_DEPTH = 2
FIFO_DEPTH = 4
WRITE_DELAY = 6              # egress table write lands six edges after its access
ALL_BITS = (1 << BITS) - 1

# REGISTER MAP
STATUS = 0x000
STATUS_CLEAR = 0x004
CAPS = 0x008
SLICE_TW = 0x010
ADJ_DATA0 = 0x020
ADJ_DATA1 = 0x024
ADJ_WRITE = 0x028
TUN_DATA0 = 0x030
TUN_DATA1 = 0x034
TUN_WRITE = 0x038
REGISTERS = (STATUS, STATUS_CLEAR, CAPS, SLICE_TW, ADJ_DATA0, ADJ_DATA1, ADJ_WRITE, TUN_DATA0, TUN_DATA1, TUN_WRITE)

# RESET PINS
RST_N = 0
PRESETN = 1


class ModelError(Exception):
    pass


def clk_time(edge):
    return edge * CLK_PERIOD


def pclk_time(edge):
    return PCLK_FIRST + edge * PCLK_PERIOD


def first_clk_edge_after(time):
    return time // CLK_PERIOD + 1


def first_pclk_edge_after(time):
    if time < PCLK_FIRST:
        return 0
    return (time - PCLK_FIRST) // PCLK_PERIOD + 1


# HEADER FIELDS
def header_subdomain(header):
    return (header >> 37) & 0x7


def header_row(header):
    return (header >> 34) & 0x3F


def make_header(subdomain, bitset, ingress, handle):
    return (subdomain << 37) | (bitset << 34) | (ingress << 29) | (handle & 0x1FFFFFFF)


def slice_tw_data(row, bit, neighbor, tunnel, slice_mask=0xF):
    return (slice_mask << 23) | (row << 17) | (bit << 9) | (neighbor << 4) | tunnel


def lowest_bit(value):
    return (value & -value).bit_length() - 1


# STIMULUS AND RESULT RECORDS
@dataclasses.dataclass
class Desc:
    slice: int
    when: int
    header: int
    bitstring: int


@dataclasses.dataclass
class Live:
    when: int
    value: int


@dataclasses.dataclass
class Apb:
    when: int
    write: bool
    address: int
    data: int = 0
    read_data: int = 0           # expected prdata, filled by the run
    error: int = 0               # expected pslverr, filled by the run
    compare: bool = True
    setup_edge: int = -1
    complete_edge: int = -1


@dataclasses.dataclass
class Reset:
    pin: int
    assert_time: int
    release_time: int


@dataclasses.dataclass
class Window:
    figure: int                  # 0 engine_copy_rate, 1 copies_per_cycle, 2 idle, 3 traffic
    first: int
    last: int
    divisor: int


@dataclasses.dataclass
class Stimulus:
    resets: list
    descs: list = dataclasses.field(default_factory=list)
    lives: list = dataclasses.field(default_factory=list)
    apbs: list = dataclasses.field(default_factory=list)
    windows: list = dataclasses.field(default_factory=list)
    end: int = 0


@dataclasses.dataclass
class Copy:
    kind: int
    ident: int
    header: int
    bitstring: int
    engine: int
    packet: object
    decided: int
    stream: int = -1
    when: int = -1
    encap: int = 0
    encap_known: bool = False


@dataclasses.dataclass
class Accept:
    slice: int
    when: int


@dataclasses.dataclass
class Decision:
    edge: int
    engine: int
    packet: object
    action: str                  # copy, wait, backup, drop
    kind: int
    ident: int
    mask: int


# SLICE TABLE ROW
class Row:
    """One row of the nine slice SRAMs; positions never written hold None."""

    __slots__ = ("neighbor", "tunnel", "written", "neighbor_masks", "tunnel_masks")

    def __init__(self, neighbor=None, tunnel=None):
        self.neighbor = neighbor if neighbor is not None else (None,) * BITS
        self.tunnel = tunnel if tunnel is not None else (None,) * BITS
        self.written = 0
        self.neighbor_masks = [0] * NEIGHBORS
        self.tunnel_masks = [0] * TUNNELS
        for bit in range(BITS):
            if self.neighbor[bit] is None:
                continue
            self.written |= 1 << bit
            self.neighbor_masks[self.neighbor[bit]] |= 1 << bit
            self.tunnel_masks[self.tunnel[bit]] |= 1 << bit

    def replace(self, bit, neighbor, tunnel):
        neighbors = list(self.neighbor)
        tunnels = list(self.tunnel)
        neighbors[bit] = neighbor
        tunnels[bit] = tunnel
        return Row(tuple(neighbors), tuple(tunnels))


class Packet:
    def __init__(self, ident, slice_index, header, bitstring, accepted):
        self.ident = ident
        self.slice = slice_index
        self.header = header
        self.bitstring = bitstring
        self.accepted = accepted
        self.engine = -1
        self.fetched = -1
        self.row = None
        self.remaining = bitstring
        self.backup = 0
        self.first_edge = -1
        self.finished = -1
        self.copies = []
        self.dropped = 0
        self.moved = 0


# SKID BUFFER (top, one per slice)
class Skid:
    def __init__(self):
        self.entries = []
        self.ready = 0

    def step(self, reset, push, pop):
        # The ready flop is a control register, so it reads 0 while the top core reset is asserted. Reading
        # it as count < 2 in reset would accept descriptors that the reset then discards.
        if reset:
            self.entries = []
            self.ready = 0
            return
        if pop:
            del self.entries[0]
        if push is not None:
            self.entries.append(push)
        self.ready = int(len(self.entries) < SKID_DEPTH)


# REPLICATION ENGINE
class Engine:
    def __init__(self, index):
        self.index = index
        self.packets = []            # active packet first, then the next one
        self.copy = None             # stage 3

    @property
    def occupancy(self):
        return len(self.packets)

    def reset(self):
        self.packets = []
        self.copy = None

    def load(self, packet, edge):
        packet.engine = self.index
        packet.fetched = edge
        packet.first_edge = edge + 2
        self.packets.append(packet)

    def step(self, edge, grant, live, decisions):
        self.copy = None
        if not self.packets or edge < self.packets[0].first_edge:
            return False
        packet = self.packets[0]
        row = packet.row
        subdomain = header_subdomain(packet.header)
        dropped = False

        # primary loop
        if packet.remaining:
            bit = lowest_bit(packet.remaining)
            neighbor = row.neighbor[bit]
            mask = packet.remaining & row.neighbor_masks[neighbor]
            if (live >> (subdomain * NEIGHBORS + neighbor)) & 1:
                if grant:
                    packet.remaining &= ~mask
                    self.copy = Copy(0, neighbor, packet.header, mask, self.index, packet, edge)
                    action = "copy"
                else:
                    action = "wait"
            else:
                packet.remaining &= ~mask
                packet.backup |= mask
                packet.moved |= mask
                action = "backup"
            decisions.append(Decision(edge, self.index, packet, action, 0, neighbor, mask))

        # backup loop
        else:
            bit = lowest_bit(packet.backup)
            tunnel = row.tunnel[bit]
            mask = packet.backup & row.tunnel_masks[tunnel]
            if tunnel:
                if grant:
                    packet.backup &= ~mask
                    self.copy = Copy(1, tunnel, packet.header, mask, self.index, packet, edge)
                    action = "copy"
                else:
                    action = "wait"
            else:
                packet.backup &= ~mask
                packet.dropped |= mask
                dropped = True
                action = "drop"
            decisions.append(Decision(edge, self.index, packet, action, 1, tunnel, mask))

        if self.copy is not None:
            packet.copies.append(self.copy)
        if not packet.remaining and not packet.backup:
            packet.finished = edge
            del self.packets[0]
        return dropped


# SLICE (bier_slice)
class Slice:
    def __init__(self, index, engines):
        self.index = index
        self.fifo = []
        self.desc_ready = 0
        self.rows = [Row()] * ROWS
        self.live = 0                # stage 2, not reset and never used before it refills
        self.flags = 0
        self.tw_pulse = None         # registered at k+2
        self.tw_read = None          # registered at k+3, written back at k+4
        self.engines = [Engine(index * engines + local) for local in range(engines)]
        self.requests = [0] * engines

    def step(self, edge, reset, offered, live_stage1, grants, tw_spine, clear_spine, decisions):
        if self.tw_read is not None:
            row, bit, neighbor, tunnel = self.tw_read
            self.rows[row] = self.rows[row].replace(bit, neighbor, tunnel)
        # A table write caught by the reset is refused rather than modelled, because the contract does not say
        # whether its SRAM write still happens. Vectors keep table writes away from resets.
        if reset:
            if self.tw_pulse is not None or self.tw_read is not None:
                raise ModelError(f"slice {self.index}: table write in flight at reset edge {edge}")
            self.fifo = []
            self.desc_ready = 0
            self.flags = 0
            self.tw_pulse = None
            self.tw_read = None
            for engine in self.engines:
                engine.reset()
            self.requests = [0] * len(self.engines)
            self.live = live_stage1
            return False

        occupancy = [engine.occupancy for engine in self.engines]
        reserved = self.tw_pulse is not None or self.tw_read is not None
        head = self.fifo[0] if self.fifo else None

        # engine steps
        dropped = False
        for local, engine in enumerate(self.engines):
            dropped |= engine.step(edge, grants[local], self.live, decisions)

        # fifo head
        if head is not None:
            if head.bitstring == 0:
                head.finished = edge
                del self.fifo[0]
            elif min(occupancy) < 2 and not reserved:
                target = occupancy.index(min(occupancy))
                row = self.rows[header_row(head.header)]
                if head.bitstring & ~row.written:
                    raise ModelError(f"slice {self.index}: packet {head.ident} uses positions of row "
                                     f"{header_row(head.header)} never written")
                head.row = row
                self.engines[target].load(head, edge)
                del self.fifo[0]

        # descriptor from the skid
        taken = offered is not None and self.desc_ready
        if taken:
            self.fifo.append(offered)
        self.desc_ready = int(len(self.fifo) < FIFO_DEPTH)

        self.requests = [int(engine.occupancy > 0) for engine in self.engines]
        self.live = live_stage1

        # table write, read at k+3 and written at k+4
        self.tw_read = self.tw_pulse
        self.tw_pulse = tw_spine

        # sticky drop flag, a set wins over a clear
        self.flags = (self.flags & ~clear_spine & 0x1) | int(dropped)
        return taken


# ARBITER AND SPINE GRANT REGISTER
class Arbiter:
    def __init__(self, engines):
        self.count = engines
        self.pointer = 0
        self.requests = [0] * engines    # spine request register
        self.grants = [None] * engines   # stream tag per granted engine
        self.spine = [None] * engines    # spine grant register

    def step(self, reset, requests, blocked):
        if reset:
            self.pointer = 0
            self.requests = [0] * self.count
            self.grants = [None] * self.count
            self.spine = [None] * self.count
            return
        grants = [None] * self.count
        if not blocked:
            stream = 0
            last = None
            for offset in range(self.count):
                engine = (self.pointer + offset) % self.count
                if self.requests[engine]:
                    grants[engine] = stream
                    stream += 1
                    last = engine
                    if stream == STREAMS:
                        break
            if last is not None:
                self.pointer = (last + 1) % self.count
        self.spine = self.grants
        self.grants = grants
        self.requests = list(requests)


# COPY STAGES 4 TO 6 AND EGRESS TABLES
class Egress:
    def __init__(self, engines):
        self.count = engines
        self.tags = [[None] * engines for _ in range(3)]   # beside stages 3, 4 and 5
        self.stage4 = [None] * engines
        self.stage5 = [None] * engines
        self.stage6 = [None] * STREAMS
        self.adjacency = [None] * 256
        self.tunnel = [None] * 128
        self.writes = [None] * WRITE_DELAY                   # token registered at k lands at k+6

    def lookup(self, copy):
        subdomain = header_subdomain(copy.header)
        if copy.kind == 0:
            return self.adjacency[subdomain * NEIGHBORS + copy.ident]
        return self.tunnel[subdomain * TUNNELS + copy.ident]

    def step(self, edge, reset, copies, spine_tags, token):
        # stage 6 reads the tables as they were before this edge
        stage6 = [None] * STREAMS
        for engine in range(self.count):
            stream = self.tags[2][engine]
            copy = self.stage5[engine]
            if stream is not None and copy is not None:
                value = self.lookup(copy)
                copy.stream = stream
                copy.encap = 0 if value is None else value
                copy.encap_known = value is not None
                stage6[stream] = copy

        landing = self.writes[-1]
        if landing is not None:
            table, index, value = landing
            if table == "adj":
                self.adjacency[index] = value
            else:
                self.tunnel[index] = value

        # an egress write caught by the reset is refused as in the slice
        if reset:
            if any(write is not None for write in self.writes):
                raise ModelError(f"egress table write in flight at reset edge {edge}")
            self.tags = [[None] * self.count for _ in range(3)]
            self.stage4 = [None] * self.count
            self.stage5 = [None] * self.count
            self.stage6 = [None] * STREAMS
            self.writes = [None] * WRITE_DELAY
            return
        self.stage6 = stage6
        self.stage5 = self.stage4
        self.stage4 = list(copies)
        self.tags = [list(spine_tags)] + self.tags[:2]
        self.writes = [token] + self.writes[:-1]


# TOP REGISTERS AND STATUS STAGE
class Registers:
    def __init__(self, engines_per_slice):
        self.engines_per_slice = engines_per_slice
        self.clear_all()

    def clear_all(self):
        self.adj_data = [0, 0]
        self.tun_data = [0, 0]
        self.status = [0] * SLICES
        self.tw = [None] * SLICES
        self.tw_spine = [None] * SLICES
        self.clear = [0] * SLICES
        self.clear_spine = [0] * SLICES

    def read(self, address):
        if address == STATUS:
            return sum(flags << (4 * index) for index, flags in enumerate(self.status))
        if address == CAPS:
            return self.engines_per_slice | (SLICES << 4)
        if address == ADJ_DATA0:
            return self.adj_data[0]
        if address == ADJ_DATA1:
            return self.adj_data[1]
        if address == TUN_DATA0:
            return self.tun_data[0]
        if address == TUN_DATA1:
            return self.tun_data[1]
        return 0

    def step(self, reset, access, flags):
        """Advances one clk edge; returns (read data, error, egress token) of the access performed here."""
        result = (0, 0, None)
        tw = [None] * SLICES
        clear = [0] * SLICES
        adj_data = list(self.adj_data)
        tun_data = list(self.tun_data)

        if access is not None:
            write, address, data = access
            if address & 0x3 or address not in REGISTERS:
                result = (0, 1, None)
            elif not write:
                result = (self.read(address), 0, None)
            else:
                token = None
                if address == STATUS_CLEAR:
                    clear = [(data >> (4 * index)) & 0xF for index in range(SLICES)]
                elif address == SLICE_TW:
                    entry = ((data >> 17) & 0x3F, (data >> 9) & 0xFF, (data >> 4) & 0x1F, data & 0xF)
                    tw = [entry if (data >> (23 + index)) & 1 else None for index in range(SLICES)]
                elif address == ADJ_DATA0:
                    adj_data[0] = data
                elif address == ADJ_DATA1:
                    adj_data[1] = data & 0x3
                elif address == ADJ_WRITE:
                    token = ("adj", data & 0xFF, (self.adj_data[1] << 32) | self.adj_data[0])
                elif address == TUN_DATA0:
                    tun_data[0] = data
                elif address == TUN_DATA1:
                    tun_data[1] = data
                elif address == TUN_WRITE:
                    token = ("tun", data & 0x7F, (self.tun_data[1] << 32) | self.tun_data[0])
                result = (0, 0, token)

        if reset:
            if any(entry is not None for entry in self.tw + self.tw_spine):
                raise ModelError("slice table write in flight at a top reset edge")
            self.clear_all()
            return (0, 0, None)
        self.tw_spine = self.tw
        self.tw = tw
        self.clear_spine = self.clear
        self.clear = clear
        self.adj_data = adj_data
        self.tun_data = tun_data
        self.status = list(flags)
        return result


# APB BRIDGE, CLK SIDE
class BridgeCore:
    def __init__(self):
        self.req_s1 = 0
        self.req_s2 = 0
        self.ack = 0                 # ack, read data and error are not cleared by the core reset
        self.read_data = 0
        self.error = 0

    def step(self, req, in_reset):
        """Returns True when the held access is performed at this edge."""
        perform = self.req_s2 and not self.ack and not in_reset
        if perform:
            self.ack = 1
        elif not self.req_s2:
            self.ack = 0
        self.req_s2 = self.req_s1
        self.req_s1 = req
        return perform


# APB BRIDGE, PCLK SIDE
class BridgePclk:
    def __init__(self):
        self.reset()

    def reset(self):
        self.waiting = False
        self.req = 0
        self.address = 0
        self.wdata = 0
        self.write = 0
        self.ack_s1 = 1
        self.ack_s2 = 1
        self.crst_s1 = 0
        self.crst_s2 = 0
        self.ready = 0
        self.error = 0
        self.rdata = 0

    def step(self, reset, psel, penable, paddr, pwrite, pwdata, ack, core_data, core_error, rst_n):
        if reset:
            self.reset()
            return
        ready = error = rdata = 0
        if not self.waiting:
            if psel and penable and not self.ready:
                if self.crst_s2:
                    ready = error = 1
                elif not self.ack_s2:
                    self.req = 1
                    self.address = paddr
                    self.wdata = pwdata
                    self.write = pwrite
                    self.waiting = True
        elif self.ack_s2:
            ready = 1
            error = core_error
            rdata = 0 if self.write else core_data
            self.req = 0
            self.waiting = False
        elif self.crst_s2:
            ready = error = 1
            self.req = 0
            self.waiting = False
        self.ready, self.error, self.rdata = ready, error, rdata
        self.ack_s2 = self.ack_s1
        self.ack_s1 = ack
        self.crst_s2 = self.crst_s1
        self.crst_s1 = int(not rst_n)   # the raw rst_n pin


# RESET SYNCHRONIZER (asynchronous assert, synchronized release)
class ResetSync:
    def __init__(self):
        self.stage1 = 0
        self.stage2 = 0

    def step(self, low_since_last, level):
        """Returns the output just before the edge and advances the flops."""
        before = 0 if low_since_last else self.stage2
        if not level:
            self.stage1 = self.stage2 = 0
        else:
            self.stage2 = 0 if low_since_last else self.stage1
            self.stage1 = 1
        return before


FIGURE_WINDOWS = (0, 1)
IDLE_WINDOW = 2
TRAFFIC_WINDOW = 3


# REPLICATION UNIT (bier_frr)
class Unit:
    def __init__(self, engines=ENGINES):
        self.engines_per_slice = engines
        self.engine_count = SLICES * engines
        self.core_sync = ResetSync()
        self.top_rst_n = 0
        self.slice_rst_n = 0
        self.skids = [Skid() for _ in range(SLICES)]
        self.slices = [Slice(index, engines) for index in range(SLICES)]
        self.arbiter = Arbiter(self.engine_count)
        self.egress = Egress(self.engine_count)
        self.registers = Registers(engines)
        self.core_bridge = BridgeCore()
        self.live = 0                # stage 1, not reset
        self.apb_sync = ResetSync()
        self.apb_rst_n = 0
        self.apb_bridge = BridgePclk()
        self.decisions = []

    @property
    def all_engines(self):
        return [engine for slice_unit in self.slices for engine in slice_unit.engines]

    def idle(self):
        """No descriptor in a skid buffer, slice queue or engine, and no slice table write under way."""
        if any(skid.entries for skid in self.skids):
            return False
        for slice_unit in self.slices:
            if slice_unit.fifo or slice_unit.tw_pulse is not None or slice_unit.tw_read is not None:
                return False
            if any(engine.packets for engine in slice_unit.engines):
                return False
        return all(entry is None for entry in self.registers.tw + self.registers.tw_spine)

    def clk_edge(self, edge, rst_low, rst_level, offers, live_pins):
        """One rising edge of clk; returns the pin handshakes of the four slices."""

        # reset distribution
        synchronized = self.core_sync.step(rst_low, rst_level)
        top_reset = not self.top_rst_n
        slice_reset = not self.slice_rst_n
        self.slice_rst_n = self.top_rst_n
        self.top_rst_n = synchronized

        # values before the edge
        engines = self.engines_per_slice
        heads = [skid.entries[0] if skid.entries else None for skid in self.skids]
        slice_ready = [slice_unit.desc_ready for slice_unit in self.slices]
        requests = [req for slice_unit in self.slices for req in slice_unit.requests]
        copies = [engine.copy for engine in self.all_engines]
        flags = [slice_unit.flags for slice_unit in self.slices]
        grants = [tag is not None for tag in self.arbiter.spine]
        spine_tags = list(self.arbiter.spine)
        blocked = self.egress.writes[0] is not None
        live_stage1 = self.live
        tw_spine = list(self.registers.tw_spine)
        clear_spine = list(self.registers.clear_spine)

        # pin handshakes
        handshakes = [bool(offers[index] is not None and self.skids[index].ready and rst_level)
                      for index in range(SLICES)]

        # slices
        for index, slice_unit in enumerate(self.slices):
            slice_unit.step(edge, slice_reset, heads[index], live_stage1,
                            grants[index * engines:(index + 1) * engines], tw_spine[index], clear_spine[index],
                            self.decisions)

        # skid buffers
        for index, skid in enumerate(self.skids):
            push = offers[index] if handshakes[index] else None
            skid.step(top_reset, push, heads[index] is not None and slice_ready[index])

        # apb access and registers
        # The core counts as in reset while the top core reset register is asserted, the same condition under
        # which the top's own registers clear.
        access = None
        if self.core_bridge.step(self.apb_bridge.req, top_reset):
            access = (self.apb_bridge.write, self.apb_bridge.address, self.apb_bridge.wdata)
        read_data, error, token = self.registers.step(top_reset, access, flags)
        if access is not None:
            self.core_bridge.read_data = read_data
            self.core_bridge.error = error

        # arbiter and copy stages
        self.arbiter.step(top_reset, requests, blocked)
        self.egress.step(edge, top_reset, copies, spine_tags, token)
        self.live = live_pins
        return handshakes

    def pclk_edge(self, preset_low, preset_level, rst_level, master):
        # The second synchronizer flop drives the pclk-side synchronous reset directly, with no further stage.
        synchronized = self.apb_sync.step(preset_low, preset_level)
        self.apb_bridge.step(not synchronized, master.psel, master.penable, master.address, master.write,
                             master.wdata, self.core_bridge.ack, self.core_bridge.read_data,
                             self.core_bridge.error, rst_level)


# BENCH APB MASTER
class ApbMaster:
    def __init__(self, operations):
        self.operations = operations
        self.next = 0
        self.current = None
        self.phase = "idle"
        self.complete_edge = -1
        self.psel = self.penable = self.write = 0
        self.address = self.wdata = 0

    def falling(self, edge, pready, prdata, pslverr):
        """The master's work at the pclk falling edge after rising edge `edge`."""
        if self.phase == "setup":
            self.penable = 1
            self.phase = "access"
        elif self.phase == "access":
            if pready:
                self.current.read_data = prdata
                self.current.error = pslverr
                self.current.complete_edge = edge + 1
                self.complete_edge = edge + 1
                self.phase = "done"
        elif self.phase == "done":
            self.phase = "idle"
            self.current = None

        if self.phase == "idle":
            if (self.next < len(self.operations) and
                    max(self.operations[self.next].when, self.complete_edge + 1) <= edge + 1):
                self.current = self.operations[self.next]
                self.next += 1
                self.current.setup_edge = edge + 1
                self.phase = "setup"
                self.psel, self.penable = 1, 0
                self.write = int(self.current.write)
                self.address = self.current.address
                self.wdata = self.current.data
            else:
                self.psel = self.penable = self.write = 0
                self.address = self.wdata = 0


# RESET PIN SCHEDULE
class ResetPin:
    def __init__(self, resets):
        self.intervals = sorted((reset.assert_time, reset.release_time) for reset in resets)
        if not self.intervals or self.intervals[0][0] != 0:
            raise ModelError("the first RESET record of each pin must assert at time 0")

    def level(self, time):
        return int(not any(start <= time < stop for start, stop in self.intervals))

    def low_between(self, after, upto):
        return any(start <= upto and stop > after for start, stop in self.intervals)


# BENCH
@dataclasses.dataclass
class Outcome:
    copies: list
    hidden: list
    accepts: list
    packets: list
    decisions: list
    lives: dict
    figures: dict
    idle: list                   # (first, last) clk edges before which the unit is idle


def run(stimulus, engines=ENGINES):
    """Plays a stimulus through the unit as the testbench drives it and returns what the pins show."""
    unit = Unit(engines)
    rst_pin = ResetPin([reset for reset in stimulus.resets if reset.pin == RST_N])
    preset_pin = ResetPin([reset for reset in stimulus.resets if reset.pin == PRESETN])
    for reset in stimulus.resets:
        for time in (reset.assert_time, reset.release_time):
            if time and (time % CLK_PERIOD == 0 or (time - PCLK_FIRST) % PCLK_PERIOD == 0):
                raise ModelError(f"reset time {time} falls on a rising clock edge")

    pending = [[desc for desc in stimulus.descs if desc.slice == index] for index in range(SLICES)]
    offered = [None] * SLICES
    accepted_edge = [-1] * SLICES
    lives = sorted(stimulus.lives, key=lambda live: live.when)
    live_index = 0
    live_pins = 0
    master = ApbMaster(stimulus.apbs)
    master.falling(-1, 0, 0, 0)

    copies, hidden, accepts, packets = [], [], [], []
    idle = []
    live_history = {}
    packet_count = 0
    edge, pclk_edge = 1, 0
    end_time = clk_time(stimulus.end) + CLK_HALF

    while True:
        clk_at = clk_time(edge)
        pclk_at = pclk_time(pclk_edge)
        if clk_at > end_time and pclk_at > end_time:
            break

        if clk_at < pclk_at:
            # bench drive for this edge
            for index in range(SLICES):
                if offered[index] is None and pending[index]:
                    desc = pending[index][0]
                    if max(desc.when, accepted_edge[index] + 1) <= edge:
                        del pending[index][0]
                        packet = Packet(packet_count, index, desc.header, desc.bitstring, -1)
                        packet_count += 1
                        offered[index] = packet
            while live_index < len(lives) and lives[live_index].when <= edge:
                live_pins = lives[live_index].value
                live_index += 1
            live_history[edge] = live_pins

            if unit.idle():
                if idle and idle[-1][1] == edge - 1:
                    idle[-1][1] = edge
                else:
                    idle.append([edge, edge])

            rst_level = rst_pin.level(clk_at)
            handshakes = unit.clk_edge(edge, rst_pin.low_between(clk_time(edge - 1), clk_at), rst_level,
                                       offered, live_pins)
            for index in range(SLICES):
                if handshakes[index]:
                    offered[index].accepted = edge
                    packets.append(offered[index])
                    accepts.append(Accept(index, edge))
                    accepted_edge[index] = edge
                    offered[index] = None

            # outputs sampled at the falling edge, where rst_n masks copy_valid
            visible = rst_pin.level(clk_at + CLK_HALF)
            for stream, copy in enumerate(unit.egress.stage6):
                if copy is not None:
                    copy.when = edge
                    (copies if visible else hidden).append(copy)
            edge += 1
        else:
            preset_low = preset_pin.low_between(pclk_time(pclk_edge - 1), pclk_at)
            unit.pclk_edge(preset_low, preset_pin.level(pclk_at), rst_pin.level(pclk_at), master)
            falling_at = pclk_at + PCLK_HALF
            bridge = unit.apb_bridge
            pready = bridge.ready and preset_pin.level(falling_at)
            if not pready and (bridge.error or bridge.rdata):
                raise ModelError(f"pslverr or prdata set while pready is masked by presetn at pclk edge {pclk_edge}")
            master.falling(pclk_edge, pready, bridge.rdata, bridge.error)
            pclk_edge += 1

    # checks on the stimulus
    for index in range(SLICES):
        if pending[index] or offered[index] is not None:
            raise ModelError(f"slice {index}: descriptors left unaccepted at END")
    if master.next < len(master.operations) or master.phase in ("setup", "access"):
        raise ModelError("APB operations left open at END")
    for packet in packets:
        if packet.finished < 0 and not _lost_to_reset(packet, stimulus):
            raise ModelError(f"packet {packet.ident} of slice {packet.slice} not finished at END")

    figures = {}
    for figure in sorted({window.figure for window in stimulus.windows} & set(FIGURE_WINDOWS)):
        count = cycles = 0
        for window in stimulus.windows:
            if window.figure == figure:
                count += sum(1 for copy in copies if window.first <= copy.when <= window.last)
                cycles += (window.last - window.first + 1) * window.divisor
        figures[figure] = count / cycles
    return Outcome(copies, hidden, accepts, packets, unit.decisions, live_history, figures,
                   [tuple(interval) for interval in idle])


def _lost_to_reset(packet, stimulus):
    accepted_time = clk_time(packet.accepted)
    return any(reset.pin == RST_N and reset.assert_time > accepted_time for reset in stimulus.resets)


# VECTOR FILE
TYPE_DESC = 0x01
TYPE_LIVE = 0x02
TYPE_APB = 0x03
TYPE_RESET = 0x04
TYPE_COPY = 0x10
TYPE_ACCEPT = 0x11
TYPE_WINDOW = 0x20
TYPE_END = 0x7F


def record(kind, when, index, payload):
    value = (kind << 632) | ((when & 0xFFFFFFFF) << 600) | ((index & 0xFF) << 592) | payload
    return f"{value:0160x}"


def vector_lines(stimulus, outcome):
    """Record lines of one run: the resets first, then every other record in time order."""
    lines = []
    for reset in stimulus.resets:
        lines.append(record(TYPE_RESET, 0, reset.pin, (reset.assert_time << 64) | reset.release_time))

    timed = []
    for desc in stimulus.descs:
        timed.append((clk_time(desc.when), 0, record(TYPE_DESC, desc.when, desc.slice,
                                                     (desc.header << 256) | desc.bitstring)))
    for live in stimulus.lives:
        timed.append((clk_time(live.when), 1, record(TYPE_LIVE, live.when, 0, live.value)))
    for apb in stimulus.apbs:
        payload = (apb.complete_edge << 112) | (apb.address << 96) | (apb.data << 64) | (apb.read_data << 32)
        payload |= (1 << 2) | (int(apb.compare) << 1) | apb.error
        timed.append((pclk_time(apb.when), 2, record(TYPE_APB, apb.when, int(apb.write), payload)))
    for accept in outcome.accepts:
        timed.append((clk_time(accept.when), 3, record(TYPE_ACCEPT, accept.when, accept.slice, 0)))
    for copy in outcome.copies:
        payload = copy.bitstring | (copy.header << 256) | (copy.ident << 296) | (copy.kind << 301)
        payload |= (copy.encap << 302) | (int(copy.encap_known) << 366)
        timed.append((clk_time(copy.when), 4, record(TYPE_COPY, copy.when, copy.stream, payload)))
    for window in stimulus.windows:
        timed.append((clk_time(window.first), 5, record(TYPE_WINDOW, window.first, window.figure,
                                                        (window.divisor << 32) | window.last)))
    timed.sort(key=lambda item: (item[0], item[1]))
    lines.extend(line for _, _, line in timed)
    lines.append(record(TYPE_END, stimulus.end, 0, 0))
    return lines
