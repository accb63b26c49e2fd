#!/usr/bin/env python3
"""Bump landings against the abstract's supply pins"""

import argparse
import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?"
BUMP_LINE = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})$")


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def statement(stream):
    """Tokens up to the next semicolon"""
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise LefError("file ends inside a statement")


def skip_to_end(stream, name):
    # An OBS section closes with a bare END just before END name, so a word after END that is
    # END again starts the next test.
    word = next(stream, None)
    while word is not None:
        if word == "END":
            word = next(stream, None)
            if word == name:
                return
            continue
        word = next(stream, None)
    raise LefError(f"no END {name}")


def read_port(stream, pin):
    """Rectangles of one PORT, by layer"""
    shapes = []
    layer = None
    for word in stream:
        if word == "END":
            return shapes
        words = statement(stream)
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"pin {pin}: unreadable RECT {' '.join(words)}")
            x0, y0, x1, y1 = (float(value) for value in words)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word in ("CLASS", "WIDTH"):
            continue
        else:
            raise LefError(f"pin {pin}: port statement {word} is not read by this check")
    raise LefError(f"pin {pin}: file ends inside a PORT")


def read_pin(stream, name):
    pin = {"use": "SIGNAL", "shapes": []}
    for word in stream:
        if word == "END":
            if next(stream, None) != name:
                raise LefError(f"pin {name}: unmatched END")
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_port(stream, name))
            continue
        words = statement(stream)
        if word == "USE":
            pin["use"] = words[0]
    raise LefError(f"pin {name}: file ends inside the pin")


def read_macro(path, macro_name):
    """Outline and supply pins of one macro"""
    stream = tokens(path)
    for word in stream:
        if word != "MACRO":
            continue
        name = next(stream, None)
        if name != macro_name:
            skip_to_end(stream, name)
            continue
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
        for word in stream:
            if word == "END":
                if next(stream, None) != macro_name:
                    raise LefError(f"macro {macro_name}: unmatched END")
                return macro
            if word == "PIN":
                pin_name = next(stream)
                pin = read_pin(stream, pin_name)
                if pin["use"] in ("POWER", "GROUND"):
                    macro["pins"][pin_name] = pin
            elif word == "OBS":
                skip_to_end_plain(stream)
            else:
                words = statement(stream)
                if word == "SIZE":
                    macro["size"] = (float(words[0]), float(words[2]))
                elif word == "ORIGIN":
                    macro["origin"] = (float(words[0]), float(words[1]))
        raise LefError(f"macro {macro_name}: file ends inside the macro")
    raise LefError(f"no macro {macro_name}")


def skip_to_end_plain(stream):
    """Skip an OBS section, which closes with a bare END"""
    for word in stream:
        if word == "END":
            return
        statement(stream)
    raise LefError("file ends inside OBS")


def read_bumps(path):
    bumps = []
    bad = []
    with open(path) as bump_file:
        for number, line in enumerate(bump_file, 1):
            text = line.strip()
            if not text:
                continue
            match = BUMP_LINE.match(text)
            if not match:
                bad.append((number, text))
                continue
            bumps.append((match.group(1), float(match.group(2)), float(match.group(3))))
    return bumps, bad


def overlap(box, shape):
    x0, y0, x1, y1 = box
    return min(x1, shape[3]) > max(x0, shape[1]) and min(y1, shape[4]) > max(y0, shape[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="psu")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--landing", type=float, default=16.0)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--section", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def note(text):
        lines.append(text)
        print(f"views-check: bumps: {text}", flush=True)

    def fail(text):
        nonlocal failures
        failures += 1
        note(f"FAIL {text}")

    # Read the abstract's supply pins
    macro = None
    try:
        macro = read_macro(args.lef, args.macro)
    except (OSError, LefError, ValueError, IndexError, StopIteration) as error:
        fail(f"abstract not read: {args.lef} ({error})")
    if macro is not None:
        if macro["size"] is None:
            fail(f"macro {args.macro} has no SIZE")
        for name, pin in sorted(macro["pins"].items()):
            count = sum(1 for shape in pin["shapes"] if shape[0] == args.layer)
            note(f"rail {name}: {pin['use'].lower()}, {count} shapes on {args.layer}")
        if not macro["pins"]:
            fail(f"macro {args.macro} has no supply pin")

    # Read the bump map
    bumps = []
    try:
        bumps, bad = read_bumps(args.bumps)
    except OSError as error:
        fail(f"bump map not read: {args.bumps} ({error.strerror})")
    else:
        note(f"read {len(bumps)} landings from {args.bumps}")
        for number, text in bad:
            fail(f"bump map line {number} unreadable: {text}")
        if not bumps:
            fail("the bump map holds no landing")

    # Check the checkerboard
    # Every landing spans straps of both rails, so a landing on the wrong rail is found here, by its
    # place in the checkerboard, and not by the overlap below.
    if bumps:
        x_first = min(x for _, x, _ in bumps)
        y_first = min(y for _, _, y in bumps)
        classes = {0: {}, 1: {}}
        placed = []
        for rail, x, y in bumps:
            column = round((x - x_first) / args.pitch)
            row = round((y - y_first) / args.pitch)
            if abs(x - x_first - column * args.pitch) > 1e-3 or abs(y - y_first - row * args.pitch) > 1e-3:
                fail(f"landing {rail} ({x:.3f}, {y:.3f}) is off the {args.pitch:g} um grid")
                continue
            parity = (column + row) % 2
            classes[parity][rail] = classes[parity].get(rail, 0) + 1
            placed.append((rail, x, y, parity))
        expected = {parity: max(counts, key=counts.get) for parity, counts in classes.items() if counts}
        if len(set(expected.values())) != len(expected):
            fail(f"both colours of the checkerboard are mostly {expected[0]}")
        wrong = [(rail, x, y) for rail, x, y, parity in placed if rail != expected[parity]]
        for rail, x, y in wrong:
            fail(f"landing {rail} ({x:.3f}, {y:.3f}) breaks the checkerboard of {args.pitch:g} um")
        if not wrong:
            note(f"checkerboard of {args.pitch:g} um: {len(placed)} landings, {expected.get(0)} at "
                 f"({x_first:.3f}, {y_first:.3f})")

    # Check each landing against the pins of its rail
    if macro is not None and macro["size"] is not None:
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        half = args.landing / 2.0
        for rail, x, y in bumps:
            box = (x - half, y - half, x + half, y + half)
            own = 0
            other = 0
            for name, pin in macro["pins"].items():
                for shape in pin["shapes"]:
                    if shape[0] != args.layer:
                        continue
                    moved = (shape[0], shape[1] + origin_x, shape[2] + origin_y, shape[3] + origin_x,
                             shape[4] + origin_y)
                    if overlap(box, moved):
                        if name == rail:
                            own += 1
                        else:
                            other += 1
            text = f"landing {rail} ({x:.3f}, {y:.3f}): {own} {rail} shapes, {other} of other rails"
            if rail not in macro["pins"]:
                fail(f"{text}, and the abstract has no supply pin {rail}")
            elif box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
                fail(f"{text}, outside the outline")
            elif own == 0:
                fail(f"{text}, none of its own rail")
            else:
                note(text)

    status = "pass" if failures == 0 else "fail"
    with open(args.section, "w") as section:
        section.write("[bumps]\n")
        for line in lines:
            section.write(f"  {line}\n")
        section.write(f"  status {status}\n")
    print(f"views-check: bumps {status}", flush=True)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
