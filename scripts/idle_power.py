#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle against full-load standard-cell power
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LIB_DIR = PLATFORM / "lib" / "NLDM"

ENGINE_COPIES = 8
ANNOTATED_MIN_PCT = 95.0

# Typical corner, as ORFS names it for ASAP7
TYPICAL_LIBS = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
THRESHOLD_VOLTAGES = ["RVT", "LVT", "SLVT"]
SRAM = "fakeram7_256x32"


class CheckError(Exception):
    pass


# Console log, also written to the output folder
LOG = []
OUT = None


def say(text):
    print(text, flush=True)
    LOG.append(text)


# ============================================================================
# Levels
# ============================================================================

LEVELS = {
    "sector_engine": {
        "design": "designs/sector_engine.json",
        "sdc": "constraints/sector_engine_func.sdc",
        "macros": [SRAM],
        "rtl_blocks": [],
    },
    "ilion_rm": {
        "design": "designs/ilion_rm.json",
        "sdc": "constraints/ilion_rm_func.sdc",
        "macros": [SRAM, "sector_engine"],
        "rtl_blocks": ["rtl/engine"],
    },
}


# ============================================================================
# Tools
# ============================================================================

def run(command, log, cwd=None, env=None, timeout=3600):
    with open(log, "w") as out:
        out.write("# " + " ".join(str(part) for part in command) + "\n")
        out.flush()
        try:
            done = subprocess.run([str(part) for part in command], stdout=out, stderr=subprocess.STDOUT,
                                  cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on PATH")
    if done.returncode != 0:
        raise CheckError(f"{Path(str(command[0])).name} failed with status {done.returncode}; see {log}")
    return Path(log).read_text(errors="replace")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:32]


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} is missing: {path}")
    return Path(path)


# ============================================================================
# Cell models
# ============================================================================

ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  /*verilator tracing_off*/reg open_state;/*verilator tracing_on*/
  always_latch
    if (!CLK)
      open_state = ENA | SE;
  assign GCLK = CLK & open_state;
endmodule
"""


def typical_libs():
    libs = []
    for vt in THRESHOLD_VOLTAGES:
        for pattern in TYPICAL_LIBS:
            libs.append(require(LIB_DIR / pattern.format(vt=vt), "typical Liberty"))
    return libs


def cell_names(netlist):
    text = Path(netlist).read_text(errors="replace")
    return set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", text, re.M))


def untraced_internals(text):
    """Leave a model's internal signals out of the trace: only pins carry activity."""
    lines = []
    ports = set()
    for line in text.splitlines():
        header = re.match(r"^module \S+\((.*)\);", line)
        if header:
            ports = {name.strip() for name in header[1].split(",")}
        declaration = re.match(r"^\s*(reg|wire)\s+(\[[^]]*\]\s*)?(\S+);\s*$", line)
        if declaration and declaration[3] not in ports:
            line = f"/*verilator tracing_off*/{line}/*verilator tracing_on*/"
        lines.append(line)
    return "\n".join(lines) + "\n"


def build_models(work, libs, netlists):
    """Behavioural models of every kit cell from the typical Liberty."""
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}; " for lib in libs)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"], work / "yosys.log")
    models.write_text(untraced_internals(models.read_text()))
    known = set(re.findall(r"^module ([A-Za-z0-9_]+)", models.read_text(), re.M))

    # Integrated clock gates are described by a state table, which Yosys
    # does not import. Cells without signal pins get empty modules.
    extra = []
    for netlist in netlists:
        for cell in sorted(cell_names(netlist) - known):
            if cell.startswith("ICG"):
                extra.append(ICG_MODEL.format(name=cell))
            elif re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp5)", cell):
                extra.append(f"module {cell}();\nendmodule\n")
            else:
                raise CheckError(f"no behavioural model for {cell}")
            known.add(cell)
    (work / "extra_cells.v").write_text("".join(extra))

    # The kit's SRAM model ORs each write into the old word, so the write is
    # corrected to replace it.
    sram_text = (PLATFORM / "verilog" / f"{SRAM}.v").read_text()
    corrected = sram_text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if corrected == sram_text:
        raise CheckError(f"the write of the kit's {SRAM} model has changed; check the correction")
    (work / f"{SRAM}.v").write_text(corrected)
    return [models, work / "extra_cells.v", work / f"{SRAM}.v"]


