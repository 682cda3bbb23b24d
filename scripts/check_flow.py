#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# LEVELS
# A level's flow name, its design name in the pending list, and the reports
# that its last stages write.
LEVELS = {"slice": "bier_slice", "top": "bier_frr"}


class FlowError(Exception):
    pass


def pending_rows(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not match:
            raise FlowError(f"{path}:{number}: unparsed line: {line}")
        rows[match.group(1)] = match.group(2)
    return rows


def worst_slacks(path):
    text = Path(path).read_text()
    found = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?\d+(\.\d+)?)\s*$", text, re.MULTILINE)
        if not match:
            raise FlowError(f"{path}: no worst {kind} slack")
        found[kind] = float(match.group(1))
    return found


def violations(path):
    text = Path(path).read_text()
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def overflow(path):
    text = Path(path).read_text()
    match = re.search(r"^global route overflow: (\d+) gcell edges after the first route, (\d+) after\s+"
                      r"the repair's update, (\d+) in the route for detailed routing\s*$", text, re.MULTILINE)
    if not match:
        raise FlowError(f"{path}: no overflow line")
    return tuple(int(group) for group in match.groups())


def check(level, build, pending):
    design = LEVELS[level]
    reports = Path(build) / design / "reports"
    failures = []

    # SLACK AFTER EXTRACTION
    slacks = worst_slacks(reports / "final_wns.rpt")
    for kind, name in (("max", "setup"), ("min", "hold")):
        line = f"{design}: {name} slack {slacks[kind]:+.1f} ps"
        if slacks[kind] < 0 and f"{design}:slack" not in pending:
            failures.append(f"{line}, and signoff/pending lists no {design}:slack")
        else:
            print(line + (" (listed as pending)" if slacks[kind] < 0 else ""))

    # ROUTER VIOLATIONS
    for report in ("route_drc.rpt", "eco_drc.rpt"):
        path = reports / report
        if not path.exists():
            raise FlowError(f"{path}: missing")
        count = violations(path)
        line = f"{design}: {count} router violations in {report}"
        if count and f"{design}:routing" not in pending:
            failures.append(f"{line}, and signoff/pending lists no {design}:routing")
        else:
            print(line)
    # GLOBAL ROUTE OVERFLOW
    # The route that detailed routing starts from: gcell edges over capacity.
    first, repair, final = overflow(reports / "route_overflow.rpt")
    line = (f"{design}: global route overflow on {final} gcell edges in the route for detailed routing "
            f"({first} after the first route, {repair} after the repair's update)")
    if final and f"{design}:overflow" not in pending:
        failures.append(f"{line}, and signoff/pending lists no {design}:overflow")
    else:
        print(line)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a level's routed flow to its slack, global route overflow and router results.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        failures = check(args.level, args.build, pending_rows(args.pending))
    except (FlowError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
