#!/usr/bin/env python3
"""Candidate netlist and job file of an eqcheck run."""

import argparse
import fnmatch
import gzip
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


# Planted difference
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
FLIP_FLOP = re.compile(r"DFF|SDF")
PASS_CELL = re.compile(r"BUF|INV|HB")
AND_CELL = re.compile(r"AND(\d+x\w+)")


def connections(instance):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3)))


def nets(instances):
    """The driver of each net and the number of pins that read it."""
    drivers, readers = {}, {}
    for instance in instances:
        for pin, net in connections(instance).items():
            if pin in ("Y", "Q", "QN"):
                drivers[net] = instance
            else:
                readers[net] = readers.get(net, 0) + 1
    return drivers, readers


def through_buffers(net, by_net):
    """The instance that drives net, looking through buffers and inverters."""
    instance = by_net.get(net)
    while instance is not None and PASS_CELL.match(instance.group(1)):
        instance = by_net.get(connections(instance).get("A"))
    return instance


def output_bits(text, pattern):
    """The nets of the output ports whose names match pattern, in name and bit order."""
    bits = []
    for width, name in re.findall(r"^\s*output\s+(?:\[([0-9]+):[0-9]+\]\s+)?(\w+)\s*;", text, re.M):
        if fnmatch.fnmatchcase(name, pattern):
            indices = range(int(width) + 1) if width else [None]
            bits += [(name, index) for index in indices]
    return [name if index is None else f"{name}[{index}]" for name, index in sorted(bits)]


def gate_at_port_register(text, instances, pattern):
    """The AND gate that feeds nothing but the data pin of a register of a matching output port."""
    by_net, readers = nets(instances)
    ports = output_bits(text, pattern)
    if not ports:
        raise ValueError(f"the netlist has no output port that matches {pattern}")
    for port in ports:
        register = through_buffers(port, by_net)
        if register is None or not FLIP_FLOP.match(register.group(1)):
            continue
        net = connections(register).get("D")
        gate = by_net.get(net)
        while gate is not None and PASS_CELL.match(gate.group(1)) and readers.get(net) == 1:
            net = connections(gate).get("A")
            gate = by_net.get(net)
        if gate is not None and AND_CELL.match(gate.group(1)) and readers.get(net) == 1:
            return gate, f"before {register.group(2)}, which drives {port},"
    raise ValueError(f"no output port that matches {pattern} has a register behind an AND gate "
                     "of its own")


def gate_at_register(instances):
    """The first two-input AND gate that drives a flip-flop's data pin."""
    data_nets = set()
    for instance in instances:
        if FLIP_FLOP.match(instance.group(1)):
            data_nets.add(connections(instance).get("D"))
    for instance in instances:
        if instance.group(1).startswith("AND2x2") and connections(instance).get("Y") in data_nets:
            return instance, "before a flip-flop"
    raise ValueError("the netlist has no AND gate before a flip-flop to change")


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", stream.read(), re.M))
    return cells


def plant_difference(text, port_pattern, libraries):
    """Change one AND gate before a flip-flop into the OR gate of the same size and flavour."""
    instances = list(INSTANCE.finditer(text))
    if port_pattern:
        gate, place = gate_at_port_register(text, instances, port_pattern)
    else:
        gate, place = gate_at_register(instances)
    cell = gate.group(1)
    replacement = AND_CELL.sub(r"OR\1", cell, count=1)
    if replacement not in library_cells(libraries):
        raise ValueError(f"the libraries have no {replacement} to put in place of {cell}")
    print(f"Changed {gate.group(2)} ({cell}) {place} into {replacement}")
    return text[:gate.start(1)] + replacement + text[gate.end(1):]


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
    parser.add_argument("--plant-port", metavar="PATTERN",
                        help="change the gate before the register of an output port that matches")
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
    if arguments.plant_port and not arguments.plant_difference:
        print("ERROR: --plant-port goes with --plant-difference")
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
            text = plant_difference(text, arguments.plant_port, arguments.lib)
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
