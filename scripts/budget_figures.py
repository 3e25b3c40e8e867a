#!/usr/bin/env python3
"""Slice budget figures of the routed top."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib

PORT_COLUMNS = ["corner", "slice", "pin", "group", "timed", "other", "distance_um",
                "clock_to_output_ps", "wire_ps", "repeaters", "gates", "outside_ps"]
CLOCK_COLUMNS = ["corner", "slice", "station_registers", "insertion_ps", "slice_registers_ps",
                 "station_registers_ps", "skew_ps"]
GROUPS = ["lookups", "writes", "enable", "reset", "results", "scan"]


class FigureError(Exception):
    """The figures can't be read."""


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
    """Functional port budgets of the slice, in ps, by pin pattern."""
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    budgets = []
    for port in configuration.get("timing", {}).get("port", []):
        if "func" not in port.get("modes", []):
            continue
        budgets.append((port["name"], port.get("input_ns", [0, None])[1], port.get("output_ns", [0, None])[1]))
    if not budgets:
        raise FigureError(f"{path} gives no functional port budget")
    return budgets


def budget_of(pin, direction, budgets):
    for pattern, input_ns, output_ns in budgets:
        if fnmatch.fnmatchcase(pin, pattern):
            value = input_ns if direction == "input" else output_ns
            return None if value is None else round(value * 1000)
    return None


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        raise FigureError(f"{row['slice']}/{row['pin']}: {column} is {row[column]!r}")


def summarize(corner, ports, clocks, budgets, slices):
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

    # Ports by group
    lines.append("")
    lines.append(f"{'group':<8} {'pins':>5} {'budget':>7} {'outside':>8} {'over':>5} {'distance':>9} "
                 f"{'clk-to-q':>9} {'wire':>6} {'rep':>4} {'gates':>5}  worst pin")
    for group in GROUPS:
        rows = [row for row in ports if row["group"] == group]
        if not rows:
            raise FigureError(f"{corner}: no pin of group {group}")
        timed = [row for row in rows if row["timed"] == "yes"]
        untimed = sorted({row["pin"] for row in rows if row["timed"] != "yes"})
        if not timed:
            lines.append(f"{group:<8} {len(rows):>5}  untimed: {', '.join(untimed)}")
            continue
        direction = "output" if group == "results" else "input"
        budget = budget_of(timed[0]["pin"], direction, budgets)
        worst = max(timed, key=lambda row: number(row, "outside_ps"))
        over = sum(1 for row in timed if budget is not None and number(row, "outside_ps") > budget)
        lines.append(f"{group:<8} {len(timed):>5} {budget if budget is not None else '--':>7} "
                     f"{number(worst, 'outside_ps'):8.1f} {over:>5} "
                     f"{max(number(row, 'distance_um') for row in timed):9.1f} "
                     f"{max(number(row, 'clock_to_output_ps') for row in timed):9.1f} "
                     f"{max(number(row, 'wire_ps') for row in timed):6.1f} "
                     f"{max(int(row['repeaters']) for row in timed):>4} "
                     f"{max(int(row['gates']) for row in timed):>5}  {worst['slice']}/{worst['pin']}")
        if untimed:
            lines.append(f"{'':<8} untimed: {', '.join(untimed)}")
    return lines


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", action="append", required=True, metavar="PREFIX",
                        help="the files PREFIX.ports.tsv and PREFIX.clocks.tsv of one corner")
    parser.add_argument("--budgets", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--slices", type=int, default=8, help="slices in the top")
    parser.add_argument("--views", action="append", default=[], metavar="LIB",
                        help="a timing view of the top, whose insertion delays are given too")
    parser.add_argument("--out", help="write the summary here too")
    arguments = parser.parse_args()

    lines = []
    try:
        budgets = read_budgets(arguments.budgets)
        for prefix in arguments.figures:
            ports = read_table(prefix + ".ports.tsv", PORT_COLUMNS)
            clocks = read_table(prefix + ".clocks.tsv", CLOCK_COLUMNS)
            corners = {row["corner"] for row in ports + clocks}
            if len(corners) != 1:
                raise FigureError(f"{prefix} mixes corners {', '.join(sorted(corners))}")
            lines += summarize(corners.pop(), ports, clocks, budgets, arguments.slices) + [""]
        for lib in arguments.views:
            lines.append(f"Insertion delay of {lib} at the sharpest slew, early to late")
            for pin, sides in sorted(insertion_delays(lib).items()):
                lines.append(f"  {pin:<10} {sides['min']:7.1f} to {sides['max']:7.1f}")
            lines.append("")
    except (FigureError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAILED: the budget figures can't be read: {error}")
        return 1

    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
