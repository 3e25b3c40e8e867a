#!/usr/bin/env python3
"""Top drop with one slice at its worst state and the others idle, one run per slice position."""

import argparse
import sys

from pending import finish

NETS = ("VDD", "VSS")


def read_results(path):
    records = {}
    with open(path) as results:
        for line in results:
            words = line.split()
            if words:
                records.setdefault(words[0], []).append(words[1:])
    return records


def measure(arguments):
    problems = []
    try:
        records = read_results(arguments.results)
    except OSError as error:
        return [f"can't read the results: {error}"]

    # Check the loads and the pads
    for watts, found, missing in records.get("cells", []):
        print(f"power_hot: top cells {float(watts) * 1e3:.3f} mW, {found} pins annotated, {missing} missing")
        if int(missing) > 0.05 * (int(found) + int(missing)):
            problems.append(f"activity reached only {found} of {int(found) + int(missing)} pins of the top")
    for limited, propagated in records.get("limited", []):
        print(f"power_hot: {limited} propagated rates held to one transition a cycle "
              f"(top cells {float(propagated) * 1e3:.3f} mW before)")
    for hot, idle in records.get("slices", []):
        print(f"power_hot: hot slice {float(hot) * 1e3:.3f} mW, idle slice {float(idle) * 1e3:.3f} mW")
    if not records.get("cells") or not records.get("slices"):
        problems.append("the results give no loads")
    bumps = records.get("bumps", [])
    for net, points, bare in bumps:
        print(f"power_hot: {net}: {points} bump points, {bare} over no strap of the net")
        if int(points) == 0 or int(bare):
            problems.append(f"{net}: {bare} of {points} bump points feed no strap of the net")
    if sorted(entry[0] for entry in bumps) != sorted(NETS):
        problems.append("the results do not give the bump points of each net")

    landings = records.get("landing", [])
    for net, slice_name, count in landings:
        if int(count) == 0:
            problems.append(f"{net}: no point of the top's grid lands on the pins of {slice_name}")
    if len(landings) != 2 * arguments.instances:
        problems.append(f"{len(landings)} landing counts, {2 * arguments.instances} expected")
    else:
        counts = sorted(int(entry[2]) for entry in landings)
        print(f"power_hot: each slice draws its power at {counts[0]} to {counts[-1]} landing points a net")

    # Judge every run
    runs = records.get("run", [])
    print(f"power_hot: {'net':4} {'hot slice':22} {'worst mV':>9} {'share':>7}  {'at':30} {'top cells mV':>13}  at")
    for net, hot, worst, worst_cells, *places in runs:
        share = 100.0 * float(worst) / arguments.supply
        place = " ".join(places[:3])
        cell_place = " ".join(places[3:6])
        print(f"power_hot: {net:4} {hot:22} {float(worst) * 1e3:9.2f} {share:6.2f}%  {place:30} "
              f"{float(worst_cells) * 1e3:13.2f}  {cell_place}")
        if share > arguments.limit:
            problems.append(f"{net} with {hot} hot drops {share:.2f}%, above {arguments.limit:g}%")
    expected = arguments.runs if arguments.runs is not None else arguments.instances
    for net in NETS:
        count = sum(1 for run in runs if run[0] == net)
        if count != expected:
            problems.append(f"{net}: {count} runs, {expected} expected")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--supply", type=float, required=True, help="the corner's supply in V")
    parser.add_argument("--limit", type=float, default=2.0, help="drop in percent of the supply")
    parser.add_argument("--instances", type=int, default=8, help="slice positions")
    parser.add_argument("--runs", type=int, help="runs a net, one per slice position unless given")
    parser.add_argument("--expect-failure", action="store_true")
    parser.add_argument("--pending", help="the pending list, whose row of --key excuses a failure")
    parser.add_argument("--key", help="the check's key in the pending list")
    arguments = parser.parse_args()

    problems = measure(arguments)
    for problem in problems:
        print(f"power_hot: {problem}")
    failed = bool(problems)
    if arguments.expect_failure:
        print(f"power_hot: {'PASS (failed as expected)' if failed else 'FAIL (passed where it must fail)'}")
        sys.exit(0 if failed else 1)
    finish("power_hot", failed, arguments.pending, arguments.key)


if __name__ == "__main__":
    main()
