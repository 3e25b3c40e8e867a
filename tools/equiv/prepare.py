#!/usr/bin/env python3
"""Candidate netlist and job file of an eqcheck run."""

import argparse
import fnmatch
import gzip
import itertools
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


# Libraries
BRACE = re.compile(r"[{}]")
GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*$")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_libraries(paths):
    """The attributes of every cell, and the attributes of each of its pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        stack, previous = [], 0
        for brace in BRACE.finditer(text):
            segment = text[previous:brace.start()]
            previous = brace.end()
            if stack and stack[-1][0] in ("cell", "pin"):
                stack[-1][2].append(segment)
            if brace.group() == "{":
                header = GROUP.search(segment)
                stack.append((header.group(1), header.group(2), []) if header else ("", "", []))
                continue
            if not stack:
                raise ValueError(f"{path} closes more groups than it opens")
            group, name, parts = stack.pop()
            if group == "pin" and stack and stack[-1][0] == "cell":
                stack[-1][2].append((name, dict(ATTRIBUTE.findall("".join(parts)))))
            elif group == "cell":
                pins = dict(part for part in parts if isinstance(part, tuple))
                attributes = {}
                for part in parts:
                    if isinstance(part, str):
                        attributes.update(ATTRIBUTE.findall(part))
                cells[name] = {"attributes": attributes, "pins": pins}
        if stack:
            raise ValueError(f"{path} ends inside a group")
    return cells


def box_cells(boxes_text):
    """The black boxes as cells with the directions of their pins."""
    cells = {}
    for name, body in re.findall(r"module\s+(\w+)\s*\(.*?\);(.*?)endmodule", boxes_text, re.S):
        ports = re.findall(r"^\s*(input|output|inout)\s+(?:\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;",
                           body, re.M)
        cells[name] = {"attributes": {}, "pins": {pin: {"direction": way} for way, pin in ports}}
    return cells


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


def plant_difference(text, port_pattern, cells):
    """Change one AND gate before a flip-flop into the OR gate of the same size and flavour."""
    instances = list(INSTANCE.finditer(text))
    if port_pattern:
        gate, place = gate_at_port_register(text, instances, port_pattern)
    else:
        gate, place = gate_at_register(instances)
    cell = gate.group(1)
    replacement = AND_CELL.sub(r"OR\1", cell, count=1)
    if replacement not in cells:
        raise ValueError(f"the libraries have no {replacement} to put in place of {cell}")
    print(f"Changed {gate.group(2)} ({cell}) {place} into {replacement}")
    return text[:gate.start(1)] + replacement + text[gate.end(1):]


# Clock gate copies
COPY = re.compile(r"^(.*)_split[0-9]+$")
GATE_ROLES = ("clock", "enable", "test", "out")


def pin_nets(instance):
    """Each pin and net of an instance, with concatenations taken apart bit by bit."""
    for pin, value in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3)):
        if value.startswith("{"):
            for net in re.findall(r"\\\S+|[^\s{},]+", value):
                yield pin, net
        elif value:
            yield pin, value


def instance_name(instance):
    return instance.group(2).lstrip("\\").strip()


def gate_roles(instance, cells):
    """The kind of a library clock gate and its pins by role, or None for another cell."""
    cell = cells.get(instance.group(1))
    if cell is None or "clock_gating_integrated_cell" not in cell["attributes"]:
        return None
    pins = {}
    for pin, attributes in cell["pins"].items():
        for role in GATE_ROLES:
            if attributes.get(f"clock_gate_{role}_pin") == "true":
                pins[role] = pin
    if "out" not in pins or "clock" not in pins:
        raise ValueError(f"the clock gate {instance.group(1)} has no marked clock or output pin")
    return cell["attributes"]["clock_gating_integrated_cell"], pins


class Buffers:
    """The nets from which a net is driven through buffers alone."""

    def __init__(self, instances, cells):
        self.cells = cells
        self.drivers = {}
        for instance in instances:
            pins = cells.get(instance.group(1), {}).get("pins", {})
            for pin, net in pin_nets(instance):
                if pins.get(pin, {}).get("direction") != "input":
                    self.drivers.setdefault(net, []).append((instance, pin))

    def buffer_input(self, net):
        """The net that a lone buffer drives onto net, or None."""
        if len(self.drivers.get(net, [])) != 1:
            return None
        instance, pin = self.drivers[net][0]
        pins = self.cells.get(instance.group(1), {}).get("pins", {})
        inputs = [name for name, values in pins.items() if values.get("direction") == "input"]
        outputs = [name for name, values in pins.items() if values.get("direction") == "output"]
        if len(inputs) != 1 or outputs != [pin]:
            return None
        if pins[pin].get("function", "").replace(" ", "").strip("()") != inputs[0]:
            return None
        return connections(instance).get(inputs[0])

    def sources(self, net):
        chain = [net]
        while (net := self.buffer_input(net)) is not None and net not in chain:
            chain.append(net)
        return chain

    def lone_driver(self, net):
        """The function, inputs and connections of the one-output cell that alone drives net."""
        if len(self.drivers.get(net, [])) != 1:
            return None
        instance, pin = self.drivers[net][0]
        pins = self.cells.get(instance.group(1), {}).get("pins", {})
        outputs = [name for name, values in pins.items() if values.get("direction") == "output"]
        function = pins.get(pin, {}).get("function")
        if outputs != [pin] or not function:
            return None
        inputs = [name for name, values in pins.items() if values.get("direction") == "input"]
        if set(re.findall(r"[A-Za-z_]\w*", function)) - set(inputs):
            return None
        return truth_table(function, inputs), inputs, connections(instance)

    def same_signal(self, net, other, depth=2):
        """Whether two nets carry one signal: buffered from one net, or driven by clones.

        A clone is a cell of the same function whose inputs, in some order, carry the signals of
        the other cell's inputs, as the timing repair leaves when it copies a gate."""
        if set(self.sources(net)) & set(self.sources(other)):
            return True
        if depth == 0:
            return False
        first = self.lone_driver(self.sources(net)[-1])
        second = self.lone_driver(self.sources(other)[-1])
        if first is None or second is None or len(first[1]) != len(second[1]):
            return False
        table, inputs, pins = first
        other_table, other_inputs, other_pins = second
        for order in itertools.permutations(other_inputs):
            if all(pins.get(pin) and other_pins.get(mate) and
                   self.same_signal(pins[pin], other_pins[mate], depth - 1)
                   for pin, mate in zip(inputs, order)) and \
                    table == reorder(other_table, other_inputs, order):
                return True
        return False


