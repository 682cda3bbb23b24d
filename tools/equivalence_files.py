#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"equivalence: {message}")


# PORTS
def drop_from_header(header, names):
    opening = header.index("(")
    closing = header.rindex(")")
    ports = [port.strip() for port in header[opening + 1:closing].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        fail(f"no port {', '.join(missing)} in the module header")
    kept = [port for port in ports if port not in names]
    return header[:opening + 1] + ",\n    ".join(kept) + header[closing:]


def demote_outputs(body, names):
    wires = set()
    for match in re.finditer(r"^\s*wire\b([^;]*);", body, re.M):
        wires.update(re.sub(r"\[[^\]]*\]", " ", match.group(1)).replace(",", " ").split())
    found = set()

    def rewrite(match):
        indent = match.group(1)
        parts = re.match(r"\s*(\[[^\]]*\])?(.*)", match.group(2), re.S)
        width = (parts.group(1) or "") + " "
        declared = [name.strip() for name in parts.group(2).split(",") if name.strip()]
        hit = [name for name in declared if name in names]
        if not hit:
            return match.group(0)
        found.update(hit)
        lines = []
        rest = [name for name in declared if name not in names]
        if rest:
            lines.append(f"{indent}output {width}{', '.join(rest)};")
        added = [name for name in hit if name not in wires]
        if added:
            lines.append(f"{indent}wire {width}{', '.join(added)};")
        return "\n".join(lines)

    body = re.sub(r"^(\s*)output\b([^;]*);", rewrite, body, flags=re.M)
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"no output declaration for {', '.join(missing)}")
    return body


# DESIGN DESCRIPTION
def design_field(arguments):
    with open(arguments.description) as handle:
        value = json.load(handle).get(arguments.key, [])
    items = [value] if isinstance(value, str) else [item["port"] if isinstance(item, dict) else item for item in value]
    for item in items:
        print(item)


# REPORT
def report_summary(arguments):
    with open(arguments.report) as handle:
        report = json.load(handle)
    if arguments.verdict:
        print(report.get("verdict", "none"))
        return
    if report.get("why"):
        print(f"  {report['why']}")
    for difference in report.get("comparison", {}).get("differences", [])[:8]:
        print(f"  differs: {difference.get('golden')} against {difference.get('candidate')}")


# NETLIST COPY
def netlist_copy(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()

    start = re.search(rf"^\s*module\s+{re.escape(arguments.top)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    header_end = text.index(";", start.end())
    body_end = text.find("endmodule", header_end)
    if body_end < 0:
        fail(f"module {arguments.top} has no endmodule")

    header = text[start.start():header_end]
    body = text[header_end:body_end]
    if arguments.ports:
        header = drop_from_header(header, arguments.ports)
        body = demote_outputs(body, arguments.ports)

    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + header + body + text[body_end:])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    design = commands.add_parser("design")
    design.add_argument("description")
    design.add_argument("key")
    design.set_defaults(run=design_field)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[], dest="ports")
    netlist.add_argument("netlist")
    netlist.add_argument("output")
    netlist.set_defaults(run=netlist_copy)

    report = commands.add_parser("report")
    report.add_argument("--verdict", action="store_true")
    report.add_argument("report")
    report.set_defaults(run=report_summary)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
