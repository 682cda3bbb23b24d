#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402

LIMIT_PCT = 28.0
SLICE_CELL = "bier_slice"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|R|L)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CountError(Exception):
    pass


# CELL LISTS
def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CountError(f"{path}: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        raise CountError(f"{path}: COMPONENTS declares {section.group(1)}, {len(masters)} read")
    return [master for _, master in masters]


def netlist_masters(path):
    modules = gate_netlist.read(path)
    return [instance.cell for instance in modules[gate_netlist.top_module(modules)].instances]


def masters(path):
    return def_masters(path) if str(path).endswith(".def") else netlist_masters(path)


def tally(cells):
    counts = Counter()
    for cell in cells:
        match = STANDARD.match(cell)
        if PHYSICAL_ONLY.match(cell):
            counts["physical"] += 1
        elif match:
            if match.group(1) not in NAMES:
                raise CountError(f"unknown threshold flavor in {cell}")
            counts[match.group(1)] += 1
        else:
            counts["block " + cell] += 1
    return counts


# REPORT
def share_line(scope, counts, limit):
    counted = sum(counts[flavor] for flavor in NAMES)
    if counted == 0:
        return f"FAIL {scope}: no standard cells", False
    share = 100.0 * counts["SL"] / counted
    with_physical = 100.0 * counts["SL"] / (counted + counts["physical"])
    ok = share <= limit
    return (f"{'PASS' if ok else 'FAIL'} {scope}: SLVT {counts['SL']} of {counted} cells = {share:.2f}% "
            f"(limit {limit:g}%), LVT {counts['L']}, RVT {counts['R']}; "
            f"{counts['physical']} physical-only cells left out ({with_physical:.2f}% if counted)"), ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="DEF or gate netlist of the slice")
    parser.add_argument("--top", help="DEF or gate netlist of the top, with the slices as blocks")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()
    if not args.slice and not args.top:
        parser.error("give --slice, --top or both")

    print("counted: every standard cell, tie and clock cells included; "
          "not counted: fill, tap and decap cells, macros and slice blocks")
    results = []
    counts = {}
    try:
        for scope, path in (("slice", args.slice), ("top", args.top)):
            if path:
                counts[scope] = tally(masters(path))
    except (OSError, CountError, gate_netlist.NetlistError) as error:
        print(f"FAIL input: {error}")
        print("SLVT check failed")
        return 1

    if "slice" in counts:
        results.append(share_line("slice", counts["slice"], args.limit))
    if "top" in counts:
        results.append(share_line("top own cells", counts["top"], args.limit))
        slices = counts["top"][f"block {SLICE_CELL}"]
        if slices and "slice" in counts:
            whole = Counter(counts["top"])
            for key in ("SL", "L", "R", "physical"):
                whole[key] += slices * counts["slice"][key]
            results.append(share_line(f"whole block (top and {slices} slices)", whole, args.limit))
        elif slices:
            results.append((f"FAIL whole block: the top holds {slices} slices, give the slice's file", False))
        else:
            results.append((f"FAIL whole block: the top holds no {SLICE_CELL}", False))

    for line, _ in results:
        print(line)
    blocks = sorted({key for scope in counts.values() for key in scope if key.startswith("block ")})
    if blocks:
        print("blocks left out: " + ", ".join(f"{key[6:]}" for key in blocks))
    failed = sum(1 for _, ok in results if not ok)
    print(f"SLVT check {'failed' if failed else 'passed'}: {len(results) - failed} of {len(results)} scopes "
          f"within {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