# ============================================================================
# Simulation
# ============================================================================

def bench_files(design):
    """Packages of the design, then the bench's own files."""
    packages = []
    for pattern in design["files"]:
        for path in sorted(ROOT.glob(pattern)):
            if re.search(r"^\s*package\s", path.read_text(), re.M):
                packages.append(path)
    return packages + [ROOT / path for path in design["bench"]["files"]]


def block_rtl(level):
    if not LEVELS[level]["rtl_blocks"]:
        return []
    files = sorted((ROOT / "rtl" / "common").glob("*.sv"))
    for folder in LEVELS[level]["rtl_blocks"]:
        files += sorted((ROOT / folder).glob("*.sv"))
    return files


def block_instances(netlist, modules):
    if not modules:
        return set()
    text = Path(netlist).read_text(errors="replace")
    pattern = r"^\s*(?:" + "|".join(modules) + r")\s+\\?(\S+)\s*\("
    return set(re.findall(pattern, text, re.M))


def build_simulator(work, level, design, models, netlist, threads):
    work.mkdir(parents=True, exist_ok=True)
    sources = models + bench_files(design) + block_rtl(level) + [netlist]

    # A hardened block runs as its RTL and counts with its own level's
    # power, so its inside is left out of the trace.
    if LEVELS[level]["rtl_blocks"]:
        config = work / "trace.vlt"
        config.write_text("`verilator_config\n" + "".join(
            f'tracing_off -file "{ROOT / folder}/*"\n' for folder in ["rtl/common", *LEVELS[level]["rtl_blocks"]]))
        sources = [config] + sources
    main = ROOT / "scripts" / "idle_power_main.cpp"
    stamp = work / "simulator.hash"
    binary = work / "obj" / "bench"
    key = digest(sources + [main], design["bench"]["top"])
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--prefix", "Vbench", "--top-module", design["bench"]["top"],
               "-Mdir", work / "obj", "-o", "bench", *sources, main]
    run(command, work / "verilate.log", cwd=ROOT)
    run(["make", "-s", "-C", work / "obj", "-f", "Vbench.mk", f"-j{threads}",
         "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"], work / "compile.log")
    stamp.write_text(key + "\n")
    return binary


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) ([-0-9.eE+]+)\s*$", text, re.M)}


def simulate(binary, plusargs, period, saif, log, stop_ns=None, quit_ns=None):
    command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}", f"+saif_file={saif}"]
    if stop_ns is not None:
        command.append(f"+saif_stop_ns={stop_ns}")
    if quit_ns is not None:
        command.append(f"+quit_ns={quit_ns}")
    text = run(command, log, cwd=ROOT)
    if quit_ns is None and ("BENCH FAIL" in text or "BENCH PASS" not in text):
        raise CheckError(f"the run {plusargs} fails on the netlist; see {log}")
    if not Path(saif).is_file():
        raise CheckError(f"the run {plusargs} wrote no activity; see {log}")
    return text


# ============================================================================
# SAIF
# ============================================================================

