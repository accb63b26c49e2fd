#!/usr/bin/env python3
"""Per-rail power and static drop of a sign-off run"""

import argparse
import csv
import json
import math
import os
import sys
import tomllib

RAILS = ("VDD", "VSS")
SRAM_CELL = "fakeram_256x128"
SRAM_COUNT = 24
# The specification counts each SRAM at 3.5 mW at one access per cycle.
SRAM_MW_PER_ACCESS_RATE = 3.5
PEAK_SCALE = 1.25
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not finite")
    return value


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"missing or empty file {path}")
    return path


def read_rows(path, header, delimiter):
    with open(need_file(path), newline="") as stream:
        rows = list(csv.reader(stream, delimiter=delimiter))
    if [field.strip() for field in rows[0]] != header:
        raise ReportError(f"{path}: header {rows[0]} is not {header}")
    for index, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise ReportError(f"{path} line {index}: {len(row)} fields, expected {len(header)}")
    return rows[1:]


def read_instances(path):
    power = {}
    cells = {}
    for index, row in enumerate(read_rows(path, INSTANCE_HEADER, "\t"), 2):
        where = f"{path} line {index}"
        parts = [number(value, where) for value in row[2:]]
        power[row[0]] = parts[3]
        cells[row[0]] = row[1]
    print(f"power_report: {len(power)} instances in {path}")
    return power, cells


def read_drop(path, rail, supply, powered):
    """The rail's worst drop over the powered instances, and how many of them it reaches"""
    worst = None
    reached = set()
    for index, row in enumerate(read_rows(path, VOLTAGE_HEADER, ","), 2):
        where = f"{path} line {index}"
        x_um = number(row[3], where)
        y_um = number(row[4], where)
        volts = number(row[5], where)
        instance = row[0].replace("\\", "")
        if instance not in powered:
            continue
        reached.add(instance)
        drop = supply - volts if rail == "VDD" else volts
        if worst is None or abs(drop) > abs(worst["drop_v"]):
            worst = {"drop_v": drop, "instance": instance, "layer": row[2], "x_um": x_um, "y_um": y_um}
    if worst is None:
        raise ReportError(f"{path} has no voltage at any instance that draws power")
    print(f"power_report: {rail} reaches {len(reached)} powered instances, worst drop "
          f"{worst['drop_v'] * 1e3:.2f} mV at {worst['instance']}")
    return worst, reached


def read_current(path):
    """The largest current in one segment of the grid, with its layer"""
    largest = (0.0, "")
    for index, row in enumerate(read_rows(path, CURRENT_HEADER, ","), 2):
        where = f"{path} line {index}"
        for value in (row[1], row[2], row[4], row[5]):
            number(value, where)
        amperes = abs(number(row[6], where))
        if amperes > largest[0]:
            layer = row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}"
            largest = (amperes, layer)
    return largest


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("power", {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise ReportError(f"report.json has no figure {name}")
    return number(value, f"report.json figure {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--access", required=True, help="SRAM access rates of the workload run")
    parser.add_argument("--limits", default="signoff/psu.limits.toml")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", default="build/psu/reports/power_ir.rpt")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        lines = build_report(args)
    except (ReportError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_report: FAIL, {error}")
        sys.exit(1)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_report: wrote {args.out}")


def build_report(args):
    # Read the run's figures and the drop limit
    with open(need_file(os.path.join(args.run, "report.json"))) as stream:
        report = json.load(stream)
    power_mw = figure(report, "power_mw")
    macro_mw = figure(report, "macro_power_mw")
    with open(need_file(args.limits), "rb") as stream:
        limit_pct = number(tomllib.load(stream)["limits"]["ir_drop_pct"], f"{args.limits} ir_drop_pct")

    # Sum the power that each rail feeds
    power, cells = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    powered = {name for name, watts in power.items() if watts > 0}
    if not powered:
        raise ReportError("no instance draws power")
    rails = []
    for rail in RAILS:
        stem = os.path.join(args.run, "ir", rail)
        worst, reached = read_drop(stem + ".voltage.csv", rail, args.supply, powered)
        segment_amperes, segment_layer = read_current(stem + ".current.csv")
        rail_mw = sum(power[name] for name in reached) * 1e3
        rails.append((rail, len(reached), rail_mw, worst, segment_amperes, segment_layer))

    # Count the SRAMs as the specification does
    with open(need_file(args.access)) as stream:
        access = json.load(stream)
    rates = {name: number(entry["rate"], f"{args.access} {name}") for name, entry in access["macros"].items()}
    srams = sorted(name for name, cell in cells.items() if cell == SRAM_CELL)
    if len(srams) != SRAM_COUNT:
        raise ReportError(f"{len(srams)} instances of {SRAM_CELL} in the run, expected {SRAM_COUNT}")
    if set(srams) != set(rates):
        raise ReportError(f"the access file and the run name the SRAMs differently, for example "
                          f"{sorted(set(srams) ^ set(rates))[0]}")

    lines = [
        f"Power and static drop of {args.run}",
        f"Workload power {power_mw:.2f} mW by sign-off (macros {macro_mw:.3f} mW), and its instances sum to "
        f"{sum(power.values()) * 1e3:.2f} mW",
        f"Supply {args.supply:.2f} V, drop limit {limit_pct:g}% at this power ({limit_pct * PEAK_SCALE:g}% at "
        f"{PEAK_SCALE:g} times it)",
        "",
        "Rail  Cells    Power mW  Current mA  Drop mV  Drop %  At 1.25x %  Limit %  Within  X um      Y um      "
        "Layer  Instance                      Peak segment",
    ]
    for rail, count, rail_mw, worst, segment_amperes, segment_layer in rails:
        share = 100.0 * abs(worst["drop_v"]) / args.supply
        lines.append(f"{rail:<5} {count:<8d} {rail_mw:8.2f}  {rail_mw / args.supply:10.2f}  {worst['drop_v'] * 1e3:7.2f}  "
                     f"{share:6.2f}  {share * PEAK_SCALE:10.2f}  {limit_pct:7.2f}  {'yes' if share <= limit_pct else 'no':<6}  "
                     f"{worst['x_um']:<8.3f}  {worst['y_um']:<8.3f}  {worst['layer']:<5}  {worst['instance']:<28}  "
                     f"{segment_amperes * 1e3:.3f} mA on {segment_layer}")

    lines += ["", f"SRAMs by the specification's count ({SRAM_MW_PER_ACCESS_RATE:g} mW at one access per cycle) on "
                  f"{access['run']}, {access['cycles']} cycles",
              "Macro                                          Rate    Count mW  Sign-off mW"]
    count_total = 0.0
    signoff_total = 0.0
    for name in srams:
        count_mw = SRAM_MW_PER_ACCESS_RATE * rates[name]
        count_total += count_mw
        signoff_total += power[name] * 1e3
        lines.append(f"{name:<45}  {rates[name]:6.4f}  {count_mw:8.3f}  {power[name] * 1e3:11.3f}")
    lines.append(f"{'total':<45}  {'':6}  {count_total:8.3f}  {signoff_total:11.3f}")
    lines.append(f"Sign-off's macro figure is {macro_mw:.3f} mW against {count_total:.3f} mW by the count.")
    return lines


if __name__ == "__main__":
    main()
