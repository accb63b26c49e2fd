#!/usr/bin/env python3
"""Workload power of a sign-off run by class of cell, and leakage by threshold flavour"""

import argparse
import csv
import json
import os
import re
import sys

from power_report import INSTANCE_HEADER, ReportError, figure, need_file, number, read_rows

HOLD_HEADER = ["buffer", "cell", "class", "chain"]
# The classes that flow/hold_report.tcl gives a chain, in its order
HOLD_CLASSES = ("macro", "scan", "bus", "port", "other")
SRAM_CELL = "fakeram_256x128"
# Sums that must meet sign-off's figures, in mW
TOLERANCE_MW = 0.01
FLAVOURS = (("SL", "SLVT (_SL)"), ("L", "LVT (_L)"), ("R", "RVT (_R)"))
STANDARD_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
# Flops and latches of the kit
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PARTS = ("internal", "switching", "leakage", "total")

# Rows of the breakdown, in the order printed: group, row key, label
GROUPS = [
    ("Clock tree buffers and gates", [
        ("clock_tree", "tree buffers of clk and tck (clkbuf_*)"),
        ("clock_twin", "macro twins (clkbuf_*_macro)"),
        ("clock_repeater", "SRAM clock repeaters (sram_clock_repeater*)"),
        ("clock_port", "port clock buffers (port_clock_buffer*)"),
        ("clock_gate", "register clock gates (clockgate$_*)"),
        ("clock_macro_gate", "SRAM wrapper macro gates (*.macro_gate.gate)"),
    ]),
    ("Registers (flops)", [("registers", None)]),
    ("Hold buffers, by endpoint class", [(f"hold_{name}", name) for name in HOLD_CLASSES]),
    ("Setup and slew repair", [
        ("repair_rebuffer", "setup repair buffers and inverters (rebuffer*)"),
        ("repair_slew", "slew and load repair buffers (load_slew*)"),
        ("repair_remap", "gates rebuilt by setup repair (remap*)"),
    ]),
    ("Port buffers (buffer_ports)", [
        ("port_input", "input buffers (input*)"),
        ("port_output", "output buffers (output*)"),
    ]),
    ("Other logic", [("logic", None)]),
    ("SRAMs (fakeram_256x128)", [("sram", None)]),
    ("Taps and fillers", [("physical", None)]),
]


def read_instances(path):
    """Each instance's cell and power in W, with the instance names as the netlist spells them"""
    instances = {}
    for index, row in enumerate(read_rows(path, INSTANCE_HEADER, "\t"), 2):
        where = f"{path} line {index}"
        name = row[0].replace("\\", "")
        if not name or not row[1]:
            raise ReportError(f"{where}: empty instance or cell name")
        if name in instances:
            raise ReportError(f"{where}: instance {name} appears twice")
        parts = [number(value, where) for value in row[2:]]
        if parts[2] < 0:
            raise ReportError(f"{where}: negative leakage")
        if abs(sum(parts[:3]) - parts[3]) > 1e-12 + 1e-6 * abs(parts[3]):
            raise ReportError(f"{where}: total {parts[3]} W is not the sum of its parts")
        instances[name] = (row[1], parts)
    if not instances:
        raise ReportError(f"{path} holds no instance")
    return instances


def read_hold_table(path, instances):
    """The endpoint class of every hold buffer, checked against the run's instances"""
    classes = {}
    for index, row in enumerate(read_rows(path, HOLD_HEADER, "\t"), 2):
        where = f"{path} line {index}"
        name, cell, hold_class = row[0], row[1], row[2]
        if hold_class not in HOLD_CLASSES:
            raise ReportError(f"{where}: class '{hold_class}' is none of {', '.join(HOLD_CLASSES)}")
        if name in classes:
            raise ReportError(f"{where}: hold buffer {name} appears twice")
        if name not in instances:
            raise ReportError(f"{where}: hold buffer {name} is not in the run's instances, so the table "
                              f"comes from another layout")
        if instances[name][0] != cell:
            raise ReportError(f"{where}: hold buffer {name} is a {cell} in the table but a {instances[name][0]} "
                              f"in the run, so the table comes from another layout")
        classes[name] = hold_class
    if not classes:
        raise ReportError(f"{path} holds no hold buffer")
    missing = sorted(name for name in instances if re.fullmatch(r"hold[0-9]+", name) and name not in classes)
    if missing:
        raise ReportError(f"{len(missing)} hold buffers of the run are not in {path}, for example {missing[0]}, "
                          f"so the table comes from another layout")
    return classes


