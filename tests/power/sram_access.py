#!/usr/bin/env python3
"""SRAM access rates in the workload run"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MACROS = 24
PERIOD_NS = 0.8138
COUNTER_SUFFIX = ".access_counter"
BENCH_PREFIX = "psu_power_tb.bench.dut."
ACCESS_LINE = re.compile(r"^SRAM_ACCESS (\S+) (\d+) (\d+) (\d+)$")


def fail(message):
    print(f"sram_access: FAIL, {message}")
    sys.exit(1)


def build(build_dir, flow_home):
    cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                     if name.endswith(".sv"))
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "psu_power_tb", "--Mdir", os.path.join(build_dir, "obj"),
               "-o", "psu_power_tb", os.path.join(ROOT, "tests/unit/kit.vlt"), os.path.join(ROOT, "tb/psu_tb.sv"),
               *sources, os.path.join(ROOT, "rtl/model/fakeram_256x128.sv"), cells,
               os.path.join(ROOT, "tests/power/sram_access.sv")]
    log_path = os.path.join(build_dir, "build.log")
    print(f"sram_access: building the counting bench in {build_dir}")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"the bench does not build (see {log_path})")
    print(f"sram_access: built in {time.time() - start:.0f} s")
    return os.path.join(build_dir, "obj", "psu_power_tb")


def parse(log_text, plusargs):
    # The counters print from their final blocks, after the bench's verdict.
    lines = [line for line in log_text.splitlines() if not line.startswith("- ")]
    bench_lines = [line for line in lines if not line.startswith("SRAM_ACCESS")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in log_text:
        fail(f"the run {plusargs} did not end with BENCH PASS")
    macros = {}
    cycles = set()
    for line in lines:
        if not line.startswith("SRAM_ACCESS"):
            continue
        match = ACCESS_LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        path, total, reads, writes = match.group(1), *map(int, match.groups()[1:])
        if not path.startswith(BENCH_PREFIX) or not path.endswith(COUNTER_SUFFIX):
            fail(f"counter outside a wrapper of the design: {path}")
        name = path[len(BENCH_PREFIX):-len(COUNTER_SUFFIX)] + ".macro"
        if name in macros:
            fail(f"two counts for {name}")
        cycles.add(total)
        macros[name] = {"reads": reads, "writes": writes}
    if len(macros) != MACROS:
        fail(f"{len(macros)} macros counted, expected {MACROS}")
    if len(cycles) != 1 or min(cycles) == 0:
        fail(f"the counters saw different or no cycle counts: {sorted(cycles)}")
    total = cycles.pop()
    for counts in macros.values():
        counts["accesses"] = counts["reads"] + counts["writes"]
        counts["rate"] = counts["accesses"] / total
    return total, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power/sram_access.json"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/power/bench"))
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--log", help="parse this log of an earlier run instead of building and running")
    args = parser.parse_args()

    if args.log:
        with open(args.log) as log:
            log_text = log.read()
    else:
        os.makedirs(args.build, exist_ok=True)
        binary = build(args.build, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        run_log = os.path.join(args.build, "run.log")
        print(f"sram_access: running {args.plusargs}")
        start = time.time()
        result = subprocess.run([binary, *args.plusargs.split(), f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
        log_text = result.stdout + result.stderr
        with open(run_log, "w") as log:
            log.write(log_text)
        print(f"sram_access: ran in {time.time() - start:.0f} s, exit {result.returncode} (see {run_log})")
        if result.returncode != 0:
            fail(f"the run {args.plusargs} exited with {result.returncode}")

    # Write the rates
    cycles, macros = parse(log_text, args.plusargs)
    rates = [counts["rate"] for counts in macros.values()]
    record = {
        "run": args.plusargs,
        "period_ns": PERIOD_NS,
        "cycles": cycles,
        "mean_rate": sum(rates) / len(rates),
        "macros": dict(sorted(macros.items())),
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        json.dump(record, output, indent=2)
        output.write("\n")
    print(f"sram_access: {len(macros)} macros over {cycles} cycles, rates {min(rates):.3f} to {max(rates):.3f}, "
          f"mean {record['mean_rate']:.3f}")
    print(f"sram_access: wrote {args.out}")


if __name__ == "__main__":
    main()
