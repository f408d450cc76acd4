#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a final netlist
# ============================================================================

"""Build the scan shift bench of one level with Verilator and judge its run.

Usage:
  scan_shift.py engine --engine ENGINE.v --models MODELS.v --work DIR
  scan_shift.py top --top TOP.v --engine ENGINE.v --models MODELS.v --work DIR

The expected chain totals are the SDFH cells of each level's netlist. The
exit status is 0 only when every chain and every total passes.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINES = 8

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def read_modules(paths):
    """Cell and submodule instances of every module defined in the files."""
    modules = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", text, re.S | re.M):
            name = match.group(1).lstrip("\\")
            if name in modules:
                raise CheckError(f"module {name} is defined twice ({path})")
            modules[name] = [found.group(1).lstrip("\\") for found in INSTANCE.finditer(match.group(2))
                             if found.group(1) not in KEYWORDS]
    return modules


def scan_flops(modules, name, stop=()):
    """SDFH cells under module name, not counting modules named in stop."""
    count = 0
    for cell in modules[name]:
        if cell.startswith("SDFH"):
            count += 1
        elif cell in modules and cell not in stop:
            count += scan_flops(modules, cell, stop)
    return count


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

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
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    netlists = [options.engine] if options.level == "engine" else [options.top, options.engine]
    if options.level == "top" and options.top is None:
        raise CheckError("the top level needs --top")
    for path in netlists + [options.models]:
        if not path.is_file():
            raise CheckError(f"missing input {path}")

    # Expected totals
    modules = read_modules(netlists)
    if "sector_engine" not in modules:
        raise CheckError(f"{options.engine} defines no module sector_engine")
    engine_flops = scan_flops(modules, "sector_engine")
    plusargs = []
    if options.level == "engine":
        plusargs.append(f"+flops={engine_flops}")
        print(f"scan-shift: sector_engine has {engine_flops} scan flops")
    else:
        if "ilion_rm" not in modules:
            raise CheckError(f"{options.top} defines no module ilion_rm")
        engines = modules["ilion_rm"].count("sector_engine")
        if engines != ENGINES:
            raise CheckError(f"ilion_rm holds {engines} sector_engine instances, not {ENGINES}")
        top_flops = scan_flops(modules, "ilion_rm", stop={"sector_engine"})
        plusargs += [f"+top_flops={top_flops}", f"+engine_flops={engine_flops}"]
        print(f"scan-shift: ilion_rm has {top_flops} scan flops of its own, sector_engine {engine_flops}")
    if engine_flops == 0:
        raise CheckError("the engine netlist has no scan flop")

    # Verilator build
    bench = ROOT / "tb" / f"scan_shift_{options.level}_tb.sv"
    top_module = f"scan_shift_{options.level}_tb"
    options.work.mkdir(parents=True, exist_ok=True)
    objects = options.work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(options.threads), "--build-jobs", str(options.threads), "-CFLAGS", "-O1",
               "--Mdir", str(objects), "--top-module", top_module, "-o", "scan_shift",
               str(bench), str(options.models)] + [str(path) for path in netlists]
    if run(command, options.work / "build.log", options.work) != 0:
        raise CheckError(f"Verilator build failed, see {options.work / 'build.log'}")

    # Run from a random start
    log = options.work / "run.log"
    command = [str(objects / "scan_shift"), "+verilator+rand+reset+2",
               f"+verilator+seed+{options.seed}", f"+seed={options.seed}"] + plusargs
    status = run(command, log, options.work)
    text = log.read_text(errors="replace")
    chain_lines = re.findall(r"^scan-shift: chain\s+(\d+)\s+(\w+)\s+length\s+(\d+|-)\s+(PASS|FAIL)", text, re.M)
    for line in text.splitlines():
        if line.startswith("scan-shift:") or line.startswith("SCAN-SHIFT"):
            print(line)
    verdicts = re.findall(r"^SCAN-SHIFT (PASS|FAIL) (\w+)$", text, re.M)

    expected = 4 if options.level == "engine" else 5 + 4 * ENGINES
    if status != 0:
        raise CheckError(f"the simulation ended with status {status}, see {log}")
    if len(chain_lines) != expected or len(verdicts) != 1:
        raise CheckError(f"unreadable result: {len(chain_lines)} chain lines of {expected}, see {log}")
    if verdicts[0][0] != "PASS" or any(line[3] != "PASS" for line in chain_lines):
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: error: {error}", file=sys.stderr)
        print("SCAN-SHIFT FAIL")
        sys.exit(2)
