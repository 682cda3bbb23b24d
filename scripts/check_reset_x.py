#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SIMULATE_RTL = ROOT / "tools" / "simulate.sh"
SIMULATE_GATES = ROOT / "tools" / "simulate_gates.sh"
MODELS = ROOT / "tb" / "models"

# LEVELS
# Minimum low times are those of the specification (Resets), in cycles of
# each clock. Control outputs must be known from the release of the last
# reset on. Outputs forced low by a reset pin must be known while it is low.
# Quiet inputs are held at 0, every other input that is no clock or reset is
# left unknown.
LEVELS = {
    "top": {
        "design": "designs/bier_frr.json",
        "resets": {"rst_n": {"clk": 64, "pclk": 4}, "presetn": {"pclk": 4}},
        "controls": ["desc_ready", "copy_valid", "pready", "pslverr"],
        "forced": {"desc_ready": "rst_n", "copy_valid": "rst_n", "pready": "presetn"},
        "quiet": ["desc_valid", "psel", "penable", "pwrite", "scan_en", "test_mode", "scan_in"],
        "ignored": ["scan_out"],
    },
    "slice": {
        "design": "designs/bier_slice.json",
        "resets": {"rst_n": {"clk": 64}},
        "controls": ["desc_ready", "copy_valid", "copy_req", "stat_flags"],
        "forced": {},
        "quiet": ["desc_valid", "copy_grant", "tw_valid", "stat_clear", "scan_en", "test_mode", "scan_in"],
        "ignored": ["scan_out"],
    },
}

UNKNOWN_CYCLES = 4
CHECK_CYCLES = 256


# RTL PORTS
def package_constants(paths):
    constants = {}
    for path in paths:
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
            constants[name] = evaluate(value, constants)
    return constants


def evaluate(expression, constants):
    expression = re.sub(r"\w+::", "", expression)
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise ValueError(f"cannot evaluate {expression!r}")
    return int(eval(expression, {"__builtins__": {}}, dict(constants)))


def rtl_ports(path, module, constants):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.DOTALL)
    if not match:
        raise ValueError(f"module {module} not found in {path}")
    header = match.group(1)
    local = dict(constants)
    for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^,)]+)", header):
        local[name] = evaluate(value, local)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[([^\]:]+):([^\]]+)\])?\s*(\w+)", header):
        width = evaluate(msb, local) - evaluate(lsb, local) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def netlist_ports(path, slice_path=None):
    modules = gate_netlist.read(path)
    module = modules[gate_netlist.top_module(modules)]
    if slice_path:
        modules.update(gate_netlist.read(slice_path))
    ports = []
    for name in module.ports:
        msb, lsb = module.widths.get(name, (0, 0))
        ports.append((name, module.directions[name], abs(msb - lsb) + 1))
    return module.name, ports, modules


# HARNESS
def write_harness(path, module, ports, clocks, resets, level):
    names = {name for name, _, _ in ports}
    lines = ["`timescale 1ns/100fs", "module reset_x_tb;", ""]
    for name, direction, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += ["", "  int phase = 0;  // 0 unknown start, 1 in reset, 2 after the last release", ""]

    # clocks
    for index, (clock, period) in enumerate(clocks.items()):
        offset = period / 2 + 0.137 * index
        lines += [f"  initial begin",
                  f"    {clock} = 1'b0;",
                  f"    #{offset:.4f};",
                  f"    forever begin",
                  f"      {clock} = 1'b1;",
                  f"      #{period / 2:.4f};",
                  f"      {clock} = 1'b0;",
                  f"      #{period / 2:.4f};",
                  f"    end",
                  f"  end", ""]

    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", ""]

    # checks
    watched = [(name, "control") for name in level["controls"] if name in names]
    watched += [(name, "data") for name, direction, _ in ports
                if direction == "output" and name not in level["controls"] and name not in level["ignored"]]
    for name, _ in watched:
        lines.append(f"  int unknown_{name} = 0;")
        lines.append(f"  int during_{name} = 0;")
    lines += ["", "  task automatic sample();"]
    for name, kind in watched:
        forced = level["forced"].get(name)
        lines += [f"    if (phase == 2 && $isunknown({name})) begin",
                  f"      if (unknown_{name} == 0) $display(\"unknown {kind} {name} %b at %0.3f ns\", {name}, $realtime);",
                  f"      unknown_{name}++;",
                  f"    end"]
        if forced and forced in names:
            lines += [f"    if (phase >= 1 && !{forced} && $isunknown({name})) begin",
                      f"      if (during_{name} == 0) $display(\"unknown in reset {name} %b at %0.3f ns\", {name}, $realtime);",
                      f"      during_{name}++;",
                      f"    end"]
    lines += ["  endtask", ""]
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) sample();")
    lines.append("")

    # stimulus
    quiet = [name for name, direction, _ in ports
             if direction == "input" and name in level["quiet"]]
    unknown = [name for name, direction, _ in ports
               if direction == "input" and name not in level["quiet"] and name not in clocks and name not in resets]
    first_period = next(iter(clocks.values()))
    start = UNKNOWN_CYCLES * max(clocks.values()) + 0.3 * first_period
    lines += ["  initial begin"]
    lines += [f"    {name} = '0;" for name in quiet]
    lines += [f"    {name} = 'x;" for name in unknown]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [f"    #{start:.4f};", "    phase = 1;"]
    lines += [f"    {name} = 1'b0;" for name in resets]
    elapsed = 0.0
    for name, length in sorted(resets.items(), key=lambda item: item[1]):
        lines += [f"    #{length - elapsed:.4f};", f"    {name} = 1'b1;"]
        elapsed = length
    check_time = CHECK_CYCLES * max(clocks.values()) if len(clocks) == 1 else \
        max(CHECK_CYCLES * min(clocks.values()), 16 * max(clocks.values()))
    lines += ["    phase = 2;",
              f"    #{check_time:.4f};"]
    for name, kind in watched:
        lines.append(f"    $display(\"summary {kind} {name} %0d %0d\", unknown_{name}, during_{name});")
    lines += ["    $display(\"reset check done\");", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))
    return watched, quiet, unknown, check_time


