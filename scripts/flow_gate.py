#!/usr/bin/env python3
"""Flow gate of continuous integration on the final layout"""

import argparse
import re
import sys
from pathlib import Path

SDC_WARNING = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")
FIGURE = re.compile(r"^FIGURE (\w+)_(max|min)_(slow|fast)_ps (-?[\d.]+)$")


def read_pending(path):
    keys = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, help="MODE=PATH of a gate run")
    parser.add_argument("--drc", required=True, type=Path, help="router marker report of the last routing")
    parser.add_argument("--pending", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    pending = read_pending(args.pending)
    worst = None

    # Read each mode's gate run
    for entry in args.log:
        mode, _, path = entry.partition("=")
        path = Path(path)
        print(f"flow_gate: reading {mode} from {path}", flush=True)
        if not path.is_file():
            failures.append(f"{mode}: no log {path}")
            continue
        text = path.read_text(errors="replace")
        warnings = [line for line in text.splitlines() if SDC_WARNING.search(line)]
        if warnings:
            failures.append(f"{mode}: {len(warnings)} constraints match nothing, first: {warnings[0].strip()}")
        if f"gate: {mode}: PASS" not in text:
            reason = re.search(rf"gate: {mode}: FAIL: (.*)", text)
            failures.append(f"{mode}: {reason.group(1) if reason else 'the gate run did not finish'}")
        figures = [FIGURE.match(line.strip()) for line in text.splitlines()]
        figures = [match for match in figures if match and match.group(1) == mode]
        if len(figures) != 4:
            failures.append(f"{mode}: {len(figures)} of 4 slack figures")
        for match in figures:
            slack = float(match.group(4))
            print(f"  {mode} {match.group(2)} {match.group(3)}: {slack:.1f} ps", flush=True)
            if worst is None or slack < worst[0]:
                worst = (slack, f"{mode} {match.group(2)} {match.group(3)}")

    # Negative slack needs its pending row
    if worst is not None and worst[0] < 0:
        if "route_slack" in pending:
            print(f"flow_gate: worst slack {worst[0]:.1f} ps ({worst[1]}) is listed as route_slack", flush=True)
        else:
            failures.append(f"negative slack {worst[0]:.1f} ps ({worst[1]}) not listed in {args.pending}")

    # Router markers need their pending row
    if not args.drc.is_file():
        failures.append(f"no router report {args.drc}")
    else:
        markers = sum(1 for line in args.drc.read_text().splitlines() if line.startswith("violation type:"))
        print(f"flow_gate: {markers} router markers in {args.drc}", flush=True)
        if markers and "route_drc" not in pending:
            failures.append(f"{markers} router markers not listed in {args.pending}")

    for failure in failures:
        print(f"  FAIL  {failure}", flush=True)
    if failures:
        print(f"flow_gate: FAIL, {len(failures)} problem(s)", flush=True)
        sys.exit(1)
    print("flow_gate: PASS", flush=True)


if __name__ == "__main__":
    main()
