#!/usr/bin/env python3
"""Slice budget figures of the routed top."""

import argparse
import csv
import fnmatch
import math
import re
import sys
import tomllib

PORT_COLUMNS = ["corner", "slice", "pin", "group", "timed", "other", "distance_um",
                "clock_to_output_ps", "wire_ps", "repeaters", "gates", "outside_ps",
                "direction", "min_timed", "min_other", "min_outside_ps"]
CLOCK_COLUMNS = ["corner", "slice", "station_registers", "insertion_ps", "slice_registers_ps",
                 "station_registers_ps", "skew_ps"]
GROUPS = ["lookups", "writes", "enable", "reset", "results", "scan"]
DIRECTIONS = ["input", "output"]


class FigureError(Exception):
    """The figures can't be read."""


class Side:
    """Longest paths outside against the maximum budget, or shortest against the minimum."""

    def __init__(self, name, timed, figure, index, wrong):
        self.name = name
        self.timed = timed
        self.figure = figure
        self.index = index
        self.wrong = wrong

    def margin(self, figure, budget):
        return budget - figure if self.name == "maximum" else figure - budget


SIDES = [Side("maximum", "timed", "outside_ps", 1, "more"),
         Side("minimum", "min_timed", "min_outside_ps", 0, "less")]


def read_table(path, columns):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise FigureError(f"{path} can't be read: {error.strerror}")
    if not rows:
        raise FigureError(f"{path} holds no row")
    for number, row in enumerate(rows, 2):
        if list(row) != columns or None in row.values():
            raise FigureError(f"{path} line {number} does not have the columns {', '.join(columns)}")
    return rows


def read_budgets(path):
    """Functional port budgets of the slice by pin pattern, as (minimum, maximum) in ps by direction."""
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    budgets = []
    for port in configuration.get("timing", {}).get("port", []):
        if "func" not in port.get("modes", []):
            continue
        sides = {}
        for direction in DIRECTIONS:
            value = port.get(f"{direction}_ns")
            if value is None:
                continue
            if (not isinstance(value, list) or len(value) != 2
                    or not all(isinstance(end, (int, float)) and not isinstance(end, bool) for end in value)
                    or value[0] > value[1]):
                raise FigureError(f"{path}: {direction}_ns of {port.get('name')} is not [min, max]: {value!r}")
            sides[direction] = tuple(round(end * 1000, 3) for end in value)
        budgets.append((port["name"], sides))
    if not budgets:
        raise FigureError(f"{path} gives no functional port budget")
    return budgets


def budget_of(pin, direction, budgets):
    """Budget of a pin, matched like the sign-off configuration by its own or its bus's name."""
    bus = re.sub(r"\[\d+\]$", "", pin)
    for pattern, sides in budgets:
        if (fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(bus, pattern)) and direction in sides:
            return sides[direction]
    return None


def number(row, column):
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise FigureError(f"{row['slice']}/{row['pin']}: {column} is {row[column]!r}")
    return value


def count(row, column):
    try:
        return int(row[column])
    except ValueError:
        raise FigureError(f"{row['slice']}/{row['pin']}: {column} is {row[column]!r}")


def is_timed(row, column):
    if row[column] not in ("yes", "no"):
        raise FigureError(f"{row['slice']}/{row['pin']}: {column} is {row[column]!r}")
    return row[column] == "yes"


def ps(value):
    return f"{value:g}"


def judge(corner, group, rows, side, budgets):
    """Figures of one side of a group: timed pins, budgets, worst pin, margin and pins out of budget."""
    timed = []
    for row in rows:
        if row["direction"] not in DIRECTIONS:
            raise FigureError(f"{row['slice']}/{row['pin']}: direction is {row['direction']!r}")
        if not is_timed(row, side.timed):
            continue
        budget = budget_of(row["pin"], row["direction"], budgets)
        if budget is None:
            raise FigureError(f"{corner}: group {group} has no functional {row['direction']} budget "
                              f"for {row['pin']}")
        figure = number(row, side.figure)
        timed.append((side.margin(figure, budget[side.index]), figure, budget[side.index], row))
    untimed = sorted({row["pin"] for row in rows if not is_timed(row, side.timed)})
    if not timed:
        return {"timed": 0, "untimed": untimed}
    margin, figure, budget, worst = min(timed, key=lambda entry: entry[0])
    return {"timed": len(timed), "untimed": untimed, "budgets": sorted({entry[2] for entry in timed}),
            "worst": worst, "figure": figure, "budget": budget, "margin": margin,
            "out": sum(1 for entry in timed if entry[0] < 0), "rows": [entry[3] for entry in timed]}


