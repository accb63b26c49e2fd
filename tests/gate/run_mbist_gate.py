#!/usr/bin/env python3
"""MBIST simulation of a netlist through the TAP"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/gate/mbist_gate_tb.sv"
PROBE = ROOT / "tests/gate/mbist_gate_probe.sv"
MACRO_MODEL = ROOT / "rtl/model/fakeram_256x128.sv"
CELL_SCRIPT = ROOT / "tests/gate/scan_cells.py"

# A status read takes 30 tck cycles from one capture to the next, so a sweep of 30 polling
# phases captures done on every tck edge after it rises.
POLL_PERIOD_TCK = 30


@dataclass
class Case:
    name: str
    description: str
    plusargs: list
    expected_bits: list
    last_read: bool = False
    runs: list = field(default_factory=list)


def make_cases(phases):
    good = Case("good", "good macros", [], [])
    # Macro 3 of corner-turn page 0, bit 77 of address 128 stuck at 1 for the whole run
    group0 = Case("group0", "stuck bit mid-array in group 0",
                  ["+fakeram_fault=3", "+fakeram_fault_addr=128", "+fakeram_fault_bit=77"], [3])
    # Basis store bank 2 depth 1, bit 0 of address 255 read as 1 on the last read of the run only
    store = Case("store_last", "stuck bit on the last word tested in group 2",
                 ["+last_read_fault=21", "+last_read_fault_bit=0"], [21], last_read=True)
    for case in (good, group0):
        case.runs.append((case.name, []))
    for phase in range(phases):
        store.runs.append((f"store_last.p{phase:02d}", [f"+poll_phase={phase}"]))
    return {case.name: case for case in (good, group0, store)}


def fail(message):
    print(f"mbist-gate: FAIL: {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are appended")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--cells", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=2, help="simulations run side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--cases", default="good,group0,store_last")
    parser.add_argument("--phases", type=int, default=POLL_PERIOD_TCK, help="polling phases of the store_last case")
    parser.add_argument("--expect", action="append", default=[], metavar="CASE=BITS",
                        help="replace the expected fail bits of a case, such as group0=4 or good=none")
    return parser.parse_args()


def expected_word(bits):
    word = 0
    for bit in bits:
        word |= 1 << bit
    return word


# Run one simulation and judge its log
def run_one(command, folder, timeout, expected, last_read):
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / "sim.log"
    (folder / "sim.cmd").write_text(shlex.join(command) + "\n")
    start = time.time()
    # Start the simulator in a session of its own so that a time-out also ends its build processes
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return {"ok": False, "reason": f"no result after {timeout} s", "seconds": time.time() - start}
    seconds = time.time() - start
    text = log_path.read_text(errors="replace")
    lines = text.splitlines()
    result = {"ok": False, "seconds": seconds, "log": log_path}

    # Judge from the exit status, the verdict line and the result line
    verdicts = [line for line in lines if re.match(r"MBIST-GATE (PASS|FAIL)", line)]
    errors = [line for line in lines if re.search(r"\berror\b|\bfatal\b", line, re.I)]
    results = [line for line in lines if line.startswith("MBIST-GATE RESULT ")]
    fields = dict(re.findall(r"(\w+)=(\S+)", results[-1])) if results else {}
    result.update(fields)
    if status != 0:
        result["reason"] = f"simulator exit {status}: " + " | ".join((errors or lines)[-3:])
        return result
    if verdicts != ["MBIST-GATE PASS"]:
        result["reason"] = f"bench verdict {verdicts or 'missing'}: " + " | ".join(errors[:3])
        return result
    if errors:
        result["reason"] = f"{len(errors)} error lines, first: {errors[0]}"
        return result
    if len(results) != 1:
        result["reason"] = f"{len(results)} result lines"
        return result
    for key in ("done", "fails", "run_cycles", "done_capture", "busy_capture"):
        if key not in fields:
            result["reason"] = f"no {key} in the result line"
            return result

    # Check the fail bits here as well as in the bench
    if fields["done"] != "1":
        result["reason"] = f"done read as {fields['done']}"
        return result
    if not re.fullmatch(r"[0-9a-f]{6}", fields["fails"]) or int(fields["fails"], 16) != expected:
        result["reason"] = f"fail bits {fields['fails']}, expected {expected:06x}"
        return result
    if last_read and not any("faulted on its last read" in line for line in lines):
        result["reason"] = "the fault never reached the last read"
        return result
    result["ok"] = True
    return result


def main():
    arguments = parse_arguments()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if arguments.jobs < 1:
        fail("--jobs must be at least 1")

    # Check the inputs
    for path in (arguments.netlist, BENCH, PROBE, MACRO_MODEL, CELL_SCRIPT):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty {path}")
    if not arguments.cells.is_dir():
        fail(f"no cell models at {arguments.cells}")
    netlist = arguments.netlist.resolve()
    print(f"mbist-gate: netlist {netlist}", flush=True)

    # Choose the cases and their expectations
    cases = make_cases(arguments.phases)
    chosen = [name.strip() for name in arguments.cases.split(",") if name.strip()]
    for name in chosen:
        if name not in cases:
            fail(f"unknown case {name}, choose from {', '.join(cases)}")
    for item in arguments.expect:
        name, _, bits = item.partition("=")
        if name not in cases:
            fail(f"--expect names an unknown case {name}")
        cases[name].expected_bits = [] if bits == "none" else [int(bit) for bit in bits.split(",")]
        print(f"mbist-gate: case {name} now expects fail bits {cases[name].expected_bits or 'none'}", flush=True)

    # Write the cell models of every threshold voltage
    cells = out / "cells.v"
    status = subprocess.run([sys.executable, str(CELL_SCRIPT), "--models", str(arguments.cells), "--out", str(cells)])
    if status.returncode != 0 or not cells.is_file():
        fail("no cell models written")

    # List the sources
    file_list = out / "files.f"
    sources = [cells, MACRO_MODEL, netlist, PROBE, BENCH]
    file_list.write_text("".join(f"{path}\n" for path in sources))

    # Queue the simulations
    jobs = []
    for name in chosen:
        case = cases[name]
        expected = expected_word(case.expected_bits)
        print(f"mbist-gate: case {name}, {case.description}, {len(case.runs)} runs, expecting fail bits "
              f"{expected:06x}", flush=True)
        for run_name, extra in case.runs:
            jobs.append((case, run_name, extra, expected))
    parallel = min(arguments.jobs, len(jobs))
    print(f"mbist-gate: {len(jobs)} simulations, {parallel} at a time", flush=True)

    def launch(job):
        case, run_name, extra, expected = job
        command = shlex.split(arguments.sim) + [str(file_list), f"+expect={expected:06x}", *case.plusargs, *extra]
        print(f"mbist-gate: {run_name} started", flush=True)
        result = run_one(command, out / run_name, arguments.timeout, expected, case.last_read)
        if result["ok"]:
            print(f"mbist-gate: {run_name} pass in {result['seconds']:.0f} s, fail bits {result['fails']}, "
                  f"run {result['run_cycles']} cycles, done captured at {result['done_capture']}", flush=True)
        else:
            print(f"mbist-gate: {run_name} FAIL in {result['seconds']:.0f} s: {result['reason']}", flush=True)
        return case, run_name, expected, result

    start = time.time()
    with ThreadPoolExecutor(max_workers=parallel) as pool:
        outcomes = list(pool.map(launch, jobs))
    seconds = time.time() - start

    # Summarize each case
    summary = [f"netlist {netlist}", f"{'run':<18} {'result':<6} {'fail bits':<10} {'expected':<9} "
               f"{'run cycles':>10} {'done capture':>12} {'seconds':>7}"]
    failures = 0
    for case, run_name, expected, result in outcomes:
        failures += 0 if result["ok"] else 1
        summary.append(f"{run_name:<18} {'pass' if result['ok'] else 'FAIL':<6} {result.get('fails', '-'):<10} "
                       f"{expected:06x}    {result.get('run_cycles', '-'):>10} {result.get('done_capture', '-'):>12} "
                       f"{result['seconds']:7.0f}")
    sweep = [result for case, run_name, expected, result in outcomes if case.last_read and result["ok"]]
    if sweep:
        latest_busy = max(int(result["busy_capture"]) for result in sweep)
        earliest_done = min(int(result["done_capture"]) for result in sweep)
        summary.append(f"store_last: {len(sweep)} polling phases, last capture without done at cycle {latest_busy}, "
                       f"first with done at {earliest_done}, {earliest_done - latest_busy} cycles apart")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary), flush=True)

    if failures:
        fail(f"{failures} of {len(outcomes)} simulations failed after {seconds:.0f} s")
    print(f"mbist-gate: PASS, {len(outcomes)} simulations in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
