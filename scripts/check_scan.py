#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist  # noqa: E402
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SIMULATE = ROOT / "tools" / "simulate_gates.sh"
SRAM_MODELS = {path.stem: path for path in sorted((ROOT / "tb" / "models").glob("fakeram7_*.sv"))}

SHIFT_PERIOD_NS = 10
PATTERN_CYCLES = 96
HELD_HIGH = ("rst_n", "presetn", "scan_en", "test_mode")
CLOCKS = ("clk", "pclk")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")


# CHAIN TRACE
# Each chain is walked back from its scan_out bit to the scan_in bit of the
# same index. Buffers pass, inverters and scan flops (SI to QN) invert, and a
# slice instance adds the length and inversion of its own chain.
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverted = False
        self.flops = []
        self.through = []
        self.error = None


def trace(connectivity, index, slice_cell=None, slice_chains=None):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    visited = set()
    while True:
        driver = connectivity.driver(net)
        if driver[0] == "port":
            if driver[1] != f"scan_in[{index}]":
                chain.error = f"starts at input {driver[1]}, not scan_in[{index}]"
            break
        if driver[0] == "const":
            chain.error = f"tied to constant {driver[1]} at net {net}"
            break
        if driver[0] == "none":
            chain.error = f"net {net} has no driver"
            break

        instance, pin = driver
        if instance.name in visited:
            chain.error = f"loops at {instance.name}"
            break
        visited.add(instance.name)

        if BUFFER.match(instance.cell):
            net = gate_netlist.pin_net(instance, "A")
        elif INVERTER.match(instance.cell):
            chain.inverted = not chain.inverted
            net = gate_netlist.pin_net(instance, "A")
        elif SCAN_FLOP.match(instance.cell) and pin == "QN":
            chain.length += 1
            chain.inverted = not chain.inverted
            chain.flops.append(instance.name)
            net = gate_netlist.pin_net(instance, "SI")
        elif instance.cell == slice_cell and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = slice_chains[int(pin[9:-1])]
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            chain.through.append(instance.name)
            net = gate_netlist.pin_net_bit(instance, f"scan_in[{inner.index}]", connectivity.definitions)
        elif instance.cell.startswith("TIE"):
            chain.error = f"tied by {instance.cell} {instance.name}"
            break
        else:
            chain.error = f"passes through {instance.cell} {instance.name} (pin {pin})"
            break
        if net is None:
            chain.error = f"input pin of {instance.name} is open"
            break
        if isinstance(net, tuple):
            chain.error = f"{instance.name} is fed by constant {net[1]}"
            break
    chain.flops.reverse()
    chain.through.reverse()
    return chain


def trace_level(netlist, top, definitions, slice_cell=None, slice_chains=None):
    module = netlist[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.directions:
            raise gate_netlist.NetlistError(f"{top} has no port {port}")
    connectivity = gate_netlist.Connectivity(module, definitions)
    count = len(module.port_bits("scan_out"))
    chains = [trace(connectivity, index, slice_cell, slice_chains) for index in range(count)]

    chained = {name for chain in chains for name in chain.flops}
    left_out = [instance.name for instance in module.instances
                if SCAN_FLOP.match(instance.cell) and instance.name not in chained]
    return chains, left_out


# HARNESS
def write_harness(directory, module, chain_count, cycles):
    lines = [
        "`timescale 1ns/100fs",
        "module scan_shift_tb;",
        "",
        f"  logic shift_clock = 1'b0;",
        f"  logic [{chain_count - 1}:0] pattern [{cycles}];",
        f"  logic [{chain_count - 1}:0] scan_in;",
        f"  wire  [{chain_count - 1}:0] scan_out;",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} shift_clock = ~shift_clock;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port in CLOCKS:
            connections.append(f"    .{port}(shift_clock)")
        elif port in HELD_HIGH:
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // scan_out is sampled and the next scan_in bit applied 2 ns before each rising edge",
        "  initial begin",
        "    $readmemb(\"pattern.txt\", pattern);",
        f"    #{SHIFT_PERIOD_NS // 2 - 2};",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (directory / "scan_shift_tb.sv").write_text("\n".join(lines))


def make_pattern(chain_count, cycles, seed):
    draw = random.Random(seed)
    return [[draw.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]


def read_outputs(log, chain_count):
    outputs = {}
    done = False
    for line in log.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xzXZ]+)", line.strip())
        if match:
            bits = match.group(2).lower()
            if len(bits) != chain_count:
                raise ValueError(f"line with {len(bits)} bits: {line}")
            outputs[int(match.group(1))] = bits[::-1]
        elif line.strip() == "shift done":
            done = True
    return outputs, done


