#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from pathlib import Path

# LEVEL TARGETS
LEVELS = {
    "slice": {
        "utilization": (54.0, 58.0),
        "top_layer": 6,
        "chains": 8,
        "pin_sides": {"*": "N"},
    },
    "top": {
        "aspect": (1.98, 2.02),
        "top_layer": 7,
        "chains": 9,
        "channel_um": 12.0,
        "pin_sides": {
            "desc_*": "W",
            "copy_*": "E",
            "live_up*": "N",
            "p*": "N",
            "scan_*": "N",
            "test_mode": "N",
            "rst_n": "N",
            "clk": "N",
        },
        "corner_pin": "clk",
    },
}

NEIGHBOR_PLANES = 5
SLICE_MACRO = "bier_slice"
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7")
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
SIDE_VECTOR = {"N": (0, 1), "S": (0, -1), "E": (1, 0), "W": (-1, 0)}


class Failures(list):
    def check(self, ok, message):
        if not ok:
            self.append(message)
        return ok


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        site = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "SIZE" and master is None and site:
                masters.setdefault("SITE " + site, {"class": "SITE", "size": (float(words[1]), float(words[3])),
                                                    "pins": {}})
                site = None
            elif words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                corners = words[3:7] if words[1] == "MASK" else words[1:5]
                pin["rects"].append(tuple(float(word) for word in corners))
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
            elif words[0] == "END" and len(words) > 1 and masters.get(words[1]) is master:
                master = None
    return masters


def pin_edge(master):
    """Side of the macro outline that holds its signal pins, before orientation."""
    width, height = master["size"]
    counts = {"W": 0, "E": 0, "S": 0, "N": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for left, bottom, right, top in pin["rects"]:
            gaps = {"W": left, "E": width - right, "S": bottom, "N": height - top}
            counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get) if any(counts.values()) else None


def turned(side, orient):
    x, y = ORIENT[orient](*SIDE_VECTOR[side])
    return next(name for name, vector in SIDE_VECTOR.items() if vector == (x, y))


# DEF
def statements(words, start):
    """Statements of a DEF section from the word after its header, up to END."""
    found = []
    current = []
    index = start
    while words[index] != "END":
        word = words[index]
        if word == ";":
            found.append(current)
            current = []
        else:
            current.append(word)
        index += 1
    return found, index


def read_def(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)
    words = text.replace(";", " ; ").split()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "scanchains": None, "wire_layers": set()}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            design["units"] = int(words[index + 3])
        elif word == "DIEAREA":
            points = [(int(words[i + 1]), int(words[i + 2])) for i in range(index + 1, words.index(";", index))
                      if words[i] == "("]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            end = words.index(";", index)
            row = words[index:end]
            x, y = int(row[3]), int(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x = int(row[11]) if len(row) > 11 else 0
            step_y = int(row[12]) if len(row) > 12 else 0
            design["rows"].append((row[2], x, y, count_x, count_y, step_x, step_y))
        elif word in ("COMPONENTS", "PINS", "NETS", "SCANCHAINS") and words[index + 2] == ";":
            found, index = statements(words, index + 3)
            reader = {"COMPONENTS": add_components, "PINS": add_pins, "NETS": add_nets,
                      "SCANCHAINS": add_scanchains}[word]
            reader(design, found)
        elif word == "SPECIALNETS" and words[index + 2] == ";":
            _, index = statements(words, index + 3)
        index += 1
    return design


def placement(words):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            at = words.index(key)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def add_components(design, found):
    for words in found:
        design["components"][unescape(words[1])] = {"master": words[2], "place": placement(words)}


def add_pins(design, found):
    for words in found:
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        design["pins"][words[1]] = {"layer": layer, "place": placement(words), "direction": direction}


def add_nets(design, found):
    for words in found:
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][words[1]] = pins
        for routed in ("ROUTED", "NEW", "FIXED"):
            design["wire_layers"].update(words[i + 1] for i, word in enumerate(words[:-1]) if word == routed)


