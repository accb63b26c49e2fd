#!/usr/bin/env python3
"""Cell models for every threshold voltage of the netlist."""

import argparse
import pathlib
import re
import sys

THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the RVT models
    sources = sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"scan_cells: no RVT cell models in {args.models}")
    primitives = {}
    modules = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))
    print(f"scan_cells: {len(modules)} cells and {len(primitives)} primitives from {len(sources)} files")

    # Write one copy of each cell per threshold voltage
    # The kit models only the RVT cells. The LVT and SLVT cells have the same function, so each
    # copy differs from its RVT model in the name alone. The primitives are written once.
    lines = ["`celldefine"]
    lines.extend(primitives.values())
    for threshold in THRESHOLDS:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + threshold
            lines.append(text.replace(name, renamed, 1))
    lines.append("`endcelldefine")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n\n".join(lines) + "\n")
    print(f"scan_cells: wrote {out}")


if __name__ == "__main__":
    main()
