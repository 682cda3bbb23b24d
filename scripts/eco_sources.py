#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIED = ["rtl", "model", "tb", "tests/cases", "designs", "doc", "constraints"]


def fail(message):
    sys.exit(f"eco sources: {message}")


def apply(patch, out):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(patch.resolve())], capture_output=True, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0 or list(out.rglob("*.rej")):
        fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")


# DESCRIPTIONS
# Paths stay relative to the project's root, where sign-off and the equivalence
# script run, so each one gains the copy's folder. The bench opens its vectors
# from the folder that +cases names.
def rebase(path, prefix):
    return f"{prefix}/{path}"


def describe(description, prefix):
    design = json.loads(description.read_text())
    design["files"] = [rebase(path, prefix) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [rebase(path, prefix) for path in bench["files"]]
        bench["data"] = [rebase(path, prefix) for path in bench.get("data", [])]
        bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = rebase(design[key], prefix)
    if design.get("flow"):
        design["flow"]["sdc"] = [rebase(path, prefix) for path in design["flow"].get("sdc", [])]
    description.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy the sources, apply the ECO's patches and write the "
                                                 "copy's vectors from its patched model.")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="+", type=Path)
    args = parser.parse_args()

    # build/ may be a link, so the copy's path is kept as given.
    out = Path(os.path.abspath(args.out))
    if out == ROOT or ROOT.is_relative_to(out):
        fail(f"refusing to empty {out}")
    if out.exists():
        shutil.rmtree(out)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, out / folder)

    for patch in args.patches:
        if not patch.is_file():
            fail(f"no patch {patch}")
        apply(patch, out)

    # VECTORS
    generated = subprocess.run([sys.executable, str(out / "model" / "gen_cases.py"), "--out",
                                str(out / "tests" / "cases")], cwd=out, capture_output=True, text=True)
    if generated.returncode != 0:
        fail(f"the patched model wrote no vectors:\n{generated.stdout}{generated.stderr}")
    print(generated.stdout.rstrip())

    prefix = os.path.relpath(out, ROOT)
    if prefix.startswith(".."):
        fail(f"the copy {out} must lie inside the project")
    for description in sorted((out / "designs").glob("*.json")):
        describe(description, prefix)
    print(f"eco sources: {len(args.patches)} patches applied in {prefix}")


if __name__ == "__main__":
    main()