def add_scanchains(design, found):
    design["scanchains"] = [words[1] for words in found]


def unescape(name):
    return name.replace("\\", "")


def microns(design, value):
    return value / design["units"]


# CHECKS
def row_boxes(design, masters):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if ("SITE " + site) not in masters:
            return None
        width, height = (int(round(size * design["units"])) for size in masters["SITE " + site]["size"])
        boxes.append(tuple(microns(design, value) for value in (x, y, x + width * count_x, y + height * count_y)))
    return boxes


def core_box(design, masters):
    boxes = row_boxes(design, masters)
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def check_pins_face_logic(design, masters, macros, failures):
    """Each macro's pin edge must open onto rows of logic, not onto the die edge or another macro."""
    rows = row_boxes(design, masters) or []
    depth = 5.0
    for name, macro in sorted(macros.items()):
        left, bottom, right, top = macro["box"]
        strip = {"W": (left - depth, bottom, left, top), "E": (right, bottom, right + depth, top),
                 "S": (left, bottom - depth, right, bottom), "N": (left, top, right, top + depth)}.get(macro["faces"])
        if not failures.check(strip is not None, f"macros: {name} has no signal pins in its LEF"):
            continue
        area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        covered = sum(overlap(strip, row) for row in rows)
        failures.check(covered >= 0.5 * area,
                       f"macros: {name} pins face {macro['faces']}, where {100 * covered / area:.0f}% of the "
                       f"{depth:g} um beside them holds rows of logic")


def netlist_cells(path):
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    found = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = cell.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            found[unescape(match.group(2))] = match.group(1)
    return found


def check_utilization(design, masters, netlist, low, high, failures):
    core = core_box(design, masters)
    if not failures.check(core is not None, "utilization: the DEF has no rows of a known site"):
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    failures.check(not missing, f"utilization: no LEF for {', '.join(missing[:5])}")
    kept = [c["master"] for c in design["components"].values() if c["master"] in masters]
    macros = sum(area(m) for m in kept if masters[m]["class"].startswith("BLOCK"))
    taps = sum(area(m) for m in kept if masters[m]["class"] == "CORE WELLTAP")
    if netlist:
        # Synthesized cells, with each flop as the scan flop that replaced it after the floorplan.
        cells = 0.0
        for name, master in netlist_cells(netlist).items():
            placed = design["components"].get(name, {}).get("master", "")
            if placed.startswith("SDF"):
                master = placed
            if master in masters and masters[master]["class"] == "CORE":
                cells += area(master)
    else:
        cells = sum(area(m) for m in kept if masters[m]["class"] == "CORE")
    percent = 100.0 * (cells + taps + macros) / core_area
    print(f"utilization {percent:.1f}% (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} "
          f"over {core_area:.0f} um2)")
    failures.check(low <= percent <= high, f"utilization {percent:.1f}% is outside {low:g} to {high:g}%")


def pin_side(design, place):
    x, y, _ = place
    left, bottom, right, top = design["die"]
    gaps = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    return min(gaps, key=gaps.get)