def truth_table(function, inputs):
    """The output of a Liberty function for every value of its inputs, first input lowest."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|\S", function)
    python, previous = [], None
    for token in tokens:
        operand_start = token[0].isalpha() or token[0] == "_" or token in ("(", "!")
        if operand_start and previous is not None and (previous[0].isalnum() or
                                                       previous[0] == "_" or previous in (")", "'")):
            python.append("&")
        if token[0].isalpha() or token[0] == "_":
            if token not in inputs:
                raise ValueError(f"the function {function} names {token}, which is no input")
            python.append(f"v[{inputs.index(token)}]")
        elif token == "!":
            python.append("1^")
        elif token == "'":
            python.append("^1")
        elif token in "*&":
            python.append("&")
        elif token in "+|":
            python.append("|")
        elif token in "^()":
            python.append(token)
        else:
            raise ValueError(f"the function {function} has {token}, which is no operator")
        previous = token
    expression = compile("".join(python), function, "eval")
    return tuple(eval(expression, {}, {"v": [(row >> bit) & 1 for bit in range(len(inputs))]}) & 1
                 for row in range(1 << len(inputs)))


def reorder(table, inputs, order):
    """The table of a function whose inputs are given in another order."""
    position = [inputs.index(pin) for pin in order]
    result = []
    for row in range(1 << len(inputs)):
        original = sum(((row >> bit) & 1) << position[bit] for bit in range(len(inputs)))
        result.append(table[original])
    return tuple(result)


def fold_gate_copies(text, cells):
    """Drive the output of each copy of a clock gate from the output of the gate it copies.

    A copy is named after its gate with _splitN and must be of the same kind, with its clock,
    enable and test pins on the gate's nets, on nets buffered from them, or on nets driven by
    clones of their drivers."""
    instances = [instance for instance in INSTANCE.finditer(text) if instance.group(1) != "module"]
    by_name = {instance_name(instance): instance for instance in instances}
    buffers = Buffers(instances, cells)
    folds = []
    for name, copy in by_name.items():
        match = COPY.match(name)
        copy_roles = gate_roles(copy, cells)
        if not match or copy_roles is None:
            continue
        gate_name = match.group(1)
        gate = by_name.get(gate_name)
        if gate is None or gate_roles(gate, cells) is None:
            raise ValueError(f"the clock gate copy {name} has no clock gate {gate_name}")
        if gate_roles(gate, cells) != copy_roles:
            raise ValueError(f"the clock gate copy {name} is not of the kind of {gate_name}")
        copy_pins, gate_pins = connections(copy), connections(gate)
        for role in ("clock", "enable", "test"):
            pin = copy_roles[1].get(role)
            if pin is None:
                continue
            copy_net, gate_net = copy_pins.get(pin), gate_pins.get(pin)
            if not copy_net or not gate_net or not buffers.same_signal(copy_net, gate_net):
                raise ValueError(f"the {pin} pin of the clock gate copy {name} ({copy_net}) is not "
                                 f"on the net of {gate_name} ({gate_net}) or buffered from it "
                                 f"or from a clone of its driver")
        pin = copy_roles[1]["out"]
        copy_net, gate_net = copy_pins.get(pin), gate_pins.get(pin)
        if not copy_net or not gate_net or len(buffers.drivers.get(copy_net, [])) != 1:
            raise ValueError(f"the {pin} net of the clock gate copy {name} is not its own alone")
        folds.append((copy, copy_net, gate_net, name, gate_name))

    pieces, position = [], 0
    for copy, copy_net, gate_net, _, _ in sorted(folds, key=lambda fold: fold[0].start()):
        pieces += [text[position:copy.start()], f"\n assign {copy_net} = {gate_net} ;"]
        position = copy.end()
    pieces.append(text[position:])
    return "".join(pieces), [(name, gate_name) for _, _, _, name, gate_name in folds]


def rewire_copy_enable(text, cells):
    """Put the enable pin of the first clock gate copy on the enable net of another gate."""
    instances = [instance for instance in INSTANCE.finditer(text) if instance.group(1) != "module"]
    gates = [instance for instance in instances if gate_roles(instance, cells)]
    for copy in gates:
        match = COPY.match(instance_name(copy))
        if not match:
            continue
        pin = gate_roles(copy, cells)[1].get("enable")
        own = connections(copy).get(pin)
        if not own:
            continue
        for other in gates:
            net = connections(other).get(pin)
            if instance_name(other) != match.group(1) and not COPY.match(instance_name(other)) \
                    and net and net != own:
                body, count = re.subn(rf"\.{pin}\(\s*{re.escape(own)}\s*\)", f".{pin}({net})",
                                      copy.group(0))
                if count != 1:
                    break
                print(f"Moved {pin} of {instance_name(copy)} from {own} to {net}, the enable of "
                      f"{instance_name(other)}")
                return text[:copy.start()] + body + text[copy.end():]
    raise ValueError("the netlist has no clock gate copy to move to another enable")


# Job
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, arguments, golden, boxes, candidate, folds):
    stem = os.path.splitext(os.path.basename(path))[0]
    lines = []
    if folds is not None:
        count = len(folds)
        lines.append(f"# Clock gate copies folded into their gates: {count}, see {candidate}.folds")
    lines += [
        "input_paths:",
        f"  - {quoted([golden, boxes])}",
        f"  - {quoted([candidate, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
    ]
    # Against a netlist of the same synthesis every register has a partner of its own name, so the
    # registers are compared one to one. Copies of a clock gate are folded into it beforehand, which
    # takes their latches to power up alike, and the key keeps that assumption in the verdict.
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
    parser.add_argument("--fold-gate-copies", action="store_true",
                        help="drive each copy of a clock gate from the gate it copies")
    parser.add_argument("--plant-copy-fault", action="store_true",
                        help="move one clock gate copy to another enable, for the fold's selftest")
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
    if arguments.plant_copy_fault and not arguments.fold_gate_copies:
        print("ERROR: --plant-copy-fault goes with --fold-gate-copies")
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
        with open(os.path.join(arguments.folder, boxes)) as stream:
            boxes_text = stream.read()
        if arguments.tie:
            by_box = {}
            for item in arguments.tie:
                box, pin = item.split(".")
                by_box.setdefault(box, []).append(pin)
            for box, pins in by_box.items():
                text = tie_box_inputs(text, box, pins, box_input_widths(boxes_text, box))
        cells = {}
        if arguments.plant_difference or arguments.fold_gate_copies:
            cells = read_libraries(arguments.lib)
            cells.update(box_cells(boxes_text))
        if arguments.plant_difference:
            text = plant_difference(text, arguments.plant_port, cells)

        # Fold the clock gate copies
        folds = None
        if arguments.fold_gate_copies:
            if arguments.plant_copy_fault:
                text = rewire_copy_enable(text, cells)
            text, folds = fold_gate_copies(text, cells)
            with open(os.path.join(arguments.folder, candidate + ".folds"), "w") as stream:
                stream.writelines(f"{copy} {gate}\n" for copy, gate in folds)
            print(f"Folded {len(folds)} clock gate copies into their gates")

        with open(os.path.join(arguments.folder, candidate), "w") as stream:
            stream.write(text)
        write_job(os.path.join(arguments.folder, arguments.job), arguments, arguments.golden, boxes,
                  candidate, folds)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 1
    print(f"Wrote {candidate} and {arguments.job} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
