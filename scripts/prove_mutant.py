#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "bier_pkg.sv"

EQUIVALENT = 0
DIFFERENT = 1
UNDECIDED = 2

# ARBITER COMPARE
# The scan loops of the arbiter hold this condition once. A guard on the loop indices
# changes the compare for a single pair (e, x) and leaves the other 63 as written.
CONDITION = "if (request[x] && distance[x] > distance[e]) begin"
COMPARE = "distance[x] > distance[e]"

# TABLE WRITE
# The mutant loads value_q in every cycle, while row_q and position_q keep the tw_valid enable.
VALUE_LOAD = "      value_q <= {tw_tun, tw_nbr};\n"
VALUE_EVERY_CYCLE = """  always_ff @(posedge clk) begin
    value_q <= {tw_tun, tw_nbr};
  end

  // The planes are read"""

# The check starts once rst_n has been low for two cycles in a row. From then on the
# spine and the register map have taken their reset, whatever their state at power-up.
ARMING = """  logic             reset_seen = 1'b0;
  logic             armed = 1'b0;
  logic             held_valid = 1'b0;
  logic [NBR_W-1:0] held_nbr;
  logic [TUN_W-1:0] held_tun;

  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
    armed <= armed | reset_seen & ~rst_n;
    held_valid <= armed & tw_valid;
    held_nbr <= tw_nbr;
    held_tun <= tw_tun;
  end
"""


class Refused(Exception):
    pass


def substitute(text, old, new, where):
    if text.count(old) != 1:
        raise Refused(f"expected '{old.strip()}' once in {where}")
    return text.replace(old, new)


