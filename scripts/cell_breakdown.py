#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|R|L)$")
FILLER = re.compile(r"^FILLER\w*_ASAP7_75t_")
TAP = re.compile(r"^(TAPCELL|DECAP)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_")
FILLER_LINE = re.compile(r"^\s*FILLER\w*\s+\S+\s*\(\s*\);\s*\n", re.MULTILINE)
NUMBERED = re.compile(r"^([a-z_]+?)(\d+)$")

# NAMES THE FLOW GIVES ITS CELLS
# Class, row, name pattern and the masters that the name allows. The layout
# tool numbers the cells it makes from one counter, whatever the prefix, so
# the number tells the order in which they were made.
ELECTRICAL_NAMES = re.compile(r"^(load_slew|wire|max_cap|fanout|max_length)\d+$")
RULES = [
    ("clock tree", "clkbuf_*", re.compile(r"^clkbuf_\w+$"), BUFFER),
    ("port buffers", "input*", re.compile(r"^input\d+$"), BUFFER),
    ("port buffers", "output*", re.compile(r"^output\d+$"), BUFFER),
    ("scan", "scan_out_*_buffer", re.compile(r"^scan_out_\d+_buffer$"), BUFFER),
    ("scan", "scan_tie_lo", re.compile(r"^scan_tie_lo$"), TIE),
    ("electrical repair", "load_slew*, wire*", ELECTRICAL_NAMES, BUFFER),
    ("setup repair", "rebuffer*, split*", re.compile(r"^(rebuffer|split)\d+$"), BUFFER),
    ("setup repair", "remap* (rebuilt logic)", re.compile(r"^remap\d+$"), STANDARD),
    ("hold buffers", "hold*", re.compile(r"^hold\d+$"), BUFFER),
]
# Timing-driven global placement repairs slew, load and fan-out and keeps its
# buffers, which it names rebuffer like setup repair does. They are the
# rebuffer cells numbered below the first repair_design buffer.
PLACEMENT_REPAIR = ("electrical repair", "rebuffer* of timing-driven placement")
TIE_COPY = ("electrical repair", "tie copies (<load>_N)")
CLASSES = ["synthesized", "clock tree", "port buffers", "scan", "electrical repair", "setup repair", "hold buffers"]
ADDED = CLASSES[1:]
SHORT = {"clock tree": "clock", "port buffers": "port", "scan": "scan", "electrical repair": "electrical",
         "setup repair": "setup", "hold buffers": "hold"}
OTHER = ["taps and end caps", "fillers", "blocks"]


class BreakdownError(Exception):
    pass


# INPUTS
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components of a DEF: name -> (master, status, x um, y um)."""
    components = {}
    declared = None
    units = 1000
    statement = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.strip().startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise BreakdownError(f"{path}: cannot read component {' '.join(fields)[:80]}")
            status, x, y = "UNPLACED", 0, 0
            for index, field in enumerate(fields[:-3]):
                if fields[index - 1] == "+" and field in ("PLACED", "FIXED", "COVER", "FIRM"):
                    status, x, y = field, int(fields[index + 2]) / units, int(fields[index + 3]) / units
            components[unescape(fields[1])] = (fields[2], status, x, y)
    if declared is None:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise BreakdownError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def read_netlist(path):
    """Top module of a gate netlist, with the filler cells left out."""
    text = FILLER_LINE.sub("", Path(path).read_text())
    modules = gate_netlist.Parser(text, str(path)).modules()
    if not modules:
        raise BreakdownError(f"{path}: no module")
    return modules[gate_netlist.top_module(modules)]


# CLASSES
def classify(components, synthesized, placed_names):
    """Row of every component, and the number that parts placement's electrical repair from setup repair."""
    electrical = [int(NUMBERED.match(name).group(2)) for name in (placed_names or components)
                  if ELECTRICAL_NAMES.match(name)]
    boundary = min(electrical) if electrical else 0
    rows = {}
    unknown = []
    for name, (master, _, _, _) in components.items():
        if FILLER.match(master):
            rows[name] = ("fillers", master)
            continue
        if TAP.match(master):
            rows[name] = ("taps and end caps", master)
            continue
        if not STANDARD.match(master):
            if synthesized.get(name) != master:
                unknown.append(f"{name} ({master}): a block that is not in the synthesized netlist")
            else:
                rows[name] = ("blocks", master)
            continue
        if name in synthesized:
            before = synthesized[name]
            if before == master:
                rows[name] = ("synthesized", "kept as synthesized")
            elif before.startswith("DFFHQN") and SCAN_FLOP.match(master):
                rows[name] = ("synthesized", "flops swapped for scan flops")
            else:
                rows[name] = ("synthesized", "kept, sized or threshold changed")
            continue
        row = None
        for group, label, pattern, masters in RULES:
            if pattern.match(name):
                row = (group, label)
                if not masters.match(master):
                    unknown.append(f"{name} ({master}): named as {group}, but no such cell")
                    row = False
                break
        if row is False:
            continue
        if row and row[1].startswith("rebuffer") and int(NUMBERED.match(name).group(2)) < boundary:
            row = PLACEMENT_REPAIR
        if row is None and TIE.match(master):
            base = re.match(r"^(.+)_\d+$", name)
            if base and base.group(1) in components:
                row = TIE_COPY
        if row is None:
            unknown.append(f"{name} ({master})")
            continue
        rows[name] = row
    if unknown:
        shown = "\n  ".join(unknown[:20])
        raise BreakdownError(f"{len(unknown)} instance(s) fit no class:\n  {shown}")
    return rows, boundary


