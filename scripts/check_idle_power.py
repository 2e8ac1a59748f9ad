#!/usr/bin/env python3
# Idle standard-cell power against full load, from a gate-level run of the testbench's workload

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

WINDOWS = ("load", "idle")
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
TRACE_TOP = "idle_power_trace"
SCOPE = f"{TRACE_TOP}/bench/dut"
CELL_LIBRARIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")

# A pin without activity from the run would fall back to a default, so nearly every pin must be annotated
LEAST_ANNOTATED_PCT = 95.0


def fail(message):
    print(f"check_idle_power: FAIL, {message}")
    sys.exit(1)


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=None if environment is None else {**os.environ, **environment})
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]} did not finish: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode}; see {log}")


def openroad(script, log, environment):
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script], log, environment)


def newer(target, sources):
    return os.path.exists(target) and all(os.path.getmtime(target) >= os.path.getmtime(source) for source in sources)


def liberty(platform, extra):
    folder = os.path.join(platform, "lib", "NLDM")
    files = [os.path.join(folder, "asap7sc7p5t_" + name.format(vt=vt)) for vt in ("LVT", "SLVT", "RVT")
             for name in CELL_LIBRARIES]
    return files + [os.path.join(folder, "fakeregfile_32x46.lib")] + extra


def windows(log):
    """The four window bounds that the workload run prints, checked for order."""
    found = {}
    for line in open(log, errors="replace"):
        match = re.match(r"^FIGURE (\w+) ([-+0-9.eE]+)\s*$", line)
        if match and match[1] in FIGURES:
            found[match[1]] = float(match[2])
    missing = [name for name in FIGURES if name not in found]
    if missing:
        fail(f"the workload run printed no FIGURE {', '.join(missing)}; see {log}")
    for window in WINDOWS:
        if not 0 <= found[f"{window}_start_ns"] < found[f"{window}_end_ns"]:
            fail(f"the {window} window {found[f'{window}_start_ns']} to {found[f'{window}_end_ns']} ns is empty")
    return found


def passed(log):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip() and not line.startswith("- ")]
    bad = [line for line in lines if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line)]
    return not bad and lines and lines[-1] == "BENCH PASS"


def standard_cell_mw(report):
    """Total power less macros and pads, in mW, from report_power -format json."""
    try:
        groups = json.load(open(report))
        return 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {report}: {error}")


def annotated_pct(report):
    """Share of pins whose activity came from the run, from report_activity_annotation."""
    counts = {}
    for line in open(report, errors="replace"):
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match[1]] = int(match[2])
    if "vcd" not in counts or sum(counts.values()) == 0:
        fail(f"{report} gives no count of pins annotated from the run")
    return 100.0 * counts["vcd"] / sum(counts.values())


def measure(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    root = os.getcwd()
    design = json.load(open(arguments.design))
    bench = design["bench"]
    workload = next((entry for entry in bench["plusargs"] if "test=workload" in entry), None)
    if workload is None:
        fail(f"{arguments.design} has no workload run")
    period = design["clocks"][0]["period_ns"]

    # Copies of the databases and parasitics, so that a flow run meanwhile cannot mix two versions
    inputs = os.path.join(work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    copies = {}
    for key, path in (("bank_design", arguments.bank_design), ("top_design", arguments.top_design),
                      ("bank_spef", arguments.bank_spef), ("top_spef", arguments.top_spef)):
        if not path:
            copies[key] = ""
            continue
        if not os.path.exists(path):
            fail(f"{path} does not exist")
        copies[key] = os.path.join(inputs, key + os.path.splitext(path)[1])
        shutil.copyfile(path, copies[key])

    # Netlists of both levels, without taps and fill
    netlists = {}
    for level, database in (("sq_bank", copies["bank_design"]), ("tobol_sq", copies["top_design"])):
        netlists[level] = os.path.join(work, f"{level}.v")
        openroad(os.path.join(root, "scripts/idle_power.tcl"), os.path.join(work, f"{level}_netlist.log"),
                 {"POWER_DESIGN": database, "POWER_NETLIST": netlists[level]})

    # Cell models from Liberty, except those the project models itself
    own_models = sorted(glob.glob("sim/cells/*.v"))
    own_cells = [module for path in own_models for module in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)]
    cells = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty(arguments.platform, [])[:-1])
    run(["yosys", "-q", "-p", f"{reads}; delete {' '.join(own_cells)}; write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"))

    # Gate-level testbench with the trace wrapper; only the netlists' nets and cell pins are traced
    config = os.path.join(work, "trace.vlt")
    with open(config, "w") as stream:
        stream.write("`verilator_config\n"
                     'tracing_off -scope "*"\n'
                     f'tracing_on -scope "{TRACE_TOP}.bench.dut" -levels 2\n'
                     f'tracing_on -scope "{TRACE_TOP}.bench.dut.*" -levels 2\n')
    sources = [config, cells, *own_models, *arguments.models, netlists["sq_bank"], netlists["tobol_sq"],
               *bench["files"], "scripts/idle_power_trace.sv"]
    binary = os.path.join(work, "obj", f"V{TRACE_TOP}")
    if not newer(binary, sources + [os.path.abspath(__file__)]):
        run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(arguments.jobs), "--top-module", TRACE_TOP,
             "-Mdir", os.path.join(work, "obj"), "-o", f"V{TRACE_TOP}", *sources],
            os.path.join(work, "build.log"), timeout=7200)

    # Workload run, then one traced run a window
    plusargs = [f"+{word.lstrip('+')}" for word in workload.split()] + [f"+period_ns={period}"]
    log = os.path.join(work, "workload.log")
    run([binary, *plusargs], log, timeout=600)
    if not passed(log):
        fail(f"the gate-level workload run did not pass; see {log}")
    bounds = windows(log)
    traces = {}
    for window in WINDOWS:
        traces[window] = os.path.join(work, f"{window}.vcd")
        trace_log = os.path.join(work, f"{window}.log")
        run([binary, *plusargs, f"+trace_from_ns={bounds[f'{window}_start_ns']}",
             f"+trace_to_ns={bounds[f'{window}_end_ns']}", f"+trace_file={traces[window]}"], trace_log, timeout=600)
        if not any(line.startswith("TRACE ") for line in open(trace_log, errors="replace")):
            fail(f"the {window} window was not traced; see {trace_log}")

    # Power of every bank copy with the bank's database, and of the top with its own
    banks = re.findall(r"^\s*sq_bank\s+(\S+)\s*\(", open(netlists["tobol_sq"]).read(), re.M)
    if not banks:
        fail(f"{netlists['tobol_sq']} has no sq_bank instance")
    levels = {bank: ("sq_bank", f"{SCOPE}/{bank}") for bank in banks}
    levels["tobol_sq"] = ("tobol_sq", SCOPE)
    reports = os.path.join(work, "power")
    os.makedirs(reports, exist_ok=True)
    for level, database, spef, sdc, extra in (
            ("sq_bank", copies["bank_design"], copies["bank_spef"], arguments.bank_sdc, []),
            ("tobol_sq", copies["top_design"], copies["top_spef"], arguments.top_sdc, arguments.top_liberty)):
        runs = [word for name, (owner, scope) in levels.items() if owner == level for window in WINDOWS
                for word in (f"{window}_{name}", traces[window], scope)]
        openroad(os.path.join(root, "scripts/idle_power.tcl"), os.path.join(work, f"{level}_power.log"), {
            "POWER_DESIGN": database, "POWER_LIBERTY": " ".join(liberty(arguments.platform, extra)),
            "POWER_SDC": sdc, "POWER_SPEF": spef,
            "POWER_LAYER_RC": arguments.layer_rc, "POWER_RUNS": " ".join(runs), "POWER_REPORTS": reports})

    figures = {"windows_ns": bounds, "levels": {},
               "designs": {"sq_bank": arguments.bank_design, "tobol_sq": arguments.top_design},
               "parasitics": {"sq_bank": arguments.bank_spef or "estimated from the placement",
                              "tobol_sq": arguments.top_spef or "estimated from the placement"}}
    for name in levels:
        figures["levels"][name] = {
            **{f"{window}_mw": standard_cell_mw(os.path.join(reports, f"{window}_{name}.json")) for window in WINDOWS},
            "annotated_pct": min(annotated_pct(os.path.join(reports, f"{window}_{name}.annotation"))
                                 for window in WINDOWS)}
    result = os.path.join(work, "power.json")
    with open(result, "w") as stream:
        json.dump(figures, stream, indent=2)
    return result


