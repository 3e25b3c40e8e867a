#!/usr/bin/env python3
"""Abstract check of a hardened level against its routed DEF."""

import argparse
import re
import sys
from collections import Counter

from def_pins import DefError, read_def_pins

SUPPLY_USES = ("POWER", "GROUND")
# write_abstract_lef lets an obstruction stand out of the die by this much
OBSTRUCTION_OVERHANG = 23


class LefError(Exception):
    """The LEF can't be read."""


def to_units(text, units):
    return round(float(text) * units)


def read_lef_macro(path, units):
    """The one macro of a LEF abstract: name, size, pins and obstructions, in database units."""
    with open(path) as stream:
        lines = [line.split("#", 1)[0].strip() for line in stream]
    macros = []
    macro = pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "class": None, "pins": {}, "obstructions": []}
            macros.append(macro)
            section = "macro"
        elif macro is None:
            continue
        elif keyword == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro = None
            section = None
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"line {number}: SIZE is not W BY H")
            macro["size"] = (to_units(words[1], units), to_units(words[3], units))
        elif keyword == "CLASS" and section == "macro":
            macro["class"] = " ".join(words[1:])
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            if pin["name"] in macro["pins"]:
                raise LefError(f"line {number}: pin {pin['name']} is given twice")
            macro["pins"][pin["name"]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstructions"
        elif keyword == "END" and section == "pin" and len(words) == 2 and words[1] == pin["name"]:
            section = "macro"
        elif keyword == "END" and section == "obstructions" and len(words) == 1:
            section = "macro"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            if len(numbers) != 4:
                raise LefError(f"line {number}: RECT is not two points")
            x1, y1, x2, y2 = (to_units(word, units) for word in numbers)
            shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if section == "pin":
                pin["shapes"].append(shape)
            elif section == "obstructions":
                macro["obstructions"].append(shape)
            else:
                raise LefError(f"line {number}: a shape outside a pin or the obstructions")
        elif keyword in ("POLYGON", "VIA"):
            raise LefError(f"line {number}: {keyword} is not read by this check")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    if macro is not None:
        raise LefError(f"{path} ends inside macro {macro['name']}")
    return macros[0]


def microns(value, units):
    return f"{value / units:g}"


def shape_text(shape, units):
    layer, *numbers = shape
    return f"{layer} ({', '.join(microns(number, units) for number in numbers)})"


class Report:
    def __init__(self):
        self.failed = set()

    def result(self, check, problems, summary):
        if problems:
            self.failed.add(check)
            print(f"FAIL {check}: {summary}")
            for problem in problems[:12]:
                print(f"     {problem}")
            if len(problems) > 12:
                print(f"     and {len(problems) - 12} more")
        else:
            print(f"ok   {check}: {summary}")


def check_outline(design, macro, report):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    problems = []
    if macro["name"] != design["name"]:
        problems.append(f"the LEF describes {macro['name']}, the DEF {design['name']}")
    if macro["class"] != "BLOCK":
        problems.append(f"the macro's class is {macro['class']}, not BLOCK")
    if (x1, y1) != (0, 0):
        problems.append(f"the die starts at ({microns(x1, units)}, {microns(y1, units)}), not at the origin")
    if macro["size"] != (x2 - x1, y2 - y1):
        size = macro["size"] or (0, 0)
        problems.append(f"SIZE {microns(size[0], units)} by {microns(size[1], units)} against a die of "
                        f"{microns(x2 - x1, units)} by {microns(y2 - y1, units)} um")
    report.result("outline", problems, f"{microns(x2 - x1, units)} by {microns(y2 - y1, units)} um")


def check_signal_pins(design, macro, report):
    units = design["units"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES}
    abstract = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    problems = []
    for name in sorted(set(signals) - set(abstract)):
        problems.append(f"{name} is a pin of the DEF and not of the LEF")
    for name in sorted(set(abstract) - set(signals)):
        problems.append(f"{name} is a pin of the LEF and not of the DEF")
    for name in sorted(set(signals) & set(abstract)):
        placed, drawn = signals[name], abstract[name]
        if placed["direction"] != drawn["direction"]:
            problems.append(f"{name} is {drawn['direction']} in the LEF and {placed['direction']} in the DEF")
        if Counter(placed["shapes"]) != Counter(drawn["shapes"]):
            lef = ", ".join(shape_text(shape, units) for shape in drawn["shapes"][:2]) or "none"
            dff = ", ".join(shape_text(shape, units) for shape in placed["shapes"][:2]) or "none"
            problems.append(f"{name} has shapes {lef} in the LEF and {dff} in the DEF")
    layers = Counter(shape[0] for pin in signals.values() for shape in pin["shapes"])
    summary = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    report.result("pins", problems, f"{len(signals)} signal pins of the DEF ({summary})")


def check_supply_pins(design, macro, layers, report):
    units = design["units"]
    problems = []
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in SUPPLY_USES}
    abstract = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    if not supplies:
        problems.append("the DEF has no supply pin")
    for name in sorted(set(supplies) - set(abstract)):
        problems.append(f"{name} is a supply pin of the DEF and not of the LEF")
    for name in sorted(set(abstract) - set(supplies)):
        problems.append(f"{name} is a supply pin of the LEF and not of the DEF")
    counts = []
    for name in sorted(set(supplies) & set(abstract)):
        placed, drawn = supplies[name], abstract[name]
        if placed["use"] != drawn["use"]:
            problems.append(f"{name} is {drawn['use']} in the LEF and {placed['use']} in the DEF")
        expected = Counter(shape for shape in placed["shapes"] if not layers or shape[0] in layers)
        found = Counter(drawn["shapes"])
        if not expected:
            problems.append(f"{name} has no shape of the DEF on {', '.join(layers)}")
        for shape in sorted(found - expected):
            problems.append(f"{name} has {shape_text(shape, units)} in the LEF and not in the DEF")
        for shape in sorted(expected - found):
            problems.append(f"{name} has {shape_text(shape, units)} in the DEF and not in the LEF")
        counts.append(f"{name} {sum(found.values())}")
    where = f"on {', '.join(layers)}" if layers else "on every layer"
    report.result("supply", problems, f"shapes {where}: {', '.join(counts)}")