def removed_reason(master):
    if TIE.match(master):
        return "tie cells (the RTL's scan_out ties, dropped at stitching)"
    if BUFFER.match(master):
        return "buffers (taken out by repair)"
    return "logic gates (cones rebuilt by setup repair)"


def pattern(name):
    return re.sub(r"\$_\w+$", "", re.sub(r"\[\d+\]", "[*]", name))


# NETS
class Nets:
    def __init__(self, module):
        self.connectivity = gate_netlist.Connectivity(module, {})
        self.instances = {instance.name: instance for instance in module.instances}
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for offset, net in enumerate(bits):
                    if isinstance(net, tuple):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    driver = self.connectivity.drivers.get(net)
                    if driver is None or driver[0] is not instance or driver[1] != pin_bit:
                        self.loads[net].append((instance, pin_bit))
        self.outputs = {}
        for port, direction in module.directions.items():
            if direction == "output":
                self.outputs.update((bit, bit) for bit in module.port_bits(port))
        for left, right in module.assigns:
            if left in self.outputs and not isinstance(right, tuple):
                self.outputs[right] = left

    def source(self, net, passing):
        """First driver ahead of a net that is not one of the passing buffers, and the net it drives."""
        for _ in range(100000):
            driver = self.connectivity.driver(net)
            if isinstance(driver[0], str) or driver[0].name not in passing:
                return driver, net
            net = gate_netlist.pin_net(driver[0], "A")
        raise BreakdownError(f"buffer loop at {net}")

    def describe(self, driver, net):
        if driver[0] == "port":
            return f"input {driver[1]}"
        if driver[0] == "const":
            return f"constant {driver[1]}"
        if driver[0] == "none":
            blocks = [f"{instance.name}/{pin}" for instance, pin in self.loads.get(net, [])
                      if not STANDARD.match(instance.cell)]
            return f"block {blocks[0]}" if blocks else "no driver"
        return f"{driver[0].name}/{driver[1]} {driver[0].cell.split('_ASAP7')[0]}"

    def reaches(self, net, passing, levels=2):
        """Register, port and block pins that a net reaches through buffers and a few gates, by pattern."""
        found = Counter()
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, depth = frontier.pop()
            if current in self.outputs:
                found["output " + pattern(self.outputs[current])] += 1
            for instance, pin in self.loads.get(current, []):
                ending = not STANDARD.match(instance.cell) or FLOP.match(instance.cell)
                key = (instance.name, pin) if ending else instance.name
                if key in seen:
                    continue
                seen.add(key)
                if not STANDARD.match(instance.cell):
                    found[f"block {pattern(instance.name)}/{pattern(pin)}"] += 1
                elif FLOP.match(instance.cell):
                    found[f"{pattern(instance.name)}/{pin}"] += 1
                elif instance.name in passing or depth < levels:
                    for output, bits in instance.pins.items():
                        if output in gate_netlist.STANDARD_OUTPUTS and bits:
                            frontier.append((bits[0], depth + (instance.name not in passing)))
        if not found:
            return "nothing"
        top, count = found.most_common(1)[0]
        return f"{top} ({count} of {sum(found.values())})"


