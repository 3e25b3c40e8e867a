#!/usr/bin/env python3
"""Sources and verdict of the slice's clustered macro drop."""

import argparse
import json
import os
import sys

from pending import finish

NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def verdict(problems, expect_failure, pending=None, key=None):
    for problem in problems:
        print(f"power_drop: {problem}")
    failed = bool(problems)
    if expect_failure:
        print(f"power_drop: {'PASS (failed as expected)' if failed else 'FAIL (passed where it must fail)'}")
        sys.exit(0 if failed else 1)
    finish("power_drop", failed, pending, key)


def read_landing(path):
    try:
        with open(path) as landing:
            points = json.load(landing)
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read the landing points: {error}")
    for net in NETS:
        if not points.get(net):
            raise CheckError(f"no landing point on {net} in {path}")
    return points


def write_sources(arguments):
    try:
        points = read_landing(arguments.landing)
    except CheckError as error:
        verdict([str(error)], False)
    os.makedirs(arguments.out, exist_ok=True)
    for net in NETS:
        volts = arguments.supply if net == "VDD" else 0.0
        path = os.path.join(arguments.out, f"{net}.vsrc")
        with open(path, "w") as sources:
            for layer, x, y in points[net]:
                y += arguments.shift.get(net, 0.0)
                sources.write(f"{x:.3f}, {y:.3f}, {arguments.size:g}, {volts:g}\n")
        layers = sorted({point[0] for point in points[net]})
        print(f"power_drop: {path}: {len(points[net])} sources on {', '.join(layers)} at {volts:g} V")
    print("power_drop: PASS")


def largest_gap(values, low, high):
    """Largest distance along one axis from any place of [low, high] to the nearest value."""
    values = sorted(values)
    gaps = [values[0] - low, high - values[-1]]
    gaps += [(second - first) / 2.0 for first, second in zip(values, values[1:])]
    return max(gaps)


def judge(arguments):
    try:
        problems = measure(arguments)
    except CheckError as error:
        problems = [str(error)]
    verdict(problems, arguments.expect_failure, arguments.pending, arguments.key)


def measure(arguments):
    problems = []
    points = read_landing(arguments.landing)
    pitch = float(points.get("pitch_um", 0.0))
    records = {}
    try:
        with open(arguments.results) as results:
            for line in results:
                words = line.split()
                if words:
                    records.setdefault(words[0], []).append(words[1:])
    except OSError as error:
        raise CheckError(f"can't read the results: {error}")

    # Check that the sources stand on the straps and cover the slice
    # A landing grid from a top that placed another size of slice leaves part of the slice unfed.
    if "die" not in records:
        raise CheckError("the results give no die")
    x1, y1, x2, y2 = (float(value) for value in records["die"][0])
    print(f"power_drop: die {x2 - x1:.3f} by {y2 - y1:.3f} um, landing pitch {pitch:g} um")
    for net in NETS:
        xs = {point[1] for point in points[net]}
        ys = {point[2] for point in points[net]}
        for axis, values, low, high in (("x", xs, x1, x2), ("y", ys, y1, y2)):
            gap = largest_gap(values, low, high)
            if pitch and gap > pitch:
                problems.append(f"{net}: a place {gap:.2f} um from the nearest landing point along {axis}, "
                                f"more than the pitch of {pitch:g} um, so the points do not cover the slice")
    for net, count, stray in records.get("sources", []):
        print(f"power_drop: {net}: {count} sources, {stray} off the straps")
        if int(stray):
            problems.append(f"{net}: {stray} of {count} sources are off the net's straps")

    # Judge the worst drop of each net
    for scope, watts, found, missing in records.get("cells", []):
        print(f"power_drop: cells at the recorded load of {scope}: {float(watts) * 1e3:.3f} mW, "
              f"{found} pins annotated, {missing} missing")
        if int(missing) > 0.05 * (int(found) + int(missing)):
            problems.append(f"activity reached only {found} of {int(found) + int(missing)} pins")
    drops = {entry[0]: entry[1:] for entry in records.get("drop", [])}
    busy = {entry[0]: entry[1:] for entry in records.get("busy", [])}
    pins = {entry[0]: entry[1:] for entry in records.get("pin", [])}
    for net in NETS:
        if net not in drops or len(drops[net]) != 3:
            problems.append(f"no drop of {net} in {arguments.results}")
            continue
        worst, worst_macro, choices = float(drops[net][0]), float(drops[net][1]), int(drops[net][2])
        if choices == 0:
            problems.append(f"{net}: no choice of busy blocks was run")
            continue
        share = 100.0 * worst / arguments.supply
        place = " ".join(pins.get(net, [])) or "no pin"
        print(f"power_drop: {net}: worst {worst * 1e3:.3f} mV, {share:.3f}% of {arguments.supply:g} V, "
              f"at {place}, over {choices} choices of busy blocks")
        print(f"power_drop: {net}: worst at a macro {worst_macro * 1e3:.3f} mV, "
              f"{100.0 * worst_macro / arguments.supply:.3f}%, with blocks {' '.join(busy.get(net, []))} busy")
        if share > arguments.limit:
            problems.append(f"{net} drops {share:.3f}%, above {arguments.limit:g}%")

    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="write a source file a net from the landing points")
    sources.add_argument("--landing", required=True)
    sources.add_argument("--out", required=True)
    sources.add_argument("--supply", type=float, required=True, help="the corner's supply in V")
    sources.add_argument("--size", type=float, default=0.288, help="side of a source in um")
    sources.add_argument("--shift", nargs=2, action="append", default=[], metavar=("NET", "UM"),
                         help="move a net's sources north by this much, for studies of the pitch")
    verdict = commands.add_parser("judge", help="judge the worst drop of each net")
    verdict.add_argument("--landing", required=True)
    verdict.add_argument("--results", required=True)
    verdict.add_argument("--supply", type=float, required=True, help="the corner's supply in V")
    verdict.add_argument("--limit", type=float, default=0.5, help="drop in percent of the supply")
    verdict.add_argument("--expect-failure", action="store_true")
    verdict.add_argument("--pending", help="the pending list, whose row of --key excuses a failure")
    verdict.add_argument("--key", help="the check's key in the pending list")
    arguments = parser.parse_args()
    if arguments.command == "sources":
        arguments.shift = {net: float(um) for net, um in arguments.shift}
        write_sources(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
