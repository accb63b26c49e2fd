#!/usr/bin/env python3
"""Floorplan and scan rules of psu, checked on a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict

ORIENT_FACING_EAST = "FN"
ORIENT_FACING_WEST = "N"
SOUTH_PREFIXES = ("res_", "tck", "trst_n", "tms", "tdi", "tdo", "scan_", "test_mode", "clk", "rst_n")


def read_lef_sizes(paths):
    """Cell name to (width, height, class) in um."""
    sizes = {}
    for path in paths:
        name = None
        kind = ""
        size = (0.0, 0.0)
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, size = words[1], "", (0.0, 0.0)
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                    sizes[name] = (*size, kind)
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    sizes[name] = (*size, kind)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def statements(path):
    """Yield (section, statement words) of a DEF, one statement per ';'."""
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"):
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                buffer = []
                continue
            buffer.extend(words)
            if text.endswith(";"):
                yield section, buffer
                buffer = []


def read_def(path):
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "routed_layers": defaultdict(int)}
    for section, words in statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1], words[2]
            place = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / design["units"], int(words[at + 3]) / design["units"], words[at + 5])
            design["components"][name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / design["units"], int(words[at + 3]) / design["units"])
            design["pins"][name] = (layer, place)
        elif section == "NETS" and words[0] == "-":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW") and at + 1 < len(words):
                    design["routed_layers"][words[at + 1]] += 1
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, good, message):
        print(("  ok    " if good else "  FAIL  ") + message, flush=True)
        if not good:
            self.failures.append(message)


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--halo-x", type=float, required=True)
    parser.add_argument("--halo-y", type=float, required=True)
    parser.add_argument("--tap-gap", type=float, default=14.0)
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--slvt-max", type=float, default=0.25, help="largest share of SLVT cells")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}", flush=True)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    checker = Checker()
    if "die" not in design:
        sys.exit("check_floorplan: FAIL no DIEAREA in the DEF")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    tolerance = 0.05

    # Classify the instances
    macros, cells, unknown, unplaced = {}, {}, [], []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            unknown.append(master)
            continue
        if place is None:
            unplaced.append(name)
            continue
        if sizes[master][2].startswith("BLOCK"):
            macros[name] = (master, place)
        elif master.startswith("FILLER"):
            continue
        else:
            cells[name] = (master, place)
    checker.check(not unknown, f"every master has a LEF view ({len(set(unknown))} missing)")
    checker.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # Outline
    print("outline", flush=True)
    checker.check(abs(width - 2 * height) < 0.6, f"outline {width:.2f} x {height:.2f} um is 2:1 with long edges north and south")
    checker.check(len(macros) == 24, f"24 SRAM macros placed ({len(macros)})")

    # Macro rows and facing pairs
    print("macros", flush=True)
    boxes = {}
    for name, (master, (x, y, orient)) in macros.items():
        w, h, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h, orient)
    north = sorted((box for box in boxes.values() if abs(box[3] - y1) < tolerance), key=lambda box: box[0])
    south = sorted((box for box in boxes.values() if abs(box[1] - y0) < tolerance), key=lambda box: box[0])
    checker.check(len(north) == 12 and len(south) == 12,
                  f"macro rows flush with the north and south edges ({len(north)} north, {len(south)} south)")
    for row_name, row in (("north", north), ("south", south)):
        orients = [box[4] for box in row]
        facing = orients == [ORIENT_FACING_EAST, ORIENT_FACING_WEST] * (len(row) // 2)
        checker.check(facing, f"{row_name} row alternates mirrored and upright macros: {' '.join(orients)}")
        channels = [row[2 * i + 1][0] - row[2 * i][2] for i in range(len(row) // 2)]
        checker.check(all(abs(gap - args.channel) < 0.2 for gap in channels),
                      f"{row_name} row pairs face across {args.channel} um channels: {' '.join(f'{gap:.2f}' for gap in channels)}")
    gap = height - 2 * max((box[3] - box[1] for box in boxes.values()), default=0)
    centre = (0.0, 0.0)
    if len(north) == 12:
        edges = sorted(value for box in north for value in (box[0], box[2]))
        spans = [(edges[i + 1] - edges[i], edges[i], edges[i + 1]) for i in range(len(edges) - 1)]
        _, centre_x0, centre_x1 = max(spans)
        centre = (centre_x0, centre_x1)
        print(f"  note  logic centre {centre_x1 - centre_x0:.1f} um wide, mid-height gap {gap:.2f} um", flush=True)
    for name, box in boxes.items():
        row_ok = True
        page = re.search(r"g_page\\?\[(\d)\\?\]", name)
        depth = re.search(r"g_depth\\?\[(\d)\\?\]", name)
        in_north = abs(box[3] - y1) < tolerance
        if "u_ctb" in name and page:
            row_ok = in_north == (page.group(1) == "0") and box[2] <= centre[0] + tolerance
        elif "u_bstore" in name and depth:
            row_ok = in_north == (depth.group(1) == "0") and box[0] >= centre[1] - tolerance
        else:
            row_ok = False
        if not row_ok:
            checker.check(False, f"{name} is in its field and row")
    checker.check(all(not failure.endswith("is in its field and row") for failure in checker.failures),
                  "corner-turn pages 0 and 1 north and south in the west field, basis store depths north and south in the east field")

    # Keep-outs
    print("keep-outs", flush=True)
    halo_y = gap if gap < args.tap_gap else args.halo_y
    keepouts = [(box[0] - args.halo_x, box[1] - halo_y, box[2] + args.halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    cell_area = 0.0
    for name, (master, (x, y, orient)) in cells.items():
        w, h, _ = sizes[master]
        cell_area += w * h
        for left, bottom, right, top in keepouts:
            if x < right - 1e-3 and x + w > left + 1e-3 and y < top - 1e-3 and y + h > bottom + 1e-3:
                intruders.append(name)
                break
    checker.check(not intruders, f"no cell inside a macro or its halo ({len(intruders)} inside{': ' + ' '.join(intruders[:3]) if intruders else ''})")

    # Utilization of the area free of macros and halos
    core_left = min((box[0] for box in boxes.values()), default=x0) - args.halo_x
    core_right = max((box[2] for box in boxes.values()), default=x1) + args.halo_x
    # Abutting macros share their halos, so the keep-outs are merged on a grid of their own edges
    clipped = [(max(left, core_left), max(bottom, y0), min(right, core_right), min(top, y1))
               for left, bottom, right, top in keepouts]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    blocked = 0.0
    for x_low, x_high in zip(xs, xs[1:]):
        for y_low, y_high in zip(ys, ys[1:]):
            if any(box[0] <= x_low and x_high <= box[2] and box[1] <= y_low and y_high <= box[3] for box in clipped):
                blocked += (x_high - x_low) * (y_high - y_low)
    free = (core_right - core_left) * height - blocked
    utilization = cell_area / free if free > 0 else 1.0
    print(f"  note  utilization {100 * utilization:.1f}% of {free:.0f} um2 free of macros and halos "
          f"({cell_area:.0f} um2 of cells and taps; target {100 * args.utilization:.0f}%)", flush=True)
    checker.check(utilization <= args.utilization + 0.05,
                  f"placed utilization {100 * utilization:.1f}% leaves room for the tree and repair (at most {100 * args.utilization + 5:.0f}%)")

    # Threshold-voltage mix
    # Tap cells count as cells here, and fillers do not.
    slvt = sum(1 for master, _ in cells.values() if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    checker.check(cells and share <= args.slvt_max,
                  f"SLVT share {100 * share:.1f}% of {len(cells)} cells is at most {100 * args.slvt_max:.0f}%")

    # Pin sides
    print("pins", flush=True)
    wrong = []
    for name, (layer, place) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = place
        if name.startswith("ch_"):
            good = abs(y - y1) < 0.1 and centre[0] <= x <= centre[1]
        elif name.startswith("ant_in_"):
            good = abs(x - x0) < 0.1 and layer in ("M4", "M6")
        elif name.startswith("ant_out_"):
            good = abs(x - x1) < 0.1 and layer in ("M4", "M6")
        elif name.startswith(SOUTH_PREFIXES):
            good = abs(y - y0) < 0.1 and centre[0] <= x <= centre[1]
        else:
            good = False
        if not good:
            wrong.append(f"{name} ({layer} at {x:.2f}, {y:.2f})")
    checker.check(not wrong, f"pins on their edges: channel north, bus west and east, the rest south over the centre ({len(wrong)} wrong{': ' + ', '.join(wrong[:4]) if wrong else ''})")
    mismatched = []
    for name, (layer, place) in design["pins"].items():
        if name.startswith("ant_in_"):
            partner = design["pins"].get(name.replace("ant_in_", "ant_out_", 1))
            if partner is None or partner[1] is None or place is None or partner[0] != layer or abs(partner[1][1] - place[1]) > 0.1:
                mismatched.append(name)
    checker.check(not mismatched, f"bus pins at matching heights and layers west and east ({len(mismatched)} mismatched)")

    # Routing layers
    print("layers", flush=True)
    top = layer_level(args.top_layer)
    high_pins = [name for name, (layer, _) in design["pins"].items()
                 if name not in ("VDD", "VSS") and (layer_level(layer) or 0) > top]
    high_wires = {layer: count for layer, count in design["routed_layers"].items() if (layer_level(layer) or 0) > top}
    checker.check(not high_pins, f"no signal pin above {args.top_layer} ({len(high_pins)})")
    checker.check(not high_wires, f"no signal wire above {args.top_layer} ({high_wires or 'none'})")

    # Scan chains
    print("scan chains", flush=True)
    loads = defaultdict(list)
    outputs = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            outputs.setdefault((instance, pin), net)
            loads[net].append((instance, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
    flop_qn = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin in ("QN", "Y"):
                flop_qn[instance] = net
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    in_chain = set()
    lengths = []
    end_nets = {pin_net.get(f"scan_out[{chain}]"): chain for chain in range(args.chain_count)}

    def next_on_chain(net):
        """The scan flop, or the scan_out port, that a net reaches through buffers and inverters."""
        frontier, seen = [net], {net}
        for _ in range(12):
            following = []
            for current in frontier:
                if current in end_nets:
                    return None, current
                for instance, pin in loads.get(current, []):
                    master = cells.get(instance, ("", None))[0]
                    if pin == "SI" and instance in scan_flops:
                        return instance, None
                    if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and flop_qn.get(instance) not in seen:
                        seen.add(flop_qn.get(instance))
                        following.append(flop_qn.get(instance))
            frontier = [item for item in following if item]
            if not frontier:
                break
        return None, None

    for chain in range(args.chain_count):
        net = pin_net.get(f"scan_in[{chain}]")
        length = 0
        ended = False
        visited = set()
        while net:
            flop, end = next_on_chain(net)
            if end is not None:
                ended = end_nets[end] == chain
                break
            if flop is None or flop in visited:
                break
            visited.add(flop)
            in_chain.add(flop)
            length += 1
            net = flop_qn.get(flop)
        lengths.append(length if ended else -1)
    broken = [chain for chain, length in enumerate(lengths) if length < 0]
    checker.check(not broken, f"{args.chain_count} chains run from scan_in to scan_out ({len(broken)} broken{': ' + ' '.join(map(str, broken[:8])) if broken else ''})")
    good_lengths = [length for length in lengths if length >= 0]
    if good_lengths:
        checker.check(max(good_lengths) - min(good_lengths) <= 1,
                      f"chains balanced within one flop ({min(good_lengths)} to {max(good_lengths)})")
    checker.check(in_chain == scan_flops, f"every scan flop is on a chain ({len(scan_flops - in_chain)} left out)")
    synchronizers = [name for name in in_chain if re.search(r"sync_stage|u_rst_sync|u_\w*_sync", name)]
    checker.check(not synchronizers, f"no synchronizer flop on a chain ({len(synchronizers)})")

    # Test enables
    # scan_en reaches the scan flops and clock gates through the buffer tree that repair builds.
    print("test enables", flush=True)
    enable_nets = {pin_net.get("scan_en"): False}
    frontier = [pin_net.get("scan_en")]
    while frontier:
        following = []
        for net in frontier:
            for instance, pin in loads.get(net, []):
                master = cells.get(instance, ("", None))[0]
                output = flop_qn.get(instance)
                if pin == "A" and output and output not in enable_nets and re.match(r"(BUF|HB|INV|CKINV)", master):
                    enable_nets[output] = enable_nets[net] != master.startswith(("INV", "CKINV"))
                    following.append(output)
        frontier = following
    true_nets = {net for net, inverted in enable_nets.items() if net and not inverted}
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    gates = [name for name, (master, _) in cells.items() if master.startswith("ICG")]
    astray = [name for name in gates if pin_nets.get((name, "SE")) not in true_nets]
    checker.check(gates and not astray,
                  f"every clock gate takes scan_en on SE ({len(gates)} gates, {len(astray)} astray{': ' + ' '.join(astray[:3]) if astray else ''})")
    astray = [name for name in scan_flops if pin_nets.get((name, "SE")) not in true_nets]
    checker.check(not astray, f"every scan flop takes scan_en on SE ({len(astray)} astray{': ' + ' '.join(astray[:3]) if astray else ''})")

    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} rule(s) broken", flush=True)
        sys.exit(1)
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