PICOSECONDS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def read_saif(path, scope, blocks=()):
    """Duration and {(scope path, net): (high time, toggles)} below one scope,
    without the inside of block instances. Times are in ps."""
    duration = None
    unit = None
    stack = []
    entries = {}
    want = tuple(scope.split("/"))
    with open(path) as saif:
        for line in saif:
            stripped = line.strip()
            if stripped.startswith("(TIMESCALE"):
                scale = re.match(r"\(TIMESCALE (1|10|100) ?(fs|ps|ns)\)", stripped)
                if not scale:
                    raise CheckError(f"{path}: unknown {stripped}")
                unit = int(scale[1]) * PICOSECONDS[scale[2]]
            elif stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif stripped.startswith("("):
                match = SAIF_NET.match(line)
                if not match:
                    continue
                path_names = tuple(name for name in stack if name is not None)
                if path_names[1:1 + len(want)] != want:
                    continue
                inside = path_names[1 + len(want):]
                if len(inside) > 1 and inside[0] in blocks:
                    continue
                entries[(inside, match[1])] = (int(match[3]) * unit, int(match[4]))
    if duration is None or unit is None:
        raise CheckError(f"{path} has no DURATION or TIMESCALE")
    if not entries:
        raise CheckError(f"{path} holds no activity below {scope}")
    return round(duration * unit), entries


def write_activity(path, duration, entries):
    """Transitions per second and share of time high for each pin, by its
    name without escapes."""
    seconds = duration * 1e-12
    lines = []
    for (scopes, net), (high, toggles) in entries.items():
        name = "/".join(scopes + (net,)).replace("\\", "")
        lines.append(f"{name}\t{toggles / seconds:.6g}\t{min(1.0, high / duration):.6g}")
    Path(path).write_text("\n".join(lines) + "\n")


def window_activity(before, after, scope, blocks, start_ps, end_ps, out):
    """Activity between two SAIF files of one run, closed at start and end."""
    start_duration, start_entries = read_saif(before, scope, blocks)
    end_duration, end_entries = read_saif(after, scope, blocks)
    if start_duration != start_ps or end_duration != end_ps:
        raise CheckError(f"activity files end at {start_duration} and {end_duration} ps, "
                         f"expected {start_ps} and {end_ps}")
    entries = {}
    for key, (high, toggles) in end_entries.items():
        early_high, early_toggles = start_entries.get(key, (0, 0))
        entries[key] = (high - early_high, toggles - early_toggles)
    write_activity(out, end_ps - start_ps, entries)


def whole_activity(source, scope, blocks, out):
    duration, entries = read_saif(source, scope, blocks)
    write_activity(out, duration, entries)
    return duration


# ============================================================================
# Power
# ============================================================================

def port_constraints(level, out):
    """Drivers and loads of the ports, from the functional SDC."""
    text = (ROOT / LEVELS[level]["sdc"]).read_text()
    lines = [line for line in text.splitlines() if re.match(r"^\s*(set_driving_cell|set_load|set_input_transition)\s", line)]
    if not lines:
        raise CheckError(f"{LEVELS[level]['sdc']} sets no port driver or load")
    Path(out).write_text("\n".join(lines) + "\n")


