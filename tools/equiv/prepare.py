#!/usr/bin/env python3
"""Candidate netlist and job file of an eqcheck run."""

import argparse
import os
import re
import sys


# Candidate
def remove_output(text, port):
    """Take an output off the module's port list and keep it as a wire."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, count = re.subn(rf",\s*\n?\s*{re.escape(port)}(?=\s*[,\n]|$)", "", header)
    if count == 0:
        header, count = re.subn(rf"\(\s*{re.escape(port)}\s*,", "(", header)
    body, declared = re.subn(rf"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+{re.escape(port)};",
                             r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
    if count != 1 or declared != 1:
        raise ValueError(f"the netlist has no output {port} to take off")
    return header + body


def box_input_widths(boxes_text, box):
    match = re.search(rf"module {re.escape(box)}\(.*?endmodule", boxes_text, re.S)
    if not match:
        raise ValueError(f"the boxes file has no box {box}")
    widths = {}
    for width, name in re.findall(r"^\s*input\s+(?:\[([0-9]+):[0-9]+\]\s+)?(\w+);",
                                  match.group(0), re.M):
        widths[name] = int(width) + 1 if width else 1
    return widths


def tie_box_inputs(text, box, pins, widths):
    """Hold the named inputs of every instance of a box at 0."""
    instances = 0

    def tie(instance):
        nonlocal instances
        instances += 1
        body = instance.group(0)
        for pin in pins:
            if pin not in widths:
                raise ValueError(f"the box {box} has no input {pin}")
            zero = f"{widths[pin]}'b" + "0" * widths[pin]
            body, count = re.subn(rf"\.{pin}\((\{{[^}}]*\}}|[^()]*)\)", f".{pin}({zero})", body)
            if count != 1:
                raise ValueError(f"an instance of {box} has no connection of {pin}")
        return body

    text = re.sub(rf"^\s*{re.escape(box)}\s+\S+\s*\(.*?\);", tie, text, flags=re.M | re.S)
    if instances == 0:
        raise ValueError(f"the netlist has no instance of {box}")
    print(f"Held {', '.join(pins)} at 0 on {instances} instances of {box}")
    return text


def plant_difference(text):
    """Change into an OR gate the first two-input AND gate that drives a flip-flop's data pin."""
    instances = list(re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S))
    data_nets = set()
    for instance in instances:
        if re.match(r"DFF|SDF", instance.group(1)):
            data_nets.update(re.findall(r"\.D\(\s*([^()]*?)\s*\)", instance.group(3)))
    for instance in instances:
        output = re.search(r"\.Y\(\s*([^()]*?)\s*\)", instance.group(3))
        if instance.group(1).startswith("AND2x2") and output and output.group(1) in data_nets:
            print(f"Changed {instance.group(2)} from an AND to an OR gate")
            start = instance.start(1)
            return text[:start] + "OR2x2" + text[start + len("AND2x2"):]
    raise ValueError("the netlist has no AND gate before a flip-flop to change")


# Job
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, arguments, golden, boxes, candidate):
    stem = os.path.splitext(os.path.basename(path))[0]
    lines = [
        "input_paths:",
        f"  - {quoted([golden, boxes])}",
        f"  - {quoted([candidate, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
    ]
    # Against a netlist of the same synthesis every register has a partner of its own name, so the
    # registers are compared one to one. The layout's copies of a clock gate stand for that gate.
    if arguments.pair_registers:
        lines += ["registers: paired", "cloned_gates: allow"]
    else:
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    lines += [
        f"clock: {quoted(arguments.clock)}",
        "constants: {" + ", ".join(f"{name}: 0" for name in arguments.hold_low) + "}",
    ]
    # Several clocks leave the control rule to the crossing checks of sign-off.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    lines += [
        f"report_json: {stem}.json",
        f"log_file: {stem}.detail.log",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist of the flow")
    parser.add_argument("--folder", required=True, help="the run's folder, with the reference in in/")
    parser.add_argument("--golden", default="in/ref.v", help="the golden, inside the folder")
    parser.add_argument("--candidate", default="in/net.v", help="the candidate to write, inside the folder")
    parser.add_argument("--job", default="job.yaml", help="the job file to write, inside the folder")
    parser.add_argument("--pair-registers", action="store_true",
                        help="compare register by register, for a netlist as golden")
    parser.add_argument("--plant-difference", action="store_true",
                        help="change one gate of the candidate, for the selftest")
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file")
    parser.add_argument("--clock", action="append", default=[], help="a clock port")
    parser.add_argument("--hold-low", action="append", default=[], help="an input held at 0")
    parser.add_argument("--remove-output", action="append", default=[],
                        help="an output that the reference lacks")
    parser.add_argument("--tie", action="append", default=[], metavar="BOX.PIN",
                        help="an input of a black box held at 0 in the candidate")
    parser.add_argument("--wall", type=int, required=True, help="budget_wall_s")
    parser.add_argument("--threads", type=int, required=True)
    arguments = parser.parse_args()

    if not arguments.lib or not arguments.clock:
        print("ERROR: the job needs its libraries and clocks")
        return 1

    try:
        boxes = os.path.join("in", "ref.v.boxes")
        candidate = arguments.candidate
        if not os.path.isfile(os.path.join(arguments.folder, arguments.golden)):
            raise ValueError(f"the golden {arguments.golden} is missing in {arguments.folder}")
        with open(arguments.netlist) as stream:
            text = stream.read()
        for port in arguments.remove_output:
            text = remove_output(text, port)
            print(f"Took {port} off the candidate")
        if arguments.tie:
            with open(os.path.join(arguments.folder, boxes)) as stream:
                boxes_text = stream.read()
            by_box = {}
            for item in arguments.tie:
                box, pin = item.split(".")
                by_box.setdefault(box, []).append(pin)
            for box, pins in by_box.items():
                text = tie_box_inputs(text, box, pins, box_input_widths(boxes_text, box))
        if arguments.plant_difference:
            text = plant_difference(text)
        with open(os.path.join(arguments.folder, candidate), "w") as stream:
            stream.write(text)
        write_job(os.path.join(arguments.folder, arguments.job), arguments, arguments.golden, boxes,
                  candidate)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1
    print(f"Wrote {candidate} and {arguments.job} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