def summarize(corner, ports, clocks, budgets, slices):
    """Summary lines of one corner and the groups that break a budget."""
    lines = [f"Slice budgets in the routed top at {corner}, times in ps, distances in um"]
    found = sorted({row["slice"] for row in clocks})
    if len(found) != slices:
        raise FigureError(f"{corner}: {len(found)} slices have clock figures, not {slices}")
    missing = sorted({row["slice"] for row in ports} ^ set(found))
    if missing:
        raise FigureError(f"{corner}: {', '.join(missing)} has ports or clock figures but not both")

    # Clocks of the levels
    skews = [number(row, "skew_ps") for row in clocks]
    insertion = [number(row, "insertion_ps") for row in clocks]
    lines.append(f"Slice insertion delay {min(insertion):.1f} to {max(insertion):.1f}; slice registers against "
                 f"their station's registers {min(skews):+.1f} to {max(skews):+.1f}")
    for row in clocks:
        lines.append(f"  {row['slice']:<22} slice {number(row, 'slice_registers_ps'):7.1f}  station "
                     f"{number(row, 'station_registers_ps'):7.1f} ({row['station_registers']} registers)  "
                     f"skew {number(row, 'skew_ps'):+6.1f}")

    # Judge both sides of every group
    results = {}
    for group in GROUPS:
        rows = [row for row in ports if row["group"] == group]
        if not rows:
            raise FigureError(f"{corner}: no pin of group {group}")
        results[group] = [judge(corner, group, rows, side, budgets) for side in SIDES]

    # Longest paths by group
    lines.append("")
    lines.append("Longest paths outside against the maximum budgets")
    lines.append(f"{'group':<8} {'pins':>5} {'budget':>7} {'worst':>7} {'margin':>7} {'over':>5} "
                 f"{'distance':>9} {'clk-to-q':>9} {'wire':>6} {'rep':>4} {'gates':>5}  worst pin")
    for group in GROUPS:
        result = results[group][0]
        if result["timed"]:
            timed = result["rows"]
            worst = result["worst"]
            lines.append(f"{group:<8} {result['timed']:>5} {'/'.join(map(ps, result['budgets'])):>7} "
                         f"{result['figure']:7.1f} {result['margin']:+7.1f} {result['out']:>5} "
                         f"{max(number(row, 'distance_um') for row in timed):9.1f} "
                         f"{max(number(row, 'clock_to_output_ps') for row in timed):9.1f} "
                         f"{max(number(row, 'wire_ps') for row in timed):6.1f} "
                         f"{max(count(row, 'repeaters') for row in timed):>4} "
                         f"{max(count(row, 'gates') for row in timed):>5}  {worst['slice']}/{worst['pin']}")
        if result["untimed"]:
            lines.append(f"{group if not result['timed'] else '':<8} untimed: {', '.join(result['untimed'])}")

    # Shortest paths by group
    lines.append("")
    lines.append("Shortest paths outside against the minimum budgets")
    lines.append(f"{'group':<8} {'pins':>5} {'budget':>7} {'worst':>7} {'margin':>7} {'under':>5}  worst pin")
    for group in GROUPS:
        result = results[group][1]
        if result["timed"]:
            worst = result["worst"]
            lines.append(f"{group:<8} {result['timed']:>5} {'/'.join(map(ps, result['budgets'])):>7} "
                         f"{result['figure']:7.1f} {result['margin']:+7.1f} {result['out']:>5}  "
                         f"{worst['slice']}/{worst['pin']} ({worst['min_other']})")
        if result["untimed"]:
            lines.append(f"{group if not result['timed'] else '':<8} untimed: {', '.join(result['untimed'])}")

    # Groups out of budget
    failures = []
    for group in GROUPS:
        for side, result in zip(SIDES, results[group]):
            if result["timed"] and result["out"]:
                worst = result["worst"]
                failures.append(f"FAILED: {group} at {corner}: {result['out']} of {result['timed']} pins take "
                                f"{side.wrong} time outside than their {side.name} budget, worst "
                                f"{worst['slice']}/{worst['pin']} with {result['figure']:.1f} ps against "
                                f"{ps(result['budget'])} ps")
    return lines, failures


