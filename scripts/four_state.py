#!/usr/bin/env python3
# ============================================================================
# four_state.py : four-state reset simulation of a netlist
# ============================================================================

"""Build the four-state bench of one level with Icarus and judge its run.

Usage:
  four_state.py engine --engine ENGINE.v --models MODELS.v --work DIR
  four_state.py top --top TOP.v --engine ENGINE.v --models MODELS.v --work DIR

The exit status is 0 only when the bench prints its pass line.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["engine", "top"])
    parser.add_argument("--engine", type=Path, required=True)
    parser.add_argument("--top", type=Path)
    parser.add_argument("--models", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cycles", type=int)
    options = parser.parse_args()

    if options.level == "top" and options.top is None:
        raise CheckError("the top level needs --top")
    netlists = [options.engine] if options.level == "engine" else [options.top, options.engine]
    for path in netlists + [options.models]:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    design = "sector_engine" if options.level == "engine" else "ilion_rm"

    # Icarus build
    bench = ROOT / "tb" / f"four_state_{options.level}_tb.sv"
    options.work.mkdir(parents=True, exist_ok=True)
    image = options.work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", f"four_state_{options.level}_tb",
               str(bench), str(options.models)] + [str(path) for path in netlists]
    build_log = options.work / "build.log"
    if run(command, build_log, options.work) != 0:
        raise CheckError(f"Icarus build failed, see {build_log}")
    warnings = [line for line in build_log.read_text(errors="replace").splitlines()[1:] if "warning" in line]
    if warnings:
        print(f"four-state: {len(warnings)} build warnings, see {build_log}")

    # Run
    log = options.work / "run.log"
    command = ["vvp", "-n", str(image)] + ([f"+cycles={options.cycles}"] if options.cycles else [])
    status = run(command, log, options.work)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("four-state:") or line.startswith("FOUR-STATE"):
            print(line)
    verdicts = re.findall(rf"^FOUR-STATE (PASS|FAIL) {design}$", text, re.M)
    summaries = re.findall(r"^four-state: \S+ reset .* cycles checked, (\d+) with an unknown control output$", text, re.M)
    if status != 0:
        raise CheckError(f"the simulation ended with status {status}, see {log}")
    if len(verdicts) != 1 or len(summaries) != 1:
        raise CheckError(f"unreadable result, see {log}")
    return 0 if verdicts[0] == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state: error: {error}", file=sys.stderr)
        print("FOUR-STATE FAIL")
        sys.exit(2)
