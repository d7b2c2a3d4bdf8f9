#!/usr/bin/env python3
# ==============================================================================
# eco3_gatesim.py : bench runs on a netlist of release 2.3
# ==============================================================================
"""Runs the top-level bench on a netlist of release 2.3 (the final layout's
or the synthesized one) in place of the RTL, and judges every run.

The netlist is read with the kit's cell models, written into one run-time
file in every threshold flavor, and the project's SRAM model; every cell of
the netlist must have a model, and the netlist must be flat, with the top
and the SRAM macros and no RTL module. The bench holds scan_en and scan_in
at 0. The runs are the design's twelve, with the plusargs of the design
description, and the extra runs given on the command line, with their seeds.
The runs go side by side, each through the script of one bench run that the
make target writes from the simulator's recipe.

A run passes when the simulator ends with status 0, the log has no BENCH
FAIL and its last verdict is BENCH PASS. A run that ends without a verdict,
or runs past its time limit, fails. The check fails when any run fails, so
that a run which did not run is never taken as passing."""

import argparse
import concurrent.futures
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import output_pins, read_blocks, write_cell_models  # noqa: E402


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def check_netlist(path, models):
    """Faults of the netlist against the models: more than one module, cells
    without a model."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = read_blocks(text, "module")
    faults = []
    if len(modules) != 1 or modules[0][0] != "cht":
        faults.append(f"{path} holds modules {[name for name, _ in modules][:4]}, a flat netlist of cht expected")
    known = output_pins(models)
    masters = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", modules[0][1] if modules else "", re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    missing = sorted(master for master in masters if master not in known)
    if missing:
        faults.append(f"cells without a model: {' '.join(missing[:8])}")
    if not masters:
        faults.append(f"no cells in {path}")
    return faults, sum(masters.values())


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def design_runs(design):
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        names = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        seeds = [word.split("=", 1)[1] for word in words if word.startswith("+seed=")]
        runs.append((names[0], seeds[0] if seeds else "1", words))
    return runs


def extra_run(text):
    words = text.split()
    if len(words) < 2 or not words[1].isdigit():
        raise SystemExit(f"eco3_gatesim: FAIL  run '{text}' is not NAME SEED [PLUSARGS]")
    return (words[0], words[1], [f"+test={words[0]}", f"+seed={words[1]}"] + words[2:])


def verdict(log):
    """None when the run passed, else the reason."""
    if not os.path.isfile(log) or not os.path.isfile(log + ".status"):
        return "no log or status"
    with open(log + ".status") as handle:
        status = handle.read().strip()
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if failures:
        return failures[0][:200]
    if status != "0":
        return f"status {status}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return "no BENCH PASS"
    return None


def simulate(arguments, files, run):
    name, seed, plusargs = run
    log = os.path.join(arguments.out, f"{name}.log")
    options = arguments.options.replace("{seed}", seed)
    start = time.time()
    process = subprocess.Popen(["bash", arguments.simulate, log, seed, " ".join(plusargs + [arguments.plusargs]),
                                f"{options} {files}"],
                               stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=arguments.limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return f"no verdict after {arguments.limit} s", time.time() - start
    return verdict(log), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of cht")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--bench", required=True, help="top-level bench")
    parser.add_argument("--design", required=True, help="design description with the twelve runs")
    parser.add_argument("--run", action="append", default=[], help="an extra run: NAME SEED [PLUSARGS]")
    parser.add_argument("--plusargs", default="", help="plusargs of every run (the vectors' folder)")
    parser.add_argument("--options", default="", help="simulator options of a netlist run; {seed} is the run's seed")
    parser.add_argument("--simulate", required=True, help="script of one bench run: LOG SEED PLUSARGS FILES")
    parser.add_argument("--out", required=True, help="folder of the logs")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
    parser.add_argument("--limit", type=int, default=3600, help="seconds a run may take")
    parser.add_argument("--only", help="run names to run, comma separated, such as id_revision,refusal")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for entry in os.listdir(arguments.out):
        if entry.endswith((".log", ".log.status")):
            os.remove(os.path.join(arguments.out, entry))
    cells = os.path.join(arguments.out, "cells.v")
    try:
        write_cell_models(arguments.cells, cells)
        with open(arguments.design) as handle:
            runs = design_runs(json.load(handle)) + [extra_run(text) for text in arguments.run]
        faults, count = check_netlist(arguments.netlist, [cells, arguments.sram])
        if arguments.only:
            names = arguments.only.split(",")
            unknown = [name for name in names if name not in [run[0] for run in runs]]
            if unknown:
                faults.append(f"runs not known: {' '.join(unknown)}")
            runs = [run for run in runs if run[0] in names]
    except (OSError, KeyError, IndexError, ValueError, SystemExit) as error:
        print(f"eco3_gatesim: FAIL  cannot prepare the runs: {error}")
        sys.exit(1)
    if faults:
        for fault in faults:
            print(f"eco3_gatesim: {fault}")
        print("eco3_gatesim: FAIL")
        sys.exit(1)
    print(f"eco3_gatesim: {arguments.netlist}, {count} cells, {len(runs)} runs, options '{arguments.options}'")

    files = " ".join([cells, arguments.sram, arguments.netlist, arguments.bench])
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda run: simulate(arguments, files, run), runs))
    failed = []
    for run, (reason, seconds) in zip(runs, results):
        name, seed, plusargs = run
        cycles = ""
        log = os.path.join(arguments.out, f"{name}.log")
        if os.path.isfile(log):
            with open(log, errors="replace") as handle:
                found = re.findall(r"^FIGURE cycles (\d+)", handle.read(), re.M)
            cycles = f", {found[-1]} cycles" if found else ""
        print(f"eco3_gatesim: {name:26s} {'PASS' if not reason else 'FAIL'}  {seconds:7.1f} s{cycles}  "
              f"{' '.join(plusargs)}" + (f"  ({reason})" if reason else ""))
        if reason:
            failed.append(name)
    print(f"eco3_gatesim: {len(runs)} runs in {time.time() - start:.0f} s, logs in {arguments.out}")
    if failed:
        print(f"eco3_gatesim: FAIL  {len(failed)} of {len(runs)} runs fail: {' '.join(failed)}")
        sys.exit(1)
    print(f"eco3_gatesim: PASS  {len(runs)} of {len(runs)} runs")


if __name__ == "__main__":
    main()