def check_pins(design, sides, failures):
    failures.check(design["pins"], "pins: the DEF has no pins")
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        base = name.split("[")[0]
        wanted = sides.get(base) or next((side for pattern, side in sides.items()
                                          if glob_match(pattern, base)), None)
        if not failures.check(wanted is not None, f"pins: {name} has no stated side"):
            continue
        side = pin_side(design, pin["place"])
        failures.check(side == wanted, f"pins: {name} is on the {side} edge, expected {wanted}")


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def check_corner_pin(design, name, failures):
    pin = design["pins"].get(name)
    if not failures.check(pin is not None and pin["place"], f"pins: no placed {name} pin"):
        return
    x, y, _ = pin["place"]
    left, bottom, right, top = design["die"]
    reach = 0.05 * (right - left)
    failures.check(right - x <= reach and top - y <= reach,
                   f"pins: {name} is {microns(design, right - x):.1f} um from the east end, "
                   f"expected within {microns(design, reach):.1f} um of the northeast corner")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def check_layers(design, top_layer, flow_layer, failures):
    for name, pin in design["pins"].items():
        number = layer_number(pin["layer"])
        failures.check(number is not None and number <= top_layer,
                       f"layers: pin {name} is on {pin['layer']}, above M{top_layer}")
    for layer in sorted(design["wire_layers"]):
        number = layer_number(layer)
        failures.check(number is None or number <= top_layer, f"layers: signal wires on {layer}, above M{top_layer}")
    if flow_layer is not None:
        number = layer_number(flow_layer)
        failures.check(number is not None and number <= top_layer,
                       f"layers: the flow routes signals up to {flow_layer}, above M{top_layer}")


def macro_sides(design, masters):
    """Each macro instance with its box in microns and the side its pins face."""
    found = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith("BLOCK") or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (microns(design, x), microns(design, y), microns(design, x) + width, microns(design, y) + height)
        edge = pin_edge(master)
        found[name] = {"master": component["master"], "orient": orient, "box": box,
                       "faces": turned(edge, orient) if edge else None}
    return found


def check_slice_macros(design, masters, failures):
    macros = macro_sides(design, masters)
    failures.check(len(macros) == 9, f"macros: {len(macros)} SRAMs placed, expected 9")
    middle = microns(design, (design["die"][0] + design["die"][2]) / 2)
    for name, macro in sorted(macros.items()):
        numbers = re.findall(r"\d+", name)
        if not failures.check(numbers, f"macros: {name} has no plane number in its name"):
            continue
        plane = int(numbers[-1])
        centre = (macro["box"][0] + macro["box"][2]) / 2
        if plane < NEIGHBOR_PLANES:
            failures.check(centre < middle, f"macros: neighbor plane {name} is not in the west column")
            failures.check(macro["orient"].startswith("F") or macro["orient"] == "S",
                           f"macros: neighbor plane {name} is {macro['orient']}, not mirrored")
            failures.check(macro["faces"] == "E", f"macros: {name} pins face {macro['faces']}, not east")
        else:
            failures.check(centre > middle, f"macros: tunnel plane {name} is not in the east column")
            failures.check(macro["faces"] == "W", f"macros: {name} pins face {macro['faces']}, not west")
    check_pins_face_logic(design, masters, macros, failures)


def check_top_macros(design, masters, channel, failures):
    macros = macro_sides(design, masters)
    slices = sorted((m for m in macros.values() if m["master"] == SLICE_MACRO), key=lambda m: m["box"][0])
    srams = {n: m for n, m in macros.items() if m["master"] != SLICE_MACRO}
    failures.check(len(slices) == 4, f"macros: {len(slices)} slices placed, expected 4")
    failures.check(len(srams) == 8, f"macros: {len(srams)} egress SRAMs placed, expected 8")
    for macro in slices:
        failures.check(macro["orient"] == "N", f"macros: a slice is {macro['orient']}, expected N")
        failures.check(abs(macro["box"][1] - slices[0]["box"][1]) < 0.01, "macros: the slices do not share a row")
    for west, east in zip(slices, slices[1:]):
        gap = east["box"][0] - west["box"][2]
        failures.check(0 <= gap <= channel, f"macros: a channel between slices is {gap:.2f} um, limit {channel:g}")
    check_pins_face_logic(design, masters, srams, failures)


def check_aspect(design, low, high, failures):
    left, bottom, right, top = design["die"]
    ratio = (right - left) / (top - bottom)
    print(f"die {microns(design, right - left):.2f} x {microns(design, top - bottom):.2f} um, {ratio:.3f}:1")
    failures.check(low <= ratio <= high, f"die: aspect {ratio:.3f}:1, expected 2:1")