def reset_lengths(resets, clocks):
    """Low time of each reset in ns: the longest of its minimum cycle counts."""
    lengths = {}
    for name, cycles in resets.items():
        lengths[name] = max(count * clocks[clock] for clock, count in cycles.items() if clock in clocks)
    return lengths


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="gate netlist of the level (default: its RTL)")
    parser.add_argument("--slice", help="gate netlist of the slice, with a top netlist")
    parser.add_argument("--design", help="design description in place of the level's own, such as a patched copy's")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()

    level = LEVELS[args.level]
    design = json.loads((ROOT / (args.design or level["design"])).read_text())
    out = Path(args.out or ROOT / "build" / "checks" / f"reset_x_{args.level}").resolve()
    out.mkdir(parents=True, exist_ok=True)

    # DESIGN AND PORTS
    try:
        if args.netlist:
            module, ports, modules = netlist_ports(args.netlist, args.slice)
            cells = {instance.cell for definition in modules.values() for instance in definition.instances}
            sram = {path.stem: path for path in MODELS.glob("fakeram7_*.sv")}
            models = kit_models.write(out / "models", cells - set(modules) - set(sram))
            files = [str(Path(path).resolve()) for path in (args.netlist, args.slice) if path]
            files += [str(path) for path in models]
            files += [str(path) for path in sram.values()]
            simulate = SIMULATE_GATES
        else:
            module = design["top"]
            files = [str(ROOT / path) for path in design["files"]]
            constants = package_constants([path for path in files if path.endswith("_pkg.sv")])
            source = [path for path in files if Path(path).name == f"{module}.sv"]
            if len(source) != 1:
                raise ValueError(f"the design lists {len(source)} files named {module}.sv")
            ports = rtl_ports(Path(source[0]), module, constants)
            files += [str(path) for path in sorted(MODELS.glob("*.sv"))]
            simulate = SIMULATE_RTL
    except (OSError, ValueError, gate_netlist.NetlistError, kit_models.ModelError) as error:
        print(f"FAIL design: {error}")
        print("reset check failed")
        return 1

    names = {name for name, _, _ in ports}
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"] if clock["port"] in names}
    resets = {name: cycles for name, cycles in level["resets"].items() if name in names}
    missing = [name for name in list(level["resets"]) + level["controls"] if name not in names]
    if missing or not clocks:
        print(f"FAIL design: {module} lacks {' '.join(missing) or 'its clocks'}")
        print("reset check failed")
        return 1
    lengths = reset_lengths(resets, clocks)

    harness = out / "reset_x_tb.sv"
    watched, quiet, unknown, check_time = write_harness(harness, module, ports, clocks, lengths, level)
    files.append(str(harness))
    (out / "files.f").write_text("\n".join(files) + "\n")

    print(f"level {module} ({'netlist ' + args.netlist if args.netlist else 'RTL'}), four-state from unknown")
    for name, length in lengths.items():
        cycles = ", ".join(f"{length / clocks[clock]:.1f} {clock}" for clock in clocks)
        print(f"reset {name} low for {length:.3f} ns ({cycles} cycles)")
    print(f"inputs held at 0: {' '.join(quiet)}")
    print(f"inputs left unknown: {' '.join(unknown) or 'none'}")
    print(f"checked for {check_time:.1f} ns after the last release")

    # RUN
    log_path = out / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(simulate), str(out / "cache"), str(out / "files.f"), "reset_x_tb"],
                                cwd=out, stdout=log, stderr=subprocess.STDOUT)
    log_text = log_path.read_text(errors="replace")

    failures = []
    summaries = {}
    for line in log_text.splitlines():
        match = re.fullmatch(r"summary (control|data) (\w+) (\d+) (\d+)", line.strip())
        if match:
            summaries[match.group(2)] = (match.group(1), int(match.group(3)), int(match.group(4)))
    first = dict(re.findall(r"^unknown (?:control|data) (\w+) (.*)$", log_text, re.MULTILINE))
    during = dict(re.findall(r"^unknown in reset (\w+) (.*)$", log_text, re.MULTILINE))
    if result.returncode != 0 or "reset check done" not in log_text or len(summaries) != len(watched):
        tail = "\n".join(log_text.splitlines()[-5:])
        failures.append(f"simulation ended with exit {result.returncode}, see {log_path}\n{tail}")
    for name, (kind, after, in_reset) in summaries.items():
        if kind == "control":
            if after:
                failures.append(f"{name} is unknown after reset in {after} samples, first {first[name]}")
            if in_reset:
                failures.append(f"{name} is unknown while its reset pin is low in {in_reset} samples, "
                                f"first {during[name]}")
            if not after and not in_reset:
                print(f"PASS {name}: known in every sample")
        elif after:
            print(f"note {name} (data) is unknown after reset in {after} samples, first {first[name]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reset check {'failed' if failures else 'passed'}: "
          f"{sum(1 for kind, *_ in summaries.values() if kind == 'control')} control outputs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
