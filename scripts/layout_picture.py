#!/usr/bin/env python3
"""Picture of the placed layout"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Cells that only fill rows or tie the wells
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Colours by layer, as fill and frame
STYLE = {
    "cells": (0x7fa7c9, 0x7fa7c9),
    "macros": (0xe8d9a8, 0x8a6d1e),
    "pins": (0xc0282d, 0xc0282d),
    "changed": (0xe07b00, 0xe07b00),
    "outline": (None, 0x000000),
}


def read_sizes(lef_paths):
    """Width, height and class of every LEF macro, in um"""
    sizes = {}
    classes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    classes.setdefault(name, words[1].rstrip(";"))
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return {name: (*size, classes.get(name)) for name, size in sizes.items()}


def read_def(path):
    """Die, placed instances and signal pins of a DEF, up to the end of its PINS section"""
    units = None
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
                elif line.lstrip().startswith("-"):
                    raise ValueError(f"unplaced or unread component: {line.strip()}")
                continue
            start = PIN_START.match(line)
            if start:
                pin = {"name": start.group(1), "special": "SPECIAL" in line, "shapes": [], "place": None}
                pins.append(pin)
                line = start.group(3)
            if pin is None:
                continue
            for match in PIN_LAYER.finditer(line):
                pin["shapes"].append(tuple(int(value) for value in match.groups()[1:]))
            match = PIN_PLACED.search(line)
            if match:
                pin["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA")
    return units, die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    # Length of a pin mark into the outline, and its least width, in um
    parser.add_argument("--pin-length", type=float, default=4.0)
    parser.add_argument("--pin-width", type=float, default=0.5)
    # With a start DEF, the cells that it lacks are drawn in their own colour: the cells of a change
    parser.add_argument("--start", help="DEF of the start layout of a change")
    args = parser.parse_args()

    # Read the views
    sizes = read_sizes(args.lef)
    print(f"picture: {len(sizes)} LEF macros read", flush=True)
    units, die, components, pins = read_def(args.def_path)
    print(f"picture: {len(components)} instances and {len(pins)} pins in {args.def_path}", flush=True)
    start_names = None
    if args.start:
        start_names = {component[0] for component in read_def(args.start)[2]}
        print(f"picture: {len(start_names)} instances in the start layout {args.start}", flush=True)

    # Draw the outline, the cells, the macros and the pins
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    numbers = {name: number for number, name in enumerate(STYLE, 1)}
    layers = {name: layout.layer(number, 0, name) for name, number in numbers.items()}
    outline = db.Box(*die)
    top.shapes(layers["outline"]).insert(outline)
    counts = dict.fromkeys(STYLE, 0)
    missing = set()
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        width = round(width * units)
        height = round(height * units)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = "macros" if kind == "BLOCK" else "cells"
        if start_names is not None and layer == "cells" and name not in start_names:
            layer = "changed"
        top.shapes(layers[layer]).insert(db.Box(x, y, x + width, y + height))
        counts[layer] += 1
    if missing:
        print(f"picture: no LEF size for {sorted(missing)}", file=sys.stderr)
        return 1
    length = round(args.pin_length * units)
    least = round(args.pin_width * units)
    for pin in pins:
        if pin["special"] or pin["place"] is None or not pin["shapes"]:
            continue
        x, y, _ = pin["place"]
        x0 = x + min(shape[0] for shape in pin["shapes"])
        y0 = y + min(shape[1] for shape in pin["shapes"])
        x1 = x + max(shape[2] for shape in pin["shapes"])
        y1 = y + max(shape[3] for shape in pin["shapes"])
        centre_x = (x0 + x1) // 2
        centre_y = (y0 + y1) // 2
        # Draw each pin as a mark from its edge into the outline, wide enough to be seen
        if min(x0 - die[0], die[2] - x1) < min(y0 - die[1], die[3] - y1):
            edge_x = die[0] if x0 - die[0] < die[2] - x1 else die[2] - length
            mark = db.Box(edge_x, centre_y - least // 2, edge_x + length, centre_y + least // 2)
        else:
            edge_y = die[1] if y0 - die[1] < die[3] - y1 else die[3] - length
            mark = db.Box(centre_x - least // 2, edge_y, centre_x + least // 2, edge_y + length)
        top.shapes(layers["pins"]).insert(mark)
        counts["pins"] += 1
    print("picture: drawn " + ", ".join(f"{count} {name}" for name, count in counts.items() if name != "outline"),
          flush=True)
    if counts["macros"] == 0 or counts["cells"] == 0 or counts["pins"] == 0:
        print("picture: no macros, cells or pins drawn", file=sys.stderr)
        return 1
    if start_names is not None and counts["changed"] == 0:
        print("picture: no cell of the change drawn", file=sys.stderr)
        return 1

    # Render the layers in their colours
    # The layout goes through a temporary file, since the view shows what it has loaded itself.
    with tempfile.TemporaryDirectory() as scratch:
        gds = os.path.join(scratch, "picture.gds")
        layout.write(gds)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.load_layout(gds, True)
        view.clear_layers()
        for name, (fill, frame) in STYLE.items():
            properties = lay.LayerPropertiesNode()
            properties.source = f"{numbers[name]}/0"
            properties.frame_color = frame
            properties.width = {"macros": 1, "outline": 2}.get(name, 0)
            if fill is None:
                properties.dither_pattern = 1
            else:
                properties.fill_color = fill
                properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        margin = 2.0
        box = db.DBox(die[0] / units - margin, die[1] / units - margin, die[2] / units + margin,
                      die[3] / units + margin)
        height = round(args.width * box.height() / box.width())
        view.save_image_with_options(args.out, args.width, height, 0, 1, 0, box, False)
    print(f"picture: wrote {args.out}, {args.width} x {height} px, {os.path.getsize(args.out)} bytes", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