def judge(path, limit):
    """Idle over load for the whole design: the top and every bank copy added up. Each level is shown too."""
    try:
        figures = json.load(open(path))
        levels = figures["levels"]
        load = sum(level["load_mw"] for level in levels.values())
        idle = sum(level["idle_mw"] for level in levels.values())
        windows = figures["windows_ns"]
        print(f"     windows: load {windows['load_start_ns']} to {windows['load_end_ns']} ns, "
              f"idle {windows['idle_start_ns']} to {windows['idle_end_ns']} ns")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read the figures in {path}: {error}")
    for level, source in figures.get("parasitics", {}).items():
        print(f"     {level} parasitics: {source}")
    faults = 0
    for name, level in levels.items():
        share = 100.0 * level["idle_mw"] / level["load_mw"] if level["load_mw"] > 0 else float("inf")
        words = (f"{name}: idle {level['idle_mw']:.4f} mW, load {level['load_mw']:.4f} mW ({share:.1f}%), "
                 f"{level['annotated_pct']:.1f}% of pins annotated")
        if level["annotated_pct"] < LEAST_ANNOTATED_PCT:
            print(f"FAIL {words}, under {LEAST_ANNOTATED_PCT:g}%")
            faults += 1
        else:
            print(f"     {words}")
    if load <= 0:
        fail(f"no standard-cell power under load in {path}")
    share = 100.0 * idle / load
    if share > limit:
        faults += 1
    print(f"check_idle_power: {'FAIL' if faults else 'PASS'}, standard cells of {len(levels)} instances idle "
          f"{idle:.4f} mW over load {load:.4f} mW = {share:.2f}%, limit {limit:g}%")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="the specification's idle share, percent")
    parser.add_argument("--judge", help="figures written by an earlier run, judged without measuring")
    parser.add_argument("--bank-design")
    parser.add_argument("--top-design")
    parser.add_argument("--bank-spef", default="")
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--bank-sdc", default="constraints/sq_bank_func.sdc")
    parser.add_argument("--top-sdc", default="constraints/tobol_sq_func.sdc")
    parser.add_argument("--platform", default="build/release/asap7")
    parser.add_argument("--layer-rc", default="build/flow_platform/asap7/setRC.tcl")
    parser.add_argument("--top-liberty", nargs="*", default=["build/tobol_sq/abstract/sq_bank_typical.lib"])
    parser.add_argument("--models", nargs="*", default=["sim/fakeregfile_32x46.v"])
    parser.add_argument("--design", default="designs/tobol_sq.json")
    parser.add_argument("--work", default="build/idle_power")
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.judge:
        judge(arguments.judge, arguments.limit)
    if not arguments.bank_design or not arguments.top_design:
        parser.error("--bank-design and --top-design are needed to measure")
    judge(measure(arguments), arguments.limit)


main()