def classify(name, cell, hold_classes):
    """The row of the breakdown that an instance counts in"""
    if cell == SRAM_CELL:
        return "sram"
    match = STANDARD_CELL.match(cell)
    if not match:
        raise ReportError(f"instance {name} is of cell {cell}, neither a kit cell nor {SRAM_CELL}")
    base = match.group("base")
    if base.startswith(("TAPCELL", "FILLER")):
        return "physical"
    if base.startswith("ICG"):
        return "clock_macro_gate" if name.endswith(".macro_gate.gate") else "clock_gate"
    if name.startswith("clkbuf_"):
        return "clock_twin" if name.endswith("_macro") else "clock_tree"
    if name.startswith("sram_clock_repeater"):
        return "clock_repeater"
    if name.startswith("port_clock_buffer"):
        return "clock_port"
    if REGISTER_CELL.match(base):
        return "registers"
    if name in hold_classes:
        return f"hold_{hold_classes[name]}"
    if re.fullmatch(r"rebuffer[0-9]+", name):
        return "repair_rebuffer"
    if re.fullmatch(r"load_slew[0-9]+", name):
        return "repair_slew"
    if re.fullmatch(r"remap[0-9]+", name):
        return "repair_remap"
    if re.fullmatch(r"input[0-9]+", name) and base.startswith("BUF"):
        return "port_input"
    if re.fullmatch(r"output[0-9]+", name) and base.startswith("BUF"):
        return "port_output"
    return "logic"


def optional_figure(report, name):
    try:
        return figure(report, name)
    except ReportError:
        return None


def flavour_of(cell):
    match = STANDARD_CELL.match(cell)
    return match.group("flavour") if match else None


def add(total, parts):
    total["cells"] += 1
    for key, value in zip(PARTS, parts):
        total[key] += value * 1e3


def blank():
    return dict(cells=0, **{key: 0.0 for key in PARTS})


def row_line(label, sums, whole, indent=0):
    share = 100.0 * sums["total"] / whole if whole else 0.0
    return (f"{' ' * indent + label:<52} {sums['cells']:>7d} {sums['internal']:>9.3f} {sums['switching']:>9.3f} "
            f"{sums['leakage']:>8.3f} {sums['total']:>8.3f} {share:>6.1f}%")


