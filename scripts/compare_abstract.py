#!/usr/bin/env python3
"""Abstract against a release"""

import argparse
import re
import sys
from decimal import Decimal

NUMBER = re.compile(r"^[-+]?(?:[0-9]+(?:\.[0-9]*)?|\.[0-9]+)(?:[eE][-+]?[0-9]+)?$")
SUPPLY_USES = ("POWER", "GROUND")
HEADER_ORDER = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class LefError(Exception):
    pass


def number(word, line):
    if not NUMBER.match(word):
        raise LefError(f"line {line}: {word} is not a number")
    return Decimal(word)


def text(value):
    if not isinstance(value, Decimal):
        return str(value)
    return format(value.normalize(), "f") if value else "0"


class Tokens:
    """Words of a LEF file with their line numbers"""

    def __init__(self, path):
        self.words = []
        with open(path) as lef:
            for line_number, line in enumerate(lef, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.words.append((word, line_number))
        self.position = 0

    def next(self, context):
        if self.position >= len(self.words):
            raise LefError(f"file ends inside {context}")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self, context):
        """Words up to the next semicolon"""
        words = []
        while True:
            word, _ = self.next(context)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, context):
        while True:
            word, _ = self.next(context)
            if word == "END" and self.position < len(self.words) and self.words[self.position][0] == name:
                self.position += 1
                return