def insertion_delays(lib):
    """Early and late insertion delay of each clock pin of a block's timing view, at its sharpest slew."""
    try:
        with open(lib) as stream:
            text = stream.read()
    except OSError as error:
        raise FigureError(f"{lib} can't be read: {error.strerror}")
    delays = {}
    for match in re.finditer(r'timing_type\s*:\s*(min|max)_clock_tree_path', text):
        pin = re.findall(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text[:match.start()])
        values = re.search(r'values\s*\(\s*"([^",]+)', text[match.end():])
        if not pin or not values:
            raise FigureError(f"{lib}: a clock tree path can't be read")
        delays.setdefault(pin[-1], {})[match.group(1)] = float(values.group(1))
    if not delays or any(set(sides) != {"min", "max"} for sides in delays.values()):
        raise FigureError(f"{lib} gives no early and late insertion delay for its clock pins")
    return delays


def write_out(path, lines):
    if path:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", action="append", required=True, metavar="PREFIX",
                        help="the files PREFIX.ports.tsv and PREFIX.clocks.tsv of one corner")
    parser.add_argument("--corners", nargs="+", metavar="CORNER", help="corners that the figures must cover")
    parser.add_argument("--budgets", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--slices", type=int, default=8, help="slices in the top")
    parser.add_argument("--views", action="append", default=[], metavar="LIB",
                        help="a timing view of the top, whose insertion delays are given too")
    parser.add_argument("--out", help="write the summary here too")
    arguments = parser.parse_args()

    lines = []
    failures = []
    corners = []
    try:
        print(f"Reading the functional port budgets of {arguments.budgets}", flush=True)
        budgets = read_budgets(arguments.budgets)
        for prefix in arguments.figures:
            print(f"Reading the figures {prefix}.ports.tsv and {prefix}.clocks.tsv", flush=True)
            ports = read_table(prefix + ".ports.tsv", PORT_COLUMNS)
            clocks = read_table(prefix + ".clocks.tsv", CLOCK_COLUMNS)
            found = {row["corner"] for row in ports + clocks}
            if len(found) != 1:
                raise FigureError(f"{prefix} mixes corners {', '.join(sorted(found))}")
            corner = found.pop()
            if corner in corners:
                raise FigureError(f"{prefix} repeats corner {corner}")
            corners.append(corner)
            print(f"Judging {len(ports)} slice pins at {corner}", flush=True)
            summary, broken = summarize(corner, ports, clocks, budgets, arguments.slices)
            lines += summary + [""]
            failures += broken
        if arguments.corners and sorted(corners) != sorted(arguments.corners):
            raise FigureError(f"the figures cover {', '.join(corners)}, not {', '.join(arguments.corners)}")
        for lib in arguments.views:
            print(f"Reading the insertion delays of {lib}", flush=True)
            lines.append(f"Insertion delay of {lib} at the sharpest slew, early to late")
            for pin, sides in sorted(insertion_delays(lib).items()):
                lines.append(f"  {pin:<10} {sides['min']:7.1f} to {sides['max']:7.1f}")
            lines.append("")
    except (FigureError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        refusal = f"FAILED: the budget figures can't be read: {error}"
        write_out(arguments.out, [refusal])
        print(refusal)
        return 1

    verdict = failures or [f"PASSED: every timed slice pin keeps its budgets at {', '.join(corners)}"]
    print("\n".join(lines + verdict))
    write_out(arguments.out, lines + verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