def check_scan(design, masters, chains, failures):
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    if not flops:
        print("scan: no scan flops in this DEF, chains not judged")
        return
    if design["scanchains"] is not None:
        failures.check(len(design["scanchains"]) == chains,
                       f"scan: SCANCHAINS has {len(design['scanchains'])} chains, expected {chains}")
    sinks = {}
    driver = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
            else:
                master = masters.get(design["components"].get(instance, {}).get("master"))
                drives = master is not None and master["pins"].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                driver[(instance, pin)] = net
            else:
                sinks.setdefault(net, []).append((instance, pin))
    outputs = {}
    for (instance, pin), net in driver.items():
        outputs.setdefault(instance, []).append(net)

    blocks = {n for n, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}

    def next_stop(net, seen):
        """The scan input, block scan input or scan_out port that a net reaches, through buffers and inverters."""
        for instance, pin in sinks.get(net, []):
            if (pin == "SI" and instance in flops or instance == "PIN" and pin.startswith("scan_out")
                    or instance in blocks and pin.startswith("scan_in")):
                return (instance, pin)
        for instance, pin in sinks.get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                for out in outputs.get(instance, []):
                    stop = next_stop(out, seen)
                    if stop:
                        return stop
        return None

    on_chain = set()
    traced = 0
    for index in range(chains):
        net = driver.get(("PIN", f"scan_in[{index}]"))
        if not failures.check(net is not None, f"scan: scan_in[{index}] drives no net"):
            continue
        length = 0
        while True:
            stop = next_stop(net, set())
            if stop is None:
                failures.append(f"scan: chain {index} ends after {length} flops without reaching scan_out[{index}]")
                break
            if stop[0] == "PIN":
                failures.check(stop[1] == f"scan_out[{index}]", f"scan: chain {index} ends at {stop[1]}")
                break
            key = stop if stop[0] in blocks else stop[0]
            if not failures.check(key not in on_chain, f"scan: chain {index} loops at {stop[0]}"):
                break
            on_chain.add(key)
            if stop[0] in blocks:
                # A hardened block's own chain runs from this scan_in to its scan_out of the same index.
                net = driver.get((stop[0], stop[1].replace("scan_in", "scan_out")))
                if not failures.check(net is not None, f"scan: {stop[0]} has no {stop[1]} to carry chain {index} on"):
                    break
                continue
            length += 1
            nets = outputs.get(stop[0], [])
            if not failures.check(nets, f"scan: {stop[0]} drives nothing"):
                break
            net = nets[0]
        traced += length
        print(f"scan chain {index}: {length} flops")
    failures.check(traced == len(flops), f"scan: {len(flops) - traced} of {len(flops)} scan flops are on no chain")


# MAIN
def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return sorted(glob.glob(str(platform / "*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist whose cells give the floorplan utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the slice abstract")
    parser.add_argument("--max-layer", help="the flow's top routing layer for this level")
    args = parser.parse_args()

    targets = LEVELS[args.level]
    masters = read_lefs(default_lefs() + args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    if not failures.check(design["die"] is not None, "die: the DEF has no DIEAREA"):
        return report(failures)

    check_pins(design, targets["pin_sides"], failures)
    check_layers(design, targets["top_layer"], args.max_layer, failures)
    check_scan(design, masters, targets["chains"], failures)
    if args.level == "slice":
        check_utilization(design, masters, args.netlist, *targets["utilization"], failures)
        check_slice_macros(design, masters, failures)
    else:
        check_aspect(design, *targets["aspect"], failures)
        check_corner_pin(design, targets["corner_pin"], failures)
        check_top_macros(design, masters, targets["channel_um"], failures)
    return report(failures)


def report(failures):
    for message in failures:
        print(f"FAIL {message}")
    print("floorplan check " + ("passed" if not failures else f"failed, {len(failures)} faults"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