def measured_delay(pattern, column, index, cycles):
    """First delay and polarity at which the whole tail of a column matches the pattern."""
    for delay in range(cycles - 8):
        for inverted in (False, True):
            if all(column[cycle] == str(pattern[cycle - delay][index] ^ inverted)
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="gate netlist of the level")
    parser.add_argument("--slice", help="gate netlist of the slice, for a level that instantiates it")
    parser.add_argument("--top", help="module to check (default: the one that no other instantiates)")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="stop after the netlist trace")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    # NETLISTS
    try:
        netlist = gate_netlist.read(args.netlist)
        slice_netlist = gate_netlist.read(args.slice) if args.slice else {}
    except (OSError, gate_netlist.NetlistError) as error:
        print(f"FAIL netlist: {error}")
        print("scan check failed")
        return 1
    try:
        top = args.top or gate_netlist.top_module(netlist)
    except gate_netlist.NetlistError as error:
        print(f"FAIL netlist: {error}")
        print("scan check failed")
        return 1
    definitions = dict(slice_netlist)
    definitions.update(netlist)
    blocks = sorted({instance.cell for instance in netlist[top].instances
                     if instance.cell not in definitions and instance.cell not in SRAM_MODELS
                     and not gate_netlist.flavor(instance.cell)})
    if blocks:
        print(f"FAIL netlist: no netlist for {' '.join(blocks)} (give it with --slice)")
        print("scan check failed")
        return 1

    slice_cell = None
    slice_chains = None
    if args.slice:
        slice_cell = gate_netlist.top_module(slice_netlist)
        slice_chains, slice_left = trace_level(slice_netlist, slice_cell, slice_netlist)
        for chain in slice_chains:
            if chain.error:
                failures.append(f"slice {slice_cell} chain {chain.index} {chain.error}")
        if slice_left:
            failures.append(f"slice {slice_cell}: {len(slice_left)} scan flops in no chain, "
                            f"first {slice_left[0]}")

    try:
        chains, left_out = trace_level(netlist, top, definitions, slice_cell, slice_chains)
    except gate_netlist.NetlistError as error:
        print(f"FAIL netlist: {error}")
        print("scan check failed")
        return 1
    slices = [instance.name for instance in netlist[top].instances if instance.cell == slice_cell]
    if args.slice and not slices:
        failures.append(f"{top} has no instance of {slice_cell}")

    print(f"level {top}: {len(chains)} chains" + (f", through {len(slices)} instances of {slice_cell}"
                                                   if args.slice else ""))
    if args.chains is not None and len(chains) != args.chains:
        failures.append(f"{len(chains)} chains, expected {args.chains}")
    for chain in chains:
        if chain.error:
            failures.append(f"chain {chain.index} {chain.error}")
            continue
        own = len(chain.flops)
        print(f"chain {chain.index}: length {chain.length} ({own} own flops"
              + (f", {len(chain.through)} slices" if chain.through else "")
              + f"), {'inverting' if chain.inverted else 'not inverting'}")
        if chain.length == 0:
            failures.append(f"chain {chain.index} holds no flop")
    if left_out:
        failures.append(f"{len(left_out)} scan flops in no chain, first {left_out[0]}")

    if failures or args.trace_only:
        for failure in failures:
            print(f"FAIL trace: {failure}")
        print("scan check failed" if failures else "scan trace passed, no simulation")
        return 1 if failures else 0

    # SIMULATION
    chain_count = len(chains)
    cycles = max(chain.length for chain in chains) + PATTERN_CYCLES
    pattern = make_pattern(chain_count, cycles, args.seed)
    (out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n"
                                             for row in pattern))
    write_harness(out, netlist[top], chain_count, cycles)

    cells = {instance.cell for module in (netlist, slice_netlist) for name, level in module.items()
             for instance in level.instances} - set(definitions) - set(SRAM_MODELS)
    try:
        models = kit_models.write(out / "models", cells)
    except kit_models.ModelError as error:
        print(f"FAIL models: {error}")
        print("scan check failed")
        return 1
    files = [str(Path(args.netlist).resolve())]
    if args.slice:
        files.append(str(Path(args.slice).resolve()))
    files += [str(path) for path in models] + [str(path) for path in SRAM_MODELS.values()]
    files.append(str(out / "scan_shift_tb.sv"))
    (out / "files.f").write_text("\n".join(files) + "\n")

    log_path = out / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run([str(SIMULATE), str(out / "cache"), str(out / "files.f"), "scan_shift_tb"],
                                cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, SIM_THREADS=os.environ.get("SIM_THREADS", "4")))
    log_text = log_path.read_text(errors="replace")
    try:
        outputs, done = read_outputs(log_text, chain_count)
    except ValueError as error:
        outputs, done = {}, False
        failures.append(f"unparsed simulator output: {error}")
    if result.returncode != 0 or not done or len(outputs) != cycles:
        tail = "\n".join(log_text.splitlines()[-5:])
        failures.append(f"simulation ended with exit {result.returncode} after {len(outputs)} of {cycles} "
                        f"cycles, see {log_path}\n{tail}")
    else:
        for chain in chains:
            column = [outputs[cycle][chain.index] for cycle in range(cycles)]
            wrong = [cycle for cycle in range(chain.length, cycles)
                     if column[cycle] != str(pattern[cycle - chain.length][chain.index] ^ chain.inverted)]
            # every flop starts unknown, so the first known bit must be the first pattern bit
            first_known = next((cycle for cycle in range(cycles) if column[cycle] in "01"), None)
            if not wrong and first_known != chain.length:
                failures.append(f"chain {chain.index}: first known bit at cycle {first_known}, "
                                f"expected {chain.length}")
                continue
            if not wrong:
                print(f"PASS chain {chain.index}: pattern at scan_out[{chain.index}] after {chain.length} "
                      f"cycles{', inverted' if chain.inverted else ''}")
                continue
            seen = measured_delay(pattern, column, chain.index, cycles)
            found = (f"the pattern appears after {seen[0]} cycles{', inverted' if seen[1] else ''}"
                     if seen else "the pattern never appears")
            failures.append(f"chain {chain.index}: {len(wrong)} of {cycles - chain.length} bits wrong from "
                            f"cycle {wrong[0]} (saw {column[wrong[0]]}); {found}, expected "
                            f"{chain.length}{' inverted' if chain.inverted else ''}")

    for failure in failures:
        print(f"FAIL simulation: {failure}")
    print(f"scan check {'failed' if failures else 'passed'}: {chain_count} chains, {cycles} shift cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
