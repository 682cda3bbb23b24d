#!/usr/bin/env python3
import argparse
import csv
import io
import itertools
import sys
from pathlib import Path

# Supply pins are straps across the block, not edge pins, so they are left out.
# Orders count from the west end of the north and south edges and from the
# south end of the east and west edges, starting at 1.

COLUMNS = ["edge", "order", "pin", "direction", "layer", "position_um"]
EDGES = "NESW"


class DefError(Exception):
    pass


def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise DefError(f"unknown orientation {orientation}")
    return turns[orientation]


def statements(lines, section):
    inside = False
    text = []
    for line in lines:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            break
        text.append(line)
    else:
        if not inside:
            raise DefError(f"no {section} section")
        raise DefError(f"{section} section has no end")
    return [part.split() for part in " ".join(text).split(";") if part.strip()]


def read_def(path):
    units = None
    die = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                pins = statements(itertools.chain([line], source), "PINS")
                break
        else:
            raise DefError(f"{path}: no PINS section")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA before the pins")
    return units, die, pins


def pin_place(words):
    pin = {"pin": words[1], "direction": "", "use": "SIGNAL", "layer": None, "rect": None, "place": None}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and pin["layer"] is None:
            pin["layer"] = words[index + 1]
            first = words.index("(", index)
            x0, y0 = int(words[first + 1]), int(words[first + 2])
            x1, y1 = int(words[first + 5]), int(words[first + 6])
            pin["rect"] = (x0, y0, x1, y1)
        elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
            pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        index += 1
    return pin


def pin_rows(path):
    units, die, pins = read_def(path)
    rows = []
    for words in pins:
        if words[0] != "-":
            continue
        pin = pin_place(words)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["rect"] is None:
            raise DefError(f"{path}: pin {pin['pin']} is not placed")
        x, y, orientation = pin["place"]
        x0, y0, x1, y1 = pin["rect"]
        corners = [orient(cx, cy, orientation) for cx, cy in ((x0, y0), (x1, y1))]
        cx = x + (corners[0][0] + corners[1][0]) / 2
        cy = y + (corners[0][1] + corners[1][1]) / 2
        distances = {"N": die[3] - cy, "E": die[2] - cx, "S": cy - die[1], "W": cx - die[0]}
        edge = min(EDGES, key=lambda name: distances[name])
        along = cx - die[0] if edge in "NS" else cy - die[1]
        rows.append({"edge": edge, "pin": pin["pin"], "direction": pin["direction"], "layer": pin["layer"],
                     "position_um": f"{along / units:.3f}"})
    for edge in EDGES:
        edge_rows = sorted((row for row in rows if row["edge"] == edge),
                           key=lambda row: (float(row["position_um"]), row["pin"]))
        for order, row in enumerate(edge_rows, start=1):
            row["order"] = str(order)
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), int(row["order"])))
    return rows


def read_csv(path):
    with open(path) as source:
        lines = [line for line in source if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise DefError(f"{path}: columns are {reader.fieldnames}, expected {COLUMNS}")
    return list(reader)


def read_rows(path):
    if Path(path).suffix == ".csv":
        return read_csv(path)
    return pin_rows(path)


def differences(rows, others):
    mine = {row["pin"]: row for row in rows}
    theirs = {row["pin"]: row for row in others}
    found = []
    for name in sorted(mine.keys() | theirs.keys()):
        if name not in theirs:
            found.append(f"{name}: only in the first")
        elif name not in mine:
            found.append(f"{name}: only in the second")
        else:
            changed = [f"{column} {mine[name][column]} against {theirs[name][column]}"
                       for column in COLUMNS[:2] + COLUMNS[3:] if mine[name][column] != theirs[name][column]]
            if changed:
                found.append(f"{name}: " + ", ".join(changed))
    return found


def write_csv(rows, command):
    text = io.StringIO()
    text.write(f"# Generated by scripts/pin_order.py, not edited by hand: {command}\n")
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Lists a routed block's pins by edge and order from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="CSV file to write (default: standard output)")
    parser.add_argument("--same-as", help="DEF, or CSV from this script, whose pin order must be the same")
    args = parser.parse_args()
    try:
        rows = pin_rows(args.def_file)
        others = read_rows(args.same_as) if args.same_as else None
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 2

    if others is not None:
        found = differences(rows, others)
        if found:
            print(f"FAIL {len(found)} pins differ between {args.def_file} and {args.same_as}")
            for line in found[:20]:
                print(f"  {line}")
            return 1
        print(f"{args.def_file}: {len(rows)} pins in the same order as {args.same_as}")
        if not args.output:
            return 0

    command = "python3 scripts/pin_order.py " + " ".join(sys.argv[1:])
    text = write_csv(rows, command)
    if args.output:
        Path(args.output).write_text(text)
        counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
        print(f"{args.output}: {len(rows)} pins ({counts})")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