def read_shape(kind, words, layer, line, context):
    """One RECT or POLYGON as (layer, kind, mask, coordinates)"""
    mask = None
    if words[:1] == ["MASK"]:
        if len(words) < 2 or not words[1].isdigit():
            raise LefError(f"line {line}: {context}: unreadable {kind} MASK")
        mask = int(words[1])
        words = words[2:]
    if layer is None:
        raise LefError(f"line {line}: {context}: {kind} before any LAYER")
    values = [number(word, line) for word in words]
    if kind == "RECT":
        if len(values) != 4:
            raise LefError(f"line {line}: {context}: RECT takes 4 numbers, not {len(values)}")
        x0, y0, x1, y1 = values
        return (layer, kind, mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    # Put the polygon's points in one order
    # A polygon may start at any point and run either way, so it is compared from its lowest point
    # in the direction that gives the lower sequence.
    if len(values) % 2 or len(values) < 6:
        raise LefError(f"line {line}: {context}: POLYGON takes pairs of numbers, at least 3")
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 3 and points[0] == points[-1]:
        points.pop()
    start = points.index(min(points))
    forward = points[start:] + points[:start]
    backward = [forward[0]] + forward[:0:-1]
    return (layer, kind, mask, tuple(min(forward, backward)))


def read_port(tokens, pin, shapes):
    context = f"PORT of pin {pin}"
    layer = None
    while True:
        word, line = tokens.next(context)
        if word == "END":
            return
        words = tokens.statement(context)
        if word == "LAYER":
            if len(words) != 1:
                raise LefError(f"line {line}: {context}: unreadable LAYER {' '.join(words)}")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            shapes.add(read_shape(word, words, layer, line, context))
        else:
            raise LefError(f"line {line}: {context}: statement {word} is not read by this check")


def read_pin(tokens, name):
    context = f"pin {name}"
    pin = {"DIRECTION": None, "USE": None, "shapes": set()}
    while True:
        word, line = tokens.next(context)
        if word == "END":
            end, line = tokens.next(context)
            if end != name:
                raise LefError(f"line {line}: END {end} inside pin {name}")
            return pin
        if word == "PORT":
            read_port(tokens, name, pin["shapes"])
            continue
        words = tokens.statement(context)
        if word not in ("DIRECTION", "USE"):
            raise LefError(f"line {line}: {context}: statement {word} is not read by this check")
        if not words or (word == "USE" and len(words) != 1):
            raise LefError(f"line {line}: {context}: unreadable {word}")
        if pin[word] is not None:
            raise LefError(f"line {line}: {context}: second {word}")
        pin[word] = " ".join(words)


def read_obstructions(tokens):
    """Count of OBS shapes and their layers, which are not compared"""
    count = 0
    layers = set()
    while True:
        word, _ = tokens.next("OBS")
        if word == "END":
            return count, layers
        words = tokens.statement("OBS")
        if word == "LAYER" and words:
            layers.add(words[0])
        elif word in ("RECT", "POLYGON"):
            count += 1


def read_header(word, words, line):
    """One statement of the macro's outline, as text with its numbers written alike"""
    unreadable = LefError(f"line {line}: unreadable {word} {' '.join(words)}")
    if word == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise unreadable
        return f"{text(number(words[0], line))} BY {text(number(words[2], line))}"
    if word == "ORIGIN":
        if len(words) != 2:
            raise unreadable
        return " ".join(text(number(value, line)) for value in words)
    if word == "SYMMETRY":
        if not words or not set(words) <= {"X", "Y", "R90"}:
            raise unreadable
        return " ".join(sorted(set(words)))
    if word in ("CLASS", "SITE", "FOREIGN"):
        if not words:
            raise unreadable
        return " ".join(text(Decimal(value)) if NUMBER.match(value) else value for value in words)
    raise LefError(f"line {line}: macro statement {word} is not read by this check")


def read_macro(path, macro_name):
    tokens = Tokens(path)
    macro = None
    while tokens.position < len(tokens.words):
        word, line = tokens.next("the file")
        if word == "PROPERTYDEFINITIONS":
            tokens.skip_to_end("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
            continue
        if word != "MACRO":
            continue
        name, _ = tokens.next("MACRO")
        if name != macro_name:
            tokens.skip_to_end(name, f"MACRO {name}")
            continue
        if macro is not None:
            raise LefError(f"line {line}: second MACRO {macro_name}")

        # Read the macro
        context = f"MACRO {macro_name}"
        macro = {"header": {}, "pins": {}, "obstructions": 0, "obstruction layers": set()}
        sites = []
        while True:
            word, line = tokens.next(context)
            if word == "END":
                end, line = tokens.next(context)
                if end != macro_name:
                    raise LefError(f"line {line}: END {end} inside {context}")
                break
            if word == "PIN":
                pin_name, _ = tokens.next(context)
                if pin_name in macro["pins"]:
                    raise LefError(f"line {line}: second pin {pin_name}")
                macro["pins"][pin_name] = read_pin(tokens, pin_name)
            elif word == "OBS":
                count, layers = read_obstructions(tokens)
                macro["obstructions"] += count
                macro["obstruction layers"] |= layers
            else:
                value = read_header(word, tokens.statement(context), line)
                if word == "SITE":
                    sites.append(value)
                elif word in macro["header"]:
                    raise LefError(f"line {line}: second {word} in {context}")
                else:
                    macro["header"][word] = value
        if sites:
            macro["header"]["SITE"] = ", ".join(sorted(sites))

    if macro is None:
        raise LefError(f"no MACRO {macro_name}")
    if "SIZE" not in macro["header"]:
        raise LefError(f"MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro_name} has no pin")
    return macro


def shape_text(shape):
    layer, kind, mask, coordinates = shape
    if kind == "POLYGON":
        coordinates = [value for point in coordinates for value in point]
    mask_text = f" MASK {mask}" if mask is not None else ""
    return f"{layer} {kind}{mask_text} {' '.join(text(value) for value in coordinates)}"


def pin_differences(name, reference, candidate):
    differences = []
    for item in ("DIRECTION", "USE"):
        before = reference[item] or "(none)"
        after = candidate[item] or "(none)"
        if before != after:
            differences.append(f"pin {name}: {item} {before} in the reference, {after} in the candidate")
    for shape in sorted(reference["shapes"] - candidate["shapes"], key=shape_text):
        differences.append(f"pin {name}: shape {shape_text(shape)} missing from the candidate")
    for shape in sorted(candidate["shapes"] - reference["shapes"], key=shape_text):
        differences.append(f"pin {name}: shape {shape_text(shape)} not in the reference")
    return differences


def names_text(names):
    names = list(names)
    return ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]


def differ(names):
    return f"{names_text(names)} {'differ' if len(names) > 1 else 'differs'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--macro", default="psu")
    args = parser.parse_args()

    def say(message):
        print(f"abstract-compare: {message}", flush=True)

    # Read both abstracts
    macros = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        try:
            macro = read_macro(path, args.macro)
        except OSError as error:
            say(f"FAIL, cannot compare: {role} {path} not read ({error.strerror})")
            return 2
        except LefError as error:
            say(f"FAIL, cannot compare: {role} {path}: {error}")
            return 2
        shape_count = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        say(f"{role} {path}: MACRO {args.macro}, {len(macro['pins'])} pins, {shape_count} pin shapes")
        macros[role] = macro
    reference = macros["reference"]
    candidate = macros["candidate"]
    supply = sorted(name for name, pin in reference["pins"].items() if pin["USE"] in SUPPLY_USES)
    if not supply:
        say("FAIL, cannot compare: the reference has no supply pin (USE POWER or GROUND)")
        return 2
    differences = []

    # Compare the outline
    outline = []
    outline_differences = []
    for item in HEADER_ORDER:
        before = reference["header"].get(item)
        after = candidate["header"].get(item)
        if before is not None:
            outline.append(f"{item} {before}")
        if before != after:
            outline_differences.append(item)
            differences.append(f"{item} {before or '(none)'} in the reference, {after or '(none)'} in the candidate")
    if outline_differences:
        say(f"outline: {differ(outline_differences)}")
    else:
        say(f"outline: same ({', '.join(outline)})")

    # Compare the pins
    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    added = sorted(set(candidate["pins"]) - set(reference["pins"]))
    same = 0
    for name in sorted(reference["pins"]):
        if name in missing:
            differences.append(f"pin {name} missing from the candidate")
            continue
        found = pin_differences(name, reference["pins"][name], candidate["pins"][name])
        differences.extend(found)
        same += not found
    for name in added:
        differences.append(f"pin {name} not in the reference")
    summary = f"pins: {same} of {len(reference['pins'])} same"
    if missing or added:
        summary += f", {len(missing)} missing from the candidate, {len(added)} not in the reference"
    say(summary)

    # Compare the supply pins
    candidate_supply = sorted(name for name, pin in candidate["pins"].items() if pin["USE"] in SUPPLY_USES)
    changed = [name for name in supply
               if name not in candidate["pins"]
               or pin_differences(name, reference["pins"][name], candidate["pins"][name])]
    new = [name for name in candidate_supply if name not in supply]
    if not changed and not new:
        say(f"supply pins: {names_text(supply)} shapes same")
    else:
        kept = [name for name in supply if name not in changed]
        parts = [differ(changed)] if changed else []
        parts += [f"{names_text(new)} added"] if new else []
        parts += [f"{names_text(kept)} same"] if kept else []
        say(f"supply pins: {', '.join(parts)}")

    # Compare the pin shapes
    reference_shapes = {(name, shape) for name, pin in reference["pins"].items() for shape in pin["shapes"]}
    candidate_shapes = {(name, shape) for name, pin in candidate["pins"].items() for shape in pin["shapes"]}
    kept = len(reference_shapes & candidate_shapes)
    if reference_shapes == candidate_shapes:
        say(f"shapes: same, {kept} of {len(reference_shapes)}")
    else:
        say(f"shapes: {kept} of {len(reference_shapes)} same, {len(candidate_shapes - reference_shapes)} "
            f"not in the reference")

    # Count the obstructions
    say(f"obstructions: {reference['obstructions']} shapes on {len(reference['obstruction layers'])} layers "
        f"in the reference, {candidate['obstructions']} on {len(candidate['obstruction layers'])} in the "
        f"candidate, not compared")

    for difference in differences:
        say(f"difference: {difference}")
    if differences:
        say(f"FAIL, {len(differences)} {'differences' if len(differences) > 1 else 'difference'}")
        return 1
    say("PASS, outline and pins as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