def run(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        return None, f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        return None, f"no answer within {timeout} s"
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def run_yosys(script, log, timeout):
    script_file = log.with_suffix(".ys")
    script_file.write_text(script + "\n")
    status, text = run(["yosys", "-q", "-l", str(log), "-s", str(script_file)], log.with_suffix(".out"),
                       timeout)
    if status is None:
        return None, text
    return status, log.read_text() if log.exists() else ""


def run_sby(name, script, work, timeout, multiclock=False):
    config = "\n".join([
        "[options]",
        "mode prove",
        f"multiclock {'on' if multiclock else 'off'}",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        script,
        "",
    ])
    (work / f"{name}.sby").write_text(config)
    status, text = run(["sby", "-f", f"{name}.sby"], work / f"{name}.log", timeout + 30, cwd=work)
    if status is None:
        return "UNDECIDED", text
    for verdict in ("PASS", "FAIL"):
        if f"DONE ({verdict}, rc=" in text:
            return verdict, text
    return "UNDECIDED", text


def trace(text, marker, names=None):
    lines = text[text.index(marker):].splitlines()
    start = next((i for i, line in enumerate(lines) if "Signal Name" in line), None)
    if start is None:
        return ""
    rows = lines[start:start + 2]
    for line in lines[start + 2:]:
        if not line.strip():
            break
        if names is None or any(f"\\{name} " in line for name in names):
            rows.append(line)
    return "\n".join(rows)


def copy_rtl(work, substitutions):
    # Every design file goes to work/rtl, with the requested edits, so that a bad input can be built.
    files = json.loads((ROOT / "designs" / "bier_frr.json").read_text())["files"]
    copies = {}
    (work / "rtl").mkdir(parents=True, exist_ok=True)
    for name in files:
        copies[name] = (ROOT / name).read_text()
    for name, old, new in substitutions:
        if name not in copies:
            raise Refused(f"no design file {name}")
        copies[name] = substitute(copies[name], old, new, name)
    for name, text in copies.items():
        (work / name).write_text(text)
    return files


def header(path, name):
    text = path.read_text()
    start = text.index(f"module {name}")
    return text[start:text.index("\n);\n", start) + 4]


# ARBITER
def prove_arbiter(args, work):
    name = f"'{COMPARE}' stuck at {args.value} for e = {args.engine}, x = {args.other}"
    print(f"mutant: {name}")
    arbiter = ROOT / "rtl" / "bier_arbiter.sv"
    text = arbiter.read_text()
    guarded = f"((e == {args.engine} && x == {args.other}) ? 1'b{args.value} : {COMPARE})"
    text = substitute(text, CONDITION, CONDITION.replace(COMPARE, guarded), arbiter.name)
    text = substitute(text, "module bier_arbiter\n", "module bier_arbiter_mutant\n", arbiter.name)
    mutant = work / "bier_arbiter_mutant.sv"
    mutant.write_text(text)

    read_both = "\n".join([
        f"read_slang {PACKAGE} {arbiter} {mutant} --top bier_arbiter --top bier_arbiter_mutant",
        "proc",
        "opt_clean",
        "rename bier_arbiter gold",
        "rename bier_arbiter_mutant gate",
    ])

    # MUTATION REACHES BEHIND
    # Registers become shared inputs, so any difference found comes from the next-state logic.
    # A mutant that never changes 'behind' would make the proof below empty.
    script = "\n".join([
        read_both,
        "expose -evert-dff gold/w:behind gold/t:$dff gate/w:behind gate/t:$dff",
        "miter -equiv -flatten -make_outputs -make_outcmp gold gate live",
        "hierarchy -top live",
        "sat -show-ports -prove cmp_behind 1 live",
    ])
    status, text = run_yosys(script, work / "live.log", args.timeout)
    if status is None:
        print(f"prove_mutant: UNDECIDED, the check of 'behind' did not run ({text})")
        return UNDECIDED
    if status != 0 or "model found: FAIL!" not in text:
        print("prove_mutant: UNDECIDED, the mutant never changes 'behind' (check the indices), see live.log")
        return UNDECIDED
    print("behind: differs for some state and input, for example")
    print(trace(text, "model found: FAIL!", ["in_pointer.q", "in_request.q", "in_block", "gold_behind",
                                             "gate_behind"]))

    # EQUIVALENCE FROM RESET
    # Every register of both copies becomes an output, so the miter compares grant, tag,
    # pointer and request. All of them reset to 0, so the zero start is the reset state.
    script = "\n".join([
        read_both,
        "expose -dff -shared gold gate",
        "select -assert-none gold/t:$dff %co:+[Q] gold/t:$dff %d gold/o:* %d",
        "select -assert-none gate/t:$dff %co:+[Q] gate/t:$dff %d gate/o:* %d",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        f"sat -tempinduct -prove trigger 0 -set-init-zero -maxsteps {args.steps} miter",
    ])
    status, text = run_yosys(script, work / "proof.log", args.timeout)
    if status is None:
        print(f"prove_mutant: UNDECIDED, {text}")
        return UNDECIDED
    if "model found for base case: FAIL!" in text:
        print("arbiter outputs or registers differ after reset:")
        print(trace(text, "model found for base case: FAIL!"))
        print(f"prove_mutant: NOT EQUIVALENT, {name}")
        return DIFFERENT
    if status == 0 and "Induction step proven: SUCCESS!" in text:
        lengths = [line for line in text.splitlines() if line.startswith("** Trying induction with length")]
        length = lengths[-1].split()[-2] if lengths else "?"
        print(f"induction closes at length {length} over outputs and registers (grant, tag, pointer, request)")
        print(f"prove_mutant: EQUIVALENT, {name}")
        return EQUIVALENT
    if "Reached maximum number of time steps" in text:
        print(f"prove_mutant: UNDECIDED, no induction up to length {args.steps} and no difference found")
        return UNDECIDED
    print("prove_mutant: UNDECIDED, the solver ended without a verdict, see proof.log")
    return UNDECIDED


# TABLE WRITE
def prove_table_write(args, work):
    name = "value_q of the table write loaded in every cycle"
    print(f"mutant: {name}")
    substitutions = [tuple(entry) for entry in args.substitute or []]
    files = copy_rtl(work, substitutions)
    for entry in substitutions:
        print(f"bad input: '{entry[1]}' replaced by '{entry[2]}' in {entry[0]}")

    original = (work / "rtl" / "bier_table_write.sv").read_text()
    mutant = substitute(original, VALUE_LOAD, "", "bier_table_write.sv")
    mutant = substitute(mutant, "  // The planes are read", VALUE_EVERY_CYCLE, "bier_table_write.sv")
    mutant = substitute(mutant, "module bier_table_write\n", "module bier_table_write_mutant\n",
                        "bier_table_write.sv")
    (work / "bier_table_write_mutant.sv").write_text(mutant)

    # MUTANT AGAINST THE RTL
    # Both copies start from any state. After the reset, read and write must agree in every
    # cycle, row and position whenever the planes are accessed, and value at every write,
    # provided that tw_nbr and tw_tun hold for the cycle after each tw_valid.
    ports = {"tw_valid": 1, "tw_row": 6, "tw_bit": 8, "tw_nbr": 5, "tw_tun": 4}
    outputs = {"read": 1, "write": 1, "row": 6, "position": 8, "value": 9}
    lines = ["module table_write_check", "  import bier_pkg::*;", "(",
             "  input logic clk,", "  input logic rst_n,"]
    lines += [f"  input logic [{width - 1}:0] {port}," for port, width in ports.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    for copy in ("gold", "gate"):
        lines += [f"  logic [{width - 1}:0] {copy}_{port};" for port, width in outputs.items()]
    lines.append("")
    for copy, module in (("gold", "bier_table_write"), ("gate", "bier_table_write_mutant")):
        connections = [".clk (clk)", ".rst_n (rst_n)"] + [f".{port} ({port})" for port in ports]
        connections += [f".{port} ({copy}_{port})" for port in outputs]
        lines.append(f"  {module} u_{copy} (" + ", ".join(connections) + ");")
    lines += ["", ARMING, "  always_comb begin",
              "    if (held_valid) begin",
              "      assume (tw_nbr == held_nbr && tw_tun == held_tun);",
              "    end",
              "    if (armed) begin",
              "      assert (gold_read == gate_read && gold_write == gate_write);",
              "      if (gold_read || gold_write) begin",
              "        assert (gold_row == gate_row && gold_position == gate_position);",
              "      end",
              "      if (gold_write) begin",
              "        assert (gold_value == gate_value);",
              "      end",
              "    end",
              "  end", "", "endmodule", ""]
    (work / "table_write_check.sv").write_text("\n".join(lines))

    script = "\n".join([
        f"read_slang {work / 'rtl' / 'bier_pkg.sv'} {work / 'rtl' / 'bier_table_write.sv'} "
        f"{work / 'bier_table_write_mutant.sv'} {work / 'table_write_check.sv'} --top table_write_check",
        "prep -top table_write_check",
    ])
    verdict, text = run_sby("table_write", script, work, args.timeout)
    print(f"table write, mutant against the RTL under held inputs: {verdict}")
    if verdict != "PASS":
        return report_table_write(verdict, text, name)

    # INPUTS THAT THE TOP GIVES
    # The slices are replaced by a checker with the slice's ports and free outputs, the macros
    # by free read data. Both clocks run freely against each other.
    slice_files = set(json.loads((ROOT / "designs" / "bier_slice.json").read_text())["files"])
    top_files = [work / name for name in files if name not in slice_files or name == "rtl/bier_pkg.sv"]
    stub = header(work / "rtl" / "bier_slice.sv", "bier_slice") + "\n" + ARMING + "\n".join([
        "",
        "  always_comb begin",
        "    if (held_valid) begin",
        "      assert (tw_nbr == held_nbr && tw_tun == held_tun);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ])
    for macro in ("fakeram7_256x34", "fakeram7_128x64"):
        stub += header(ROOT / "tb" / "models" / f"{macro}.sv", macro) + "\nendmodule\n"
    (work / "top_stubs.sv").write_text(stub)

    script = "\n".join([
        f"read_slang {top_files[0]} {work / 'top_stubs.sv'} {' '.join(map(str, top_files[1:]))} --top bier_frr",
        "prep -top bier_frr",
        "setundef -undriven -anyseq",
        "select -assert-count 4 t:$assert t:$check",
    ])
    verdict, text = run_sby("top_inputs", script, work, args.timeout, multiclock=True)
    print(f"bier_frr holds tw_nbr and tw_tun of every slice for the cycle after tw_valid: {verdict}")
    return report_table_write(verdict, text, name)


def report_table_write(verdict, text, name):
    if verdict == "PASS":
        print(f"prove_mutant: EQUIVALENT at the table write's use in bier_frr, {name}")
        return EQUIVALENT
    if verdict == "FAIL":
        failed = [line.split("summary:")[-1].strip() for line in text.splitlines()
                  if "failed assertion" in line]
        for line in failed:
            print(line)
        print(f"prove_mutant: NOT EQUIVALENT, {name}")
        return DIFFERENT
    print(f"prove_mutant: UNDECIDED, {name}")
    print("\n".join(text.splitlines()[-5:]))
    return UNDECIDED


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent to the RTL, or show the "
                                                 "difference.")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each solver run")
    parser.add_argument("--work", type=Path, help="folder for the mutant, scripts and logs (default: temporary)")
    commands = parser.add_subparsers(dest="mutant", required=True)

    arbiter = commands.add_parser("arbiter", help="a compare of the arbiter's scan stuck for one pair (e, x)")
    arbiter.add_argument("--engine", type=int, default=4, help="loop index e of the mutated compare")
    arbiter.add_argument("--other", type=int, default=5, help="loop index x of the mutated compare")
    arbiter.add_argument("--value", type=int, choices=(0, 1), default=1, help="stuck value of the compare")
    arbiter.add_argument("--steps", type=int, default=8, help="longest induction tried")

    table_write = commands.add_parser("table-write", help="the table write's value register loaded in every "
                                                          "cycle, in bier_frr")
    table_write.add_argument("--substitute", nargs=3, action="append", metavar=("FILE", "OLD", "NEW"),
                             help="edit a design file before the check, to build a bad input")
    args = parser.parse_args()

    if args.work:
        args.work.mkdir(parents=True, exist_ok=True)
        work = args.work.resolve()
    else:
        work = Path(tempfile.mkdtemp(prefix="prove_mutant_"))
    print(f"work folder: {work}")

    try:
        if args.mutant == "arbiter":
            return prove_arbiter(args, work)
        return prove_table_write(args, work)
    except Refused as error:
        print(f"prove_mutant: UNDECIDED, {error}")
        return UNDECIDED


if __name__ == "__main__":
    sys.exit(main())
