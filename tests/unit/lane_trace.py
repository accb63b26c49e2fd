#!/usr/bin/env python3
"""Turn the equivalence checker's waves of a lane difference into lane unit-test inputs.

The equivalence checker writes the waves of a difference with one time step a
half clock cycle, the inputs changing as clk rises, and steps where clk stands still. A register takes
the inputs of the step before each rising edge of clk. This script writes, for each rising edge, the
control inputs of psu_lane that the edge takes, one line each in hex:

    bit 16 rst, 15 grp_start, 14 grp_idle, 13:8 grp_index, 7:6 grp_tag, 5:4 grp_frac,
    3 ch_word_load, 2 anc_load_lo, 1 anc_load_hi, 0 res_take

The data buses (ch_word, anc_data) are left out: they decide res_shift, res_r and res_q alone, not
when a result comes or which group it names, and the bench drives them with zeros.

usage: tests/unit/lane_trace.py TRACE.vcd OUT.hex
"""

import re
import sys

CONTROLS = [("rst", 1), ("grp_start", 1), ("grp_idle", 1), ("grp_index", 6), ("grp_tag", 2),
            ("grp_frac", 2), ("ch_word_load", 1), ("anc_load_lo", 1), ("anc_load_hi", 1), ("res_take", 1)]


def read_golden(path):
    """Values of the golden design's clk and control inputs at every time step."""
    wanted = {name for name, _ in CONTROLS} | {"clk"}
    codes = {}
    scopes = []
    changes = {}
    steps = 0
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                parts = line.split()
                name = parts[4] + (parts[5] if parts[5].startswith("[") else "")
                if scopes and scopes[-1] == "golden" and re.sub(r"\[.*", "", name) in wanted:
                    codes.setdefault(parts[3], []).append(name)
            elif line.startswith("#"):
                time = int(line[1:])
                steps = max(steps, time + 1)
            elif line.strip() and not line.startswith("$"):
                text = line.strip()
                if text[0] in "bB":
                    value, code = text[1:].split()
                else:
                    value, code = text[0], text[1:]
                for name in codes.get(code, []):
                    changes.setdefault(time, {})[name] = value
    current = {}
    frames = []
    for step in range(steps):
        current.update(changes.get(step, {}))
        frames.append(dict(current))
    return frames


def field(frame, name, width):
    if width == 1:
        return 1 if frame.get(name) == "1" else 0
    return sum((1 if frame.get(f"{name}[{bit}]") == "1" else 0) << bit for bit in range(width))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    frames = read_golden(sys.argv[1])
    lines = []
    for step in range(1, len(frames)):
        if frames[step].get("clk") == "1" and frames[step - 1].get("clk") == "0":
            word = 0
            for name, width in CONTROLS:
                word = (word << width) | field(frames[step - 1], name, width)
            lines.append(f"{word:05x}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"lane_trace: {len(lines)} rising edges of clk in {len(frames)} steps, written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
