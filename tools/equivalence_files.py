#!/usr/bin/env python3
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"equivalence: {message}")


def closing_parenthesis(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    fail(f"unbalanced parentheses after offset {opening}")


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


# BOX PINS
def connections(body, cell, pin):
    found = []
    for match in re.finditer(rf"^\s*{re.escape(cell)}\s+(\\\S+|\w+)\s*\(", body, re.M):
        statement_end = closing_parenthesis(body, match.end() - 1)
        connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(body, match.end(), statement_end)
        if not connection:
            fail(f"{cell} {match.group(1)} does not connect {pin}")
        found.append((connection.end(), closing_parenthesis(body, connection.end() - 1)))
    if not found:
        fail(f"no instance of {cell}")
    return found


def reference_constant(reference, cell, pin):
    with open(reference) as handle:
        text = handle.read()
    values = {text[start:end].strip() for start, end in connections(text, cell, pin)}
    if len(values) != 1 or not re.fullmatch(r"\d+'[bhd][0-9a-fA-F_]+", next(iter(values))):
        fail(f"the reference does not tie {cell}/{pin} to one constant: {', '.join(sorted(values))}")
    return values.pop()


def tie_pins(body, ties, reference):
    for tie in ties:
        cell, pin = tie.split("/")
        value = reference_constant(reference, cell, pin)
        pieces = []
        last = 0
        places = connections(body, cell, pin)
        for start, end in places:
            pieces.append(body[last:start])
            pieces.append(value)
            last = end
        pieces.append(body[last:])
        body = "".join(pieces)
        print(f"equivalence: {pin} of {len(places)} instances of {cell} tied to {value} as in the reference")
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
    if arguments.ties and not arguments.reference:
        fail("--tie-pin needs --reference")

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
    if arguments.ties:
        body = tie_pins(body, arguments.ties, arguments.reference)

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
    netlist.add_argument("--reference")
    netlist.add_argument("--tie-pin", action="append", default=[], dest="ties", metavar="CELL/PIN")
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