def measure_power(work, name, level, libs, netlist, spef, activity):
    ports = work / "ports.sdc"
    port_constraints(level, ports)
    env = dict(os.environ,
               POWER_LIBS=" ".join(str(lib) for lib in libs),
               POWER_NETLIST=str(netlist),
               POWER_TOP=level,
               POWER_SPEF=str(spef) if spef else "",
               POWER_PORTS=str(ports),
               POWER_ACTIVITY=str(activity),
               POWER_MACROS=" ".join(LEVELS[level]["macros"]),
               POWER_INSTANCES=str(work / f"{name}.instances.tsv"))
    text = run(["sta", "-no_init", "-no_splash", "-exit", ROOT / "scripts" / "idle_power.tcl"],
               work / f"{name}.sta.log", env=env)
    if errors := re.findall(r"^(?:Error|POWER ERROR).*$", text, re.M):
        raise CheckError(f"the timer reports: {errors[0]}; see {work / (name + '.sta.log')}")
    found = dict(re.findall(r"^POWER (\S+) (.*)$", text, re.M))
    try:
        result = {key: float(found[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w", "pins", "annotated", "cells")}
    except (KeyError, ValueError):
        raise CheckError(f"no power figures could be read from {work / (name + '.sta.log')}")
    if result["cells"] <= 0 or result["total_w"] <= 0:
        raise CheckError(f"{name}: no standard-cell power found; see {work / (name + '.sta.log')}")
    result["annotated_pct"] = 100.0 * result["annotated"] / result["pins"] if result["pins"] else 0.0
    if result["annotated_pct"] < ANNOTATED_MIN_PCT:
        raise CheckError(f"{name}: only {result['annotated_pct']:.1f}% of {result['pins']:.0f} pins have simulated "
                         f"activity (examples: {found.get('unannotated_examples', '')}); see {work / (name + '.sta.log')}")
    return result


# ============================================================================
# One level
# ============================================================================

def measure_level(args, level, netlist, spef, libs, models, block_libs):
    design = json.loads((ROOT / LEVELS[level]["design"]).read_text())
    plusargs = design["bench"]["plusargs"]
    workload = next((entry for entry in plusargs if "+test=workload" in entry.split()), None)
    idle = next((entry for entry in plusargs if "+test=idle" in entry.split()), None)
    if workload is None or idle is None:
        raise CheckError(f"{LEVELS[level]['design']} lists no +test=workload or no +test=idle run")
    period = design["clocks"][0]["period_ns"]
    work = args.out / level
    work.mkdir(parents=True, exist_ok=True)
    say(f"{level}: simulator of {netlist}")
    binary = build_simulator(work, level, design, models, netlist, args.threads)
    scope = f"{design['bench']['top']}/dut"
    blocks = block_instances(netlist, [macro for macro in LEVELS[level]["macros"] if macro != SRAM])
    sta_libs = libs + [LIB_DIR / f"{SRAM}.lib"] + block_libs

    # Full load: the whole workload run, as the sign-off power check takes it
    say(f"{level}: run {workload}")
    simulate(binary, workload, period, work / "workload.raw.saif", work / "workload.sim.log")
    full_ps = whole_activity(work / "workload.raw.saif", scope, blocks, work / "workload.activity")
    full = measure_power(work, "workload", level, sta_libs, netlist, spef, work / "workload.activity")
    full["window_ns"] = full_ps / 1000.0

    # Idle: the window that the idle run marks, from two runs closed at its
    # ends. The first run, untraced, finds the window.
    say(f"{level}: run {idle}")
    text = simulate(binary, idle, period, work / "idle.marks.saif", work / "idle.sim.log", stop_ns=0)
    marks = figures(text)
    if "idle_start_ns" not in marks or "idle_end_ns" not in marks:
        raise CheckError(f"the idle run prints no idle_start_ns and idle_end_ns; see {work / 'idle.sim.log'}")
    start_ns = marks["idle_start_ns"]
    end_ns = marks["idle_end_ns"]
    if not 0 < start_ns < end_ns:
        raise CheckError(f"idle window {start_ns} to {end_ns} ns is empty")
    simulate(binary, idle, period, work / "idle.start.saif", work / "idle.start.log", stop_ns=start_ns, quit_ns=start_ns)
    text = simulate(binary, idle, period, work / "idle.end.saif", work / "idle.end.log", stop_ns=end_ns)
    if figures(text) != marks:
        raise CheckError(f"two runs of {idle} print different figures; see {work / 'idle.end.log'}")
    start_ps = round(start_ns * 1000)
    end_ps = round(end_ns * 1000)
    window_activity(work / "idle.start.saif", work / "idle.end.saif", scope, blocks, start_ps, end_ps,
                    work / "idle.activity")
    quiet = measure_power(work, "idle", level, sta_libs, netlist, spef, work / "idle.activity")
    quiet["window_ns"] = end_ns - start_ns
    return full, quiet


# ============================================================================
# Report
# ============================================================================

def milliwatts(watts):
    return f"{watts * 1e3:10.4f}"


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of the whole design")
    parser.add_argument("--engine-netlist", type=Path, required=True)
    parser.add_argument("--engine-spef", type=Path)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--block-lib", type=Path, action="append", default=[])
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--estimate", action="store_true", help="netlists without parasitics are accepted")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    global OUT
    OUT = args.out

    try:
        require(args.engine_netlist, "engine netlist")
        require(args.top_netlist, "top netlist")
        for spef, what in ((args.engine_spef, "engine"), (args.top_spef, "top")):
            if spef is None and not args.estimate:
                raise CheckError(f"the {what} parasitics are not given")
            if spef is not None:
                require(spef, f"{what} parasitics")
        for lib in args.block_lib:
            require(lib, "engine Liberty")
        libs = typical_libs()
        models = build_models(args.out / "models", libs, [args.engine_netlist, args.top_netlist])

        engine_full, engine_idle = measure_level(args, "sector_engine", args.engine_netlist.resolve(),
                                                 args.engine_spef and args.engine_spef.resolve(), libs, models, [])
        top_full, top_idle = measure_level(args, "ilion_rm", args.top_netlist.resolve(),
                                           args.top_spef and args.top_spef.resolve(), libs, models,
                                           [lib.resolve() for lib in args.block_lib])
    except CheckError as error:
        say(f"idle-power: ERROR {error}")
        return 2

    # Every engine copy counts with its own level's figure, at full load and
    # at idle alike.
    whole_full = top_full["total_w"] + ENGINE_COPIES * engine_full["total_w"]
    whole_idle = top_idle["total_w"] + ENGINE_COPIES * engine_idle["total_w"]
    ratio = 100.0 * whole_idle / whole_full

    kind = "synthesized netlists without parasitics (estimate)" if args.estimate else "final netlists with parasitics"
    whole_leakage = top_idle["leakage_w"] + ENGINE_COPIES * engine_idle["leakage_w"]
    rows = [
        ("sector_engine, one copy", engine_full["total_w"], engine_idle["total_w"], engine_idle["leakage_w"]),
        ("ilion_rm, own cells", top_full["total_w"], top_idle["total_w"], top_idle["leakage_w"]),
        (f"whole design, top + {ENGINE_COPIES} engines", whole_full, whole_idle, whole_leakage),
    ]
    report = ["", f"Standard-cell power at the typical corner, {kind}, macros excluded (mW)", ""]
    report.append(f"{'Level':<34}{'Full load':>11}{'Idle':>11}{'Idle leak':>11}{'Idle/full':>11}")
    for name, full_w, idle_w, leakage_w in rows:
        report.append(f"{name:<34}{milliwatts(full_w):>11}{milliwatts(idle_w):>11}{milliwatts(leakage_w):>11}"
                      f"{100.0 * idle_w / full_w:>10.2f}%")
    report.append("")
    pins = min(result["annotated_pct"] for result in (engine_full, engine_idle, top_full, top_idle))
    report.append(f"Pins with simulated activity: at least {pins:.1f}% in every run")
    report.append(f"Windows: engine workload {engine_full['window_ns']:.0f} ns, engine idle {engine_idle['window_ns']:.0f} ns, "
                  f"top workload {top_full['window_ns']:.0f} ns, top idle {top_idle['window_ns']:.0f} ns")
    engine_loads = ", ".join(str(lib) for lib in args.block_lib) or "none, so the engine pins carry no load"
    report.append(f"Engine pin loads in the top: {engine_loads}")
    report.append(f"IDLE POWER RATIO {ratio:.2f}% (limit {args.limit_pct:.0f}%)")
    say("\n".join(report))
    if ratio > args.limit_pct:
        say(f"idle-power: FAIL idle power is {ratio:.2f}% of full load, over {args.limit_pct:.0f}%")
        return 1
    say("idle-power: PASS")
    return 0


if __name__ == "__main__":
    status = main()
    if LOG and OUT:
        (OUT / "idle_power.log").write_text("\n".join(LOG) + "\n")
    sys.exit(status)