# REPORT
def table(rows, header, left=2):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[index]) if index < left else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def creation_order(rows):
    """Runs of numbered cells in the order the counter gave them."""
    numbered = []
    for name, row in rows.items():
        match = re.match(r"^(.+)_(\d+)$", name) if row == TIE_COPY else NUMBERED.match(name)
        if match and row[0] in ADDED:
            numbered.append((int(match.group(2)), row))
    runs = []
    for number, row in sorted(numbered):
        if runs and runs[-1][0] == row:
            runs[-1][2] = number
            runs[-1][3] += 1
        else:
            runs.append([row, number, number, 1])
    return [[row[0], row[1], first, last, count] for row, first, last, count in runs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final gate netlist, written with the DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--placed", help="netlist written after placement, to tell what was there already")
    parser.add_argument("--nets", type=int, default=10, help="nets to list by added buffers")
    parser.add_argument("--near", type=float, default=10.0,
                        help="distance (um) within which a repair buffer driving one buffer counts as stacked")
    parser.add_argument("--order", action="store_true", help="list the added cells in the order they were made")
    args = parser.parse_args()

    try:
        components = read_def(args.def_file)
        final = read_netlist(args.netlist)
        synthesized = {instance.name: instance.cell for instance in read_netlist(args.synth).instances}
        placed = {instance.name for instance in read_netlist(args.placed).instances} if args.placed else None

        in_netlist = {instance.name: instance.cell for instance in final.instances}
        in_def = {name: entry[0] for name, entry in components.items() if not FILLER.match(entry[0])}
        if in_netlist != in_def:
            apart = sorted(set(in_def) ^ set(in_netlist))
            changed = sorted(name for name in set(in_def) & set(in_netlist) if in_def[name] != in_netlist[name])
            raise BreakdownError(f"DEF and netlist differ: {len(apart)} names in one only {apart[:3]}, "
                                 f"{len(changed)} masters {changed[:3]}")

        rows, boundary = classify(components, synthesized, placed)
        nets = Nets(final)
    except (BreakdownError, gate_netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # CELLS BY CLASS
    counts = Counter(rows.values())
    early = Counter(row for name, row in rows.items() if placed is not None and name in placed)
    totals = Counter()
    lines = []
    for group in CLASSES:
        for row in sorted((row for row in counts if row[0] == group), key=lambda row: -counts[row]):
            lines.append([group, row[1], counts[row], early[row] if placed is not None else ""])
            totals[group] += counts[row]
    cells = sum(totals.values())
    lines.append(["total", "cells (fillers, taps and blocks aside)", cells,
                  sum(early[row] for row in early if row[0] in CLASSES) if placed is not None else ""])
    for group in OTHER:
        lines.append([group, "", sum(count for row, count in counts.items() if row[0] == group), ""])
    print(f"cells of {args.def_file}")
    print(table(lines, ["class", "row", "cells", "in placed netlist" if placed is not None else ""]))
    placed_status = sum(1 for name, entry in components.items() if entry[1] == "PLACED" and rows[name][0] in CLASSES)
    print(f"with status PLACED: {placed_status}")
    print()

    synthesized_cells = sum(1 for master in synthesized.values() if STANDARD.match(master))
    removed = Counter(removed_reason(master) for name, master in synthesized.items()
                      if STANDARD.match(master) and name not in rows)
    added = cells - totals["synthesized"]
    print(f"synthesized: {synthesized_cells} standard cells ({len(synthesized)} instances with the blocks)")
    for reason, count in removed.most_common():
        print(f"  removed: {count} {reason}")
    print(f"added: {added}")
    for group in ADDED:
        print(f"  {group}: {totals[group]} ({100.0 * totals[group] / added if added else 0:.1f}%)")
    print(f"growth: {synthesized_cells} to {cells}, {cells - synthesized_cells:+d} = {added} added, "
          f"{sum(removed.values())} removed")
    print(f"rebuffer cells numbered below {boundary}, the first repair_design buffer at placement, "
          f"count as electrical repair")
    print()

    if args.order:
        print("added cells in the order they were made")
        print(table(creation_order(rows), ["class", "row", "first", "last", "cells"]))
        print()

    # NETS BY ADDED BUFFERS
    buffers = {name for name, row in rows.items() if row[0] in ADDED and BUFFER.match(components[name][0])}
    by_root = defaultdict(Counter)
    heads = {}
    for name in buffers:
        driver, net = nets.source(gate_netlist.pin_net(nets.instances[name], "A"), buffers)
        by_root[net][rows[name][0]] += 1
        heads[net] = driver
    ranked = sorted(by_root, key=lambda net: (-sum(by_root[net].values()), net))[:args.nets]
    lines = [[net, nets.describe(heads[net], net), nets.reaches(net, buffers), sum(by_root[net].values())]
             + [by_root[net][group] for group in ADDED] for net in ranked]
    spread = Counter()
    for root in by_root.values():
        size = sum(root.values())
        spread["1" if size == 1 else "2-3" if size <= 3 else "4-9" if size <= 9 else "10 or more"] += size
    print(f"nets by added buffers ({len(buffers)} buffers on {len(by_root)} nets; buffers on nets with 1, 2-3, "
          f"4-9 and 10 or more: {spread['1']}, {spread['2-3']}, {spread['4-9']}, {spread['10 or more']})")
    print(table(lines, ["net", "driver", "reaches", "buffers"] + [SHORT[group] for group in ADDED], left=3))
    print()

    # HOLD BUFFERS
    holds = {name for name, row in rows.items() if row[0] == "hold buffers"}
    feeds = Counter()
    for name in holds:
        driver, net = nets.source(gate_netlist.pin_net(nets.instances[name], "A"), buffers)
        if driver[0] == "port":
            feeds["input " + pattern(driver[1])] += 1
        elif isinstance(driver[0], str):
            feeds[pattern(nets.describe(driver, net).split("/")[0])] += 1
        elif FLOP.match(driver[0].cell):
            feeds["register " + pattern(driver[0].name)] += 1
        else:
            feeds["logic"] += 1
    kinds = Counter()
    for source, count in feeds.items():
        kinds[source.split()[0]] += count
    shown = feeds.most_common(12)
    rest = len(holds) - sum(count for _, count in shown)
    print(f"hold buffers by what drives their chain ({len(holds)}: "
          + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()) + ")")
    print(table([[source, count] for source, count in shown] + ([["others", rest]] if rest else []),
                ["driver", "buffers"], left=1))
    print()

    # SCAN LINKS
    # Each SI pin fed by a register through added buffers only, by whether
    # both registers hang on one clock net.
    links = Counter()
    padded = Counter()
    pads = Counter()
    for instance in final.instances:
        if not SCAN_FLOP.match(instance.cell):
            continue
        driver, _ = nets.source(gate_netlist.pin_net(instance, "SI"), buffers)
        if isinstance(driver[0], str) or not FLOP.match(driver[0].cell):
            continue
        same = gate_netlist.pin_net(driver[0], "CLK") == gate_netlist.pin_net(instance, "CLK")
        kind = "same clock net" if same else "other clock net"
        net = gate_netlist.pin_net(instance, "SI")
        count = 0
        while True:
            head = nets.connectivity.driver(net)[0]
            if isinstance(head, str) or head.name not in buffers:
                break
            count += head.name in holds
            net = gate_netlist.pin_net(head, "A")
        links[kind] += 1
        padded[kind] += count > 0
        pads[kind] += count
    print("scan links between registers")
    print(table([[kind, links[kind], padded[kind], pads[kind]] for kind in ("same clock net", "other clock net")],
                ["registers on", "links", "with hold buffers", "hold buffers"], left=1))
    print()

    # STACKED REPAIR BUFFERS
    stacked = Counter()
    for name in buffers:
        if rows[name][0] in ("clock tree", "hold buffers"):
            continue
        output = gate_netlist.pin_net(nets.instances[name], "Y")
        loads = nets.loads.get(output, [])
        if len(loads) != 1 or output in nets.outputs:
            continue
        load = loads[0][0].name
        if load not in buffers or rows[load][0] in ("clock tree", "hold buffers"):
            continue
        _, _, x, y = components[name]
        _, _, load_x, load_y = components[load]
        if math.hypot(x - load_x, y - load_y) < args.near:
            stacked[rows[name][0]] += 1
    print(f"repair and port buffers whose one load is such a buffer within {args.near:g} um: "
          + (", ".join(f"{count} {group}" for group, count in stacked.most_common()) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