def check_obstructions(design, macro, report):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    problems = []
    covered = set()
    for layer, left, bottom, right, top in macro["obstructions"]:
        if (left < x1 - OBSTRUCTION_OVERHANG or bottom < y1 - OBSTRUCTION_OVERHANG
                or right > x2 + OBSTRUCTION_OVERHANG or top > y2 + OBSTRUCTION_OVERHANG):
            problems.append(f"obstruction {shape_text((layer, left, bottom, right, top), units)} "
                            "stands out of the die")
        covered.add(layer)
    pin_layers = {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]}
    metals = sorted((layer for layer in covered | pin_layers if re.fullmatch(r"M\d+", layer)),
                    key=lambda layer: int(layer[1:]))
    if not metals:
        problems.append("the LEF has no metal in its pins or obstructions")
    else:
        highest = int(metals[-1][1:])
        for level in range(1, highest + 1):
            if f"M{level}" not in covered:
                problems.append(f"M{level} has no obstruction, and the abstract reaches M{highest}")
    report.result("obstructions", problems, f"{len(macro['obstructions'])} shapes on "
                                            f"{', '.join(sorted(covered)) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--supply-layers", default="",
                        help="layers that the supply pins keep (comma-separated; all when empty)")
    parser.add_argument("--expect-failure", metavar="CHECKS",
                        help="pass only if each of these checks (comma-separated) fails")
    arguments = parser.parse_args()
    layers = [layer for layer in arguments.supply_layers.split(",") if layer]

    print(f"Checking {arguments.lef} against {arguments.def_file}")
    report = Report()
    try:
        design = read_def_pins(arguments.def_file)
        macro = read_lef_macro(arguments.lef, design["units"])
        check_outline(design, macro, report)
        check_signal_pins(design, macro, report)
        check_supply_pins(design, macro, layers, report)
        check_obstructions(design, macro, report)
    except (DefError, LefError, OSError, ValueError, IndexError) as error:
        print(f"ERROR: the check could not run: {error}")
        report.failed.add("read")
        if not arguments.expect_failure or "read" not in arguments.expect_failure.split(","):
            return 2

    if arguments.expect_failure:
        expected = set(arguments.expect_failure.split(","))
        missed = sorted(expected - report.failed)
        if missed:
            print(f"FAILED: the damaged case passed {', '.join(missed)}")
            return 1
        print(f"PASSED: the damaged case fails {', '.join(sorted(expected))} as it should")
        return 0
    if report.failed:
        print(f"FAILED: {', '.join(sorted(report.failed))}")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
