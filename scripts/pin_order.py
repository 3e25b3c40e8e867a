#!/usr/bin/env python3
"""Pin order tables of the integration notes."""

import argparse
import fnmatch
import sys

from def_pins import DefError, read_def_pins

# Pin groups of each level, in the words of the integration notes
# Each group has a name, its pin patterns and its neighbour. Every signal pin must fall in exactly
# one group.
GROUPS = {
    "mpa_slice": [
        ("Lookups", ["lookup*"], "The pair's station (its SP registers)"),
        ("Writes", ["write_*"], "The pair's station (its write registers)"),
        ("Clock", ["clock_enable", "clk"], "The station's enable flop, and the top's clock tree"),
        ("Results", ["result*"], "The pair's station (its RM registers)"),
        ("Test and reset", ["scan_*", "reset"], "The top's scan chains and the station's reset flop"),
    ],
    "mpa_pool": [
        ("Hash unit", ["lookup*"], "The hash unit"),
        ("Update engine", ["write_*"], "The update engine"),
        ("Register host", ["reg_*", "cfg_clk", "cfg_rst_n"], "The register host"),
        ("Clock and reset", ["clk", "rst_n"], "The chip's clock tree and reset"),
        ("Test", ["scan_*"], "The chip's test controller"),
        ("Action unit", ["result*"], "The action unit"),
    ],
}
# A name prefix shared by this many buses is written as PREFIX_*
PREFIX_BUSES = 4
SUPPLY_USES = ("POWER", "GROUND")
EDGE_ORDER = ["south", "west", "north", "east"]


class TableError(Exception):
    """The table can't be written."""


def pin_edge(shapes, die):
    """The die edge that a pin's shapes touch, and the pin's place along that edge."""
    x1, y1, x2, y2 = die
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    touched = [edge for edge, touches in (("west", left <= x1), ("east", right >= x2),
                                          ("south", bottom <= y1), ("north", top >= y2)) if touches]
    if len(touched) != 1:
        return None, None
    edge = touched[0]
    along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
    return edge, along


def group_of(name, groups):
    found = [index for index, group in enumerate(groups)
             if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[1])]
    if len(found) != 1:
        raise TableError(f"pin {name} falls in {len(found)} groups")
    return found[0]


def microns(value, units):
    return f"{value / units:.3f}"


def pin_text(names):
    """Name the pins of a run by bus, and by prefix where several buses share one."""
    buses = {}
    for name in names:
        base, _, bit = name.partition("[")
        buses.setdefault(base, []).append(int(bit.rstrip("]")) if bit else None)
    prefixes = {}
    for base in buses:
        prefixes.setdefault(base.split("_")[0], []).append(base)
    words = []
    for base in buses:
        prefix = base.split("_")[0]
        if len(prefixes[prefix]) >= PREFIX_BUSES:
            word = f"``{prefix}_*``"
        elif buses[base] == [None]:
            word = f"``{base}``"
        else:
            word = f"``{base}[{max(buses[base])}:{min(buses[base])}]``"
        if word not in words:
            words.append(word)
    return ", ".join(words)


def runs_of(members):
    """Split a group's pins on one edge into runs that no other group's pin breaks."""
    runs = []
    for member in members:
        if runs and runs[-1][-1][1] == member[1]:
            runs[-1].append(member)
        else:
            runs.append([member])
    return runs


def level_rows(design):
    """Rows of a level's table, one for each run of a group along an edge, in order along the edges."""
    name = design["name"]
    if name not in GROUPS:
        raise TableError(f"no pin groups are known for {name}")
    groups = GROUPS[name]
    units = design["units"]
    placed = {edge: [] for edge in EDGE_ORDER}
    layers = {}
    for pin in design["pins"].values():
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            raise TableError(f"pin {pin['name']} has no shape")
        index = group_of(pin["name"], groups)
        edge, along = pin_edge(pin["shapes"], design["die"])
        if edge is None:
            raise TableError(f"pin {pin['name']} is not on exactly one edge of the die")
        placed[edge].append((along, index, pin["name"]))
        layers.setdefault((edge, index), set()).update(shape[0] for shape in pin["shapes"])

    rows = []
    seen = set()
    for edge in EDGE_ORDER:
        # Whole groups in order along the edge, with the runs that another group breaks
        ordered = sorted(placed[edge])
        for run in runs_of(ordered):
            index = run[0][1]
            places = [member[0] for member in run]
            steps = [after - before for before, after in zip(places, places[1:])]
            pitch = microns(min(steps), units) if steps else "--"
            rows.append({
                "group": groups[index][0], "pins": pin_text([member[2] for member in run]),
                "neighbour": groups[index][2],
                "count": len(run), "edge": edge, "layer": ", ".join(sorted(layers[(edge, index)])),
                "range": f"{microns(places[0], units)} to {microns(places[-1], units)}",
                "pitch": pitch, "index": index,
            })
            seen.add(index)
    for index, group in enumerate(groups):
        if index not in seen:
            raise TableError(f"group {group[0]} of {name} has no pin")
    return rows


def table(design, rows):
    axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
    title = {"mpa_slice": "Slice pins", "mpa_pool": "Pool pins"}[design["name"]]
    lines = [f".. list-table:: {title} (``{design['name']}``)", "   :header-rows: 1",
             "   :widths: 6 14 26 8 8 7 16 7 18", "",
             "   * - Order", "     - Group", "     - Pins", "     - Count", "     - Edge", "     - Layer",
             "     - Range (um)", "     - Least pitch (um)", "     - Neighbour"]
    for order, row in enumerate(rows, 1):
        lines += [f"   * - {order}", f"     - {row['group']}", f"     - {row['pins']}",
                  f"     - {row['count']}", f"     - {row['edge']}", f"     - {row['layer']}",
                  f"     - {axis[row['edge']]} {row['range']}", f"     - {row['pitch']}",
                  f"     - {row['neighbour']}"]
    return "\n".join(lines) + "\n"


def render(designs, target):
    sources = ", ".join(f"``{design['name']}``" for design in designs)
    parts = [f".. Generated by scripts/pin_order.py ({target}) from the routed DEF of {sources}.\n"
             ".. Do not edit: run the target again after a floorplan change.\n"]
    for design in designs:
        parts.append(table(design, level_rows(design)))
    return "\n".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="a level's routed DEF, once for each level")
    parser.add_argument("--out", required=True, help="the table file")
    parser.add_argument("--target", default="make pin-order", help="the target named in the file")
    parser.add_argument("--check", action="store_true",
                        help="compare the file with the tables of the DEFs and write nothing")
    arguments = parser.parse_args()

    try:
        designs = []
        for path in arguments.def_files:
            print(f"Reading the pins of {path}")
            designs.append(read_def_pins(path))
        text = render(designs, arguments.target)
    except (DefError, TableError, OSError, ValueError) as error:
        print(f"FAILED: the pin order can't be written: {error}")
        return 1

    if arguments.check:
        try:
            with open(arguments.out) as stream:
                written = stream.read()
        except OSError as error:
            print(f"FAILED: {arguments.out} can't be read: {error.strerror}")
            return 1
        if written != text:
            print(f"FAILED: {arguments.out} differs from the DEFs' pins; run {arguments.target}")
            return 1
        print(f"PASSED: {arguments.out} holds the DEFs' pin order")
        return 0

    with open(arguments.out, "w") as stream:
        stream.write(text)
    for design in designs:
        print(f"Wrote the pin order of {design['name']}: {len(design['pins'])} pins")
    print(f"Wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