def build_report(args):
    with open(need_file(os.path.join(args.run, "report.json"))) as stream:
        report = json.load(stream)
    signoff = {key: figure(report, name) for key, name in (
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"))}
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    instances = read_instances(instances_path)
    if not os.path.isfile(args.hold) or os.path.getsize(args.hold) == 0:
        raise ReportError(f"missing or empty hold buffer table {args.hold}; make hold-report writes it from the "
                          f"same layout")
    hold_classes = read_hold_table(args.hold, instances)
    print(f"power_classes: {len(instances)} instances in {instances_path}, {len(hold_classes)} hold buffers "
          f"in {args.hold}")

    # Put each instance in one row, and its leakage in one flavour
    sums = {key: blank() for _, rows in GROUPS for key, _ in rows}
    flavours = {key: blank() for key, _ in FLAVOURS}
    macros = blank()
    other_names = {}
    for name, (cell, parts) in instances.items():
        key = classify(name, cell, hold_classes)
        add(sums[key], parts)
        if key == "logic" and not re.fullmatch(r"_[0-9]+_", name):
            base = STANDARD_CELL.match(cell).group("base")
            other_names[base] = other_names.get(base, 0) + 1
        if key == "sram":
            add(macros, parts)
        elif key != "physical":
            add(flavours[flavour_of(cell)], parts)
        elif any(parts):
            raise ReportError(f"tap or filler {name} draws power")

    total = blank()
    for values in sums.values():
        total["cells"] += values["cells"]
        for key in PARTS:
            total[key] += values[key]
    whole = total["total"]

    lines = [
        f"Workload power of {args.run} by class of cell, in mW",
        f"Power of each instance on the workload activity: {instances_path}",
        f"Classes of the hold buffers: {args.hold}",
        "Each instance counts in the first class that takes it, in the order below; share is of the total.",
        "",
        f"{'Class':<52} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>8} {'Total':>8} {'Share':>7}",
    ]
    for group, rows in GROUPS:
        group_sums = blank()
        for key, _ in rows:
            group_sums["cells"] += sums[key]["cells"]
            for part in PARTS:
                group_sums[part] += sums[key][part]
        lines.append(row_line(group, group_sums, whole))
        for key, label in rows:
            if label is not None:
                lines.append(row_line(label, sums[key], whole, indent=2))
    lines.append(row_line("Total", total, whole))
    lines.append(f"{'Sign-off':<52} {'':>7} {signoff['internal']:>9.3f} {signoff['switching']:>9.3f} "
                 f"{signoff['leakage']:>8.3f} {signoff['total']:>8.3f}")
    lines += [
        "",
        "The registers' internal power is mostly that of their clock pins, which toggle in every cycle that",
        "their clock runs; the table gives each instance's internal power whole, with no split by pin, so",
        "it cannot say how much.",
    ]
    if other_names:
        shown = ", ".join(f"{count} {base}" for base, count in sorted(other_names.items(), key=lambda item: -item[1]))
        lines.append(f"Other logic holds synthesis's _N_ cells and {sum(other_names.values())} named otherwise: {shown}.")
    groups = [(label, optional_figure(report, name)) for label, name in (
        ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"))]
    if all(value is not None for _, value in groups):
        lines.append("Sign-off's own groups, for comparison: " +
                     ", ".join(f"{label} {value:.3f}" for label, value in groups) + " mW.")

    # Leakage by threshold flavour
    standard = sum(flavours[key]["leakage"] for key, _ in FLAVOURS)
    standard_cells = sum(flavours[key]["cells"] for key, _ in FLAVOURS)
    lines += ["", f"{'Leakage by threshold flavour':<40} {'Cells':>7} {'Leakage':>9} {'Share':>7}"]
    for key, label in FLAVOURS:
        share = 100.0 * flavours[key]["leakage"] / standard if standard else 0.0
        lines.append(f"{label:<40} {flavours[key]['cells']:>7d} {flavours[key]['leakage']:>9.3f} {share:>6.1f}%")
    lines.append(f"{'Standard cells, taps and fillers aside':<40} {standard_cells:>7d} {standard:>9.3f} "
                 f"{'100.0%':>7}")
    lines.append(f"{'SRAM macros':<40} {macros['cells']:>7d} {macros['leakage']:>9.3f}")
    lines.append(f"{'Total':<40} {standard_cells + macros['cells']:>7d} {standard + macros['leakage']:>9.3f}")
    lines.append("Share is of the standard cells' leakage.")

    # The classes must add up to sign-off's figures
    for part in ("total", "internal", "switching", "leakage"):
        if abs(total[part] - signoff[part]) > TOLERANCE_MW:
            raise ReportError(f"the classes add up to {total[part]:.4f} mW of {part} power, sign-off's figure is "
                              f"{signoff[part]:.4f} mW (tolerance {TOLERANCE_MW} mW)")
    if abs(standard + macros["leakage"] - signoff["leakage"]) > TOLERANCE_MW:
        raise ReportError(f"the flavours add up to {standard + macros['leakage']:.4f} mW of leakage, sign-off's "
                          f"figure is {signoff['leakage']:.4f} mW")
    lines.append("")
    lines.append(f"The classes add up to sign-off's total within {TOLERANCE_MW} mW "
                 f"({total['total']:.4f} against {signoff['total']:.4f} mW).")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--hold", required=True, help="hold buffer table of the same layout (make hold-report)")
    parser.add_argument("--out", default="build/psu/reports/power_classes.rpt")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        lines = build_report(args)
    except (ReportError, OSError, KeyError, json.JSONDecodeError, csv.Error, UnicodeDecodeError) as error:
        print(f"power_classes: FAIL, {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_classes: wrote {args.out}")


if __name__ == "__main__":
    main()
