import os
import re
import signal
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
STAND_IN = ROOT / "tests" / "cases" / "ci_schedule.mk"
MACHINE_CORES = 15
ROW = re.compile(r"^(\S+)\s+\+(\d+)\s+(\d+|-)\s+(pass|FAIL)  ([\w-]+)(.*)$")

# Steps that read the build files of another, which must run before them in the same lane
READS = {
    "early-slice": "flow-slice", "floorplan-slice": "flow-slice", "routed-slice": "flow-slice",
    "equivalence-slice": "flow-slice", "flow-top": "flow-slice",
    "early-top": "flow-top", "floorplan-top": "flow-top", "routed-top": "flow-top", "equivalence-top": "flow-top",
}


# The stand-in makefile holds the real steps too. A ci.mk that ignored the stand-in
# lanes would run the real pytest step and with it this test again, so a nested run
# of this test stops here.
if os.environ.get("CI_SCHEDULE_TEST"):
    pytest.skip("inside a CI run of this test", allow_module_level=True)


def make(*arguments, makefile=STAND_IN):
    # A make above this test, as in CI, passes its own variables down through MAKEFLAGS.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["CI_SCHEDULE_TEST"] = "1"
    process = subprocess.Popen(["make", "--no-print-directory", "-f", str(makefile), *arguments],
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, cwd=ROOT,
                               env=environment, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=60)
    except subprocess.TimeoutExpired:
        # The lanes pass the stop on to the steps, each in its own process group.
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        raise
    return subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr)


def run_ci(build, lanes, *settings):
    arguments = [f"BUILD={build}", f"CI_LANES={' '.join(lanes)}"]
    for lane, (cores, steps) in lanes.items():
        arguments += [f"CI_LANE_{lane}={' '.join(steps)}", f"CI_CORES_{lane}={cores}"]
    return make("ci", *arguments, *settings)


def rows(output):
    found = {}
    for line in output.splitlines():
        match = ROW.match(line)
        if match:
            lane, start, took, result, step, rest = match.groups()
            found[step] = {"lane": lane, "start": int(start), "took": took, "result": result, "rest": rest}
    return found


def ended(pid):
    try:
        state = Path(f"/proc/{pid}/stat").read_text().rsplit(")", 1)[1].split()[0]
    except FileNotFoundError:
        return True
    return state in ("Z", "X")


def test_lanes_run_together_and_failures_count(tmp_path):
    result = run_ci(tmp_path, {"one": (1, ["first", "stuck"]), "two": (2, ["broken", "unknown", "second"])},
                    "CI_STEP_LIMIT=2")
    assert result.returncode != 0
    assert result.stdout.rstrip().splitlines()[-1] == "2 passed, 3 failed"
    steps = rows(result.stdout)
    assert set(steps) == {"first", "stuck", "broken", "unknown", "second"}

    # both lanes start at once, and a lane goes on after a failure
    assert steps["first"]["start"] <= 1 and steps["broken"]["start"] <= 1
    assert steps["second"]["lane"] == "two" and steps["second"]["result"] == "pass"

    assert steps["broken"]["rest"] == f", see {tmp_path}/ci/broken.log"
    assert "broken: expected 4 copies, got 3" in result.stdout
    assert steps["unknown"]["result"] == "FAIL"
    assert "no CI step unknown" in result.stdout
    assert steps["stuck"]["result"] == "FAIL"
    assert steps["stuck"]["rest"] == ", stopped at its time limit of 2 s"
    assert int(steps["stuck"]["took"]) <= 4

    # the stopped step's own processes end with it
    pid = int((tmp_path / "ci" / "stuck.pid").read_text())
    assert ended(pid)

    assert (tmp_path / "ci" / "first.log").read_text() == "ci-first on 1 cores, 1 threads\n"
    assert (tmp_path / "ci" / "second.log").read_text() == "ci-second on 2 cores, 2 threads\n"


def test_spent_budget_stops_the_step_and_skips_the_rest(tmp_path):
    result = run_ci(tmp_path, {"one": (1, ["stuck", "first"])}, "CI_BUDGET=2")
    assert result.returncode != 0
    steps = rows(result.stdout)
    assert steps["stuck"]["rest"] == ", stopped at its time limit of 2 s"
    assert steps["first"]["took"] == "-"
    assert steps["first"]["rest"] == ", not started: the budget of 2 s is spent"
    assert result.stdout.rstrip().splitlines()[-1] == "0 passed, 2 failed"
    assert not (tmp_path / "ci" / "first.log").exists()


def test_passing_run_exits_zero(tmp_path):
    result = run_ci(tmp_path, {"one": (1, ["first"]), "two": (3, ["third"])})
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.rstrip().splitlines()[-1] == "2 passed, 0 failed"
    assert "lanes: one on 1 cores, two on 3 cores, budget 9600 s" in result.stdout


def test_stand_in_refuses_the_project_build_folder():
    result = make("ci")
    assert result.returncode != 0
    assert "give BUILD=FOLDER" in result.stderr


def test_project_lanes_fit_the_machine_and_keep_their_order(tmp_path):
    # A dry run prints the recipe and make's data base, and runs no step.
    result = make("-pn", f"BUILD={tmp_path}", "ci", makefile=ROOT / "Makefile")
    assert result.returncode == 0, result.stderr
    settings = dict(re.findall(r"^(CI_\w+) :?= ?(.*)$", result.stdout, re.MULTILINE))
    rules = set(re.findall(r"^ci-([\w-]+):", result.stdout, re.MULTILINE))
    lanes = {lane: settings[f"CI_LANE_{lane}"].split() for lane in settings["CI_LANES"].split()}
    assert sum(int(settings[f"CI_CORES_{lane}"]) for lane in lanes) <= MACHINE_CORES

    steps = [step for lane_steps in lanes.values() for step in lane_steps]
    assert len(steps) == len(set(steps))
    assert set(steps) <= rules
    for step, source in READS.items():
        lane = next(lane_steps for lane_steps in lanes.values() if step in lane_steps)
        assert source in lane and lane.index(source) < lane.index(step), f"{step} runs apart from {source}"
