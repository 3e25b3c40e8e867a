#!/usr/bin/env python3
"""Floorplan and scan check of a placed block."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
TRANSPARENT_PREFIXES = ("BUF", "INV", "CKINV", "HB")


class CheckError(Exception):
    """The check could not run."""


# Settings
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = value
    return settings


def setting_list(settings, name):
    return settings[name].split()


def setting_number(settings, name):
    return float(settings[name])


# Library views
def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise CheckError(f"no LEF files in {lef_dir}")
    return read_lefs_from(paths)


def read_lefs_from(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters.setdefault(words[1], master)
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Placed design
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "wire_layers": set(), "die": None, "units": 1000.0}
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for name, body in sections(text, "COMPONENTS"):
        words = body.split()
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", body)
        design["components"][name] = {
            "master": words[0] if words else "",
            "status": placement.group(1) if placement else "UNPLACED",
            "x": int(placement.group(2)) / scale if placement else None,
            "y": int(placement.group(3)) / scale if placement else None,
            "orientation": placement.group(4) if placement else None,
        }

    for name, body in sections(text, "PINS"):
        net = re.search(r"\+\s*NET\s+(\S+)", body)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
        pin = {"net": net.group(1) if net else name, "special": "+ SPECIAL" in body,
               "direction": direction.group(1) if direction else "",
               "layer": layer.group(1) if layer else None, "x": None, "y": None}
        if placement:
            pin["x"] = int(placement.group(2)) / scale
            pin["y"] = int(placement.group(3)) / scale
        if layer:
            pin["box"] = tuple(int(value) / scale for value in layer.groups()[1:])
        design["pins"].setdefault(name, pin)

    for name, body in sections(text, "NETS"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        design["nets"][name] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))

    for name, body in sections(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))

    for body in blockage_entries(text):
        partial = re.search(r"PARTIAL\s+([\d.]+)", body)
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            design["blockages"].append({
                "placement": body.lstrip().startswith("PLACEMENT"),
                "density": float(partial.group(1)) if partial else 100.0,
                "box": tuple(int(value) / scale for value in box),
            })
    return design


def sections(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        return
    for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        entry = entry.rsplit(";", 1)[0]
        name, _, body = entry.partition(" ")
        yield name, body


def blockage_entries(text):
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not match:
        return []
    return [entry for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]]


def plain(name):
    return name.replace("\\", "")


# Connectivity
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if self.is_output(component, pin):
                    self.drivers[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"].get(component, {}).get("master", "")

    def is_output(self, component, pin):
        if component == "PIN":
            port = self.design["pins"].get(pin)
            return port is not None and port["direction"] == "INPUT"
        direction = self.masters.get(self.master(component), {}).get("pins", {}).get(pin, "INPUT")
        return direction == "OUTPUT"

    def transparent(self, component):
        return self.master(component).startswith(TRANSPARENT_PREFIXES)

    def input_of(self, component):
        pins = self.masters[self.master(component)]["pins"]
        for pin, direction in pins.items():
            if direction == "INPUT" and (component, pin) in self.pin_net:
                return self.pin_net[(component, pin)]
        return None

    def output_of(self, component):
        pins = self.masters[self.master(component)]["pins"]
        for pin, direction in pins.items():
            if direction == "OUTPUT" and (component, pin) in self.pin_net:
                return self.pin_net[(component, pin)]
        return None

    def source_through_buffers(self, net, through_gates=False):
        """The driver of a net behind buffers, inverters and, if asked, clock gates."""
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            component, pin = driver
            if component == "PIN":
                return driver
            if self.transparent(component):
                net = self.input_of(component)
            elif through_gates and self.master(component).startswith("ICG"):
                net = self.pin_net.get((component, "CLK"))
            else:
                return driver
            if net is None:
                return None
        return None

    def scan_loads(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((component, pin))
                elif self.transparent(component):
                    output = self.output_of(component)
                    if output:
                        pending.append(output)
        return found


# Checks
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


def check_utilization(design, masters, settings, report):
    low, high = (float(value) for value in setting_list(settings, "utilization_range"))
    xmin, ymin, xmax, ymax = design["die"]
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = area / ((xmax - xmin) * (ymax - ymin))
    problems = [f"no LEF view of {master}" for master in sorted(unknown)]
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1%} outside {low:.0%} to {high:.0%}")
    report.result("utilization", problems, f"{utilization:.1%} of the die, range {low:.0%} to {high:.0%}")


def block_macros(design, masters, settings):
    pattern = re.compile(settings["macro_path_pattern"])
    macros = []
    for name, component in design["components"].items():
        if component["master"] != settings["macro_master"]:
            continue
        match = pattern.match(plain(name))
        width, height = masters[component["master"]]["size"]
        macros.append({"name": plain(name), "lane": match.group(1) if match else None,
                       "side": match.group(2) if match else None, "width": width,
                       "height": height, **component})
    return macros


def check_macros(design, masters, settings, report):
    macros = block_macros(design, masters, settings)
    problems = []
    west = DEF_ORIENTATIONS[settings["west_orientation"]]
    east = DEF_ORIENTATIONS[settings["east_orientation"]]
    channel = setting_number(settings, "lane_channel_width")
    lanes = {}
    for macro in macros:
        if macro["lane"] is None:
            problems.append(f"{macro['name']} is in no block lane")
            continue
        if macro["status"] not in ("FIXED", "PLACED"):
            problems.append(f"{macro['name']} is not placed")
            continue
        wanted = west if macro["side"] == settings["west_macro"] else east
        if macro["orientation"] != wanted:
            problems.append(f"{macro['name']} is {macro['orientation']}, not {wanted}")
        lanes.setdefault(macro["lane"], {})[macro["side"] == settings["west_macro"]] = macro
    for lane, pair in sorted(lanes.items()):
        if len(pair) != 2:
            problems.append(f"lane {lane} has {len(pair)} macros")
            continue
        west_macro, east_macro = pair[True], pair[False]
        gap = east_macro["x"] - (west_macro["x"] + west_macro["width"])
        if abs(gap - channel) > 0.01 or abs(east_macro["y"] - west_macro["y"]) > 0.01:
            problems.append(f"lane {lane} macros stand {gap:.3f} um apart, not {channel} um across one channel")
    if not macros:
        problems.append(f"no {settings['macro_master']} macro")
    report.result("macros", problems, f"{len(macros)} macros in {len(lanes)} lanes, west {west}, east {east}")
    return macros


def check_keepouts(design, masters, settings, macros, report):
    halo = setting_number(settings, "macro_halo_x")
    strip = setting_number(settings, "hold_strip_width")
    bottom = setting_number(settings, "hold_strip_bottom")
    top = setting_number(settings, "hold_strip_top")
    density = setting_number(settings, "hold_strip_density")
    reach = halo + strip + 1.0
    problems = []
    for macro in macros:
        facing_east = macro["side"] == settings["west_macro"]
        edge = macro["x"] + macro["width"] if facing_east else macro["x"]
        found = False
        for blockage in design["blockages"]:
            x1, y1, x2, y2 = blockage["box"]
            if not blockage["placement"] or abs(blockage["density"] - density) > 0.01:
                continue
            inside = edge + halo <= x1 and x2 <= edge + reach if facing_east else edge - reach <= x1 and x2 <= edge - halo
            covers = y1 <= macro["y"] + bottom + 0.01 and y2 >= macro["y"] + top - 0.01
            if inside and covers:
                found = True
        if not found:
            problems.append(f"{macro['name']} has no {density:.0f}% strip along its pins")
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master.get("size", (0.0, 0.0))
        for macro in macros:
            if (component["x"] < macro["x"] + macro["width"] + halo - 0.001
                    and component["x"] + width > macro["x"] - halo + 0.001
                    and component["y"] < macro["y"] + macro["height"]
                    and component["y"] + height > macro["y"]):
                problems.append(f"{plain(name)} stands within {halo} um of {macro['name']}")
    report.result("keepouts", problems, f"hold strips and {halo} um halos beside {len(macros)} macros")


def check_pins(design, settings, report):
    xmin, ymin, xmax, ymax = design["die"]
    edge = settings["pin_edge"]
    layer = settings["pin_layer"]
    problems = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in sorted(signal.items()):
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        x1, y1, x2, y2 = (pin["box"][0] + pin["x"], pin["box"][1] + pin["y"],
                          pin["box"][2] + pin["x"], pin["box"][3] + pin["y"])
        on_edge = {"west": abs(x1 - xmin) < 0.001, "east": abs(x2 - xmax) < 0.001,
                   "south": abs(y1 - ymin) < 0.001, "north": abs(y2 - ymax) < 0.001}[edge]
        if not on_edge:
            problems.append(f"{name} is not on the {edge} edge")
        if pin["layer"] != layer:
            problems.append(f"{name} is on {pin['layer']}, not {layer}")
    groups = {part: setting_list(settings, f"pin_groups_{part}") for part in ("south", "clock", "north")}
    clock = signal.get("clk")
    if clock is None or clock["y"] is None:
        problems.append("clk is missing or not placed")
    else:
        for name, pin in signal.items():
            if pin["y"] is None:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in groups["south"]) and pin["y"] >= clock["y"]:
                problems.append(f"{name} stands north of clk")
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in groups["north"]) and pin["y"] <= clock["y"]:
                problems.append(f"{name} stands south of clk")
    report.result("pins", problems, f"{len(signal)} signal pins on the {edge} edge on {layer}")


def check_layers(design, settings, limits, report):
    def level(name):
        return int(name[1:]) if name and name.startswith("M") else 99
    top = settings["max_routing_layer"]
    problems = []
    routing = limits.get("routing", {})
    if routing.get("top_layer") and level(top) > level(routing["top_layer"]):
        problems.append(f"the flow routes up to {top}, the limit is {routing['top_layer']}")
    for name, pin in design["pins"].items():
        ceiling = routing.get("top_supply_layer", top) if pin["special"] else top
        if pin["layer"] and level(pin["layer"]) > level(ceiling):
            problems.append(f"pin {name} is on {pin['layer']}, above {ceiling}")
    for wire in sorted(design["wire_layers"]):
        if level(wire) > level(top):
            problems.append(f"signal wires on {wire}, above {top}")
    supply_top = routing.get("top_supply_layer", top)
    for wire in sorted(design["special_layers"]):
        if level(wire) > level(supply_top):
            problems.append(f"supply wires on {wire}, above {supply_top}")
    report.result("layers", problems, f"signals up to {top}, supply up to {supply_top}")


def check_chains(design, masters, settings, netlist, report):
    clocks = setting_list(settings, "scan_chain_clocks")
    longest = int(settings["max_chain_length"])
    asynchronous = set(setting_list(settings, "scan_asynchronous_ports"))
    problems = []
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters.get(component["master"], {}).get("pins", {})}

    def clock_of(flop):
        net = netlist.pin_net.get((flop, "CLK"))
        source = netlist.source_through_buffers(net, through_gates=True) if net else None
        return source[1] if source and source[0] == "PIN" else None

    lengths = {}
    visited = set()
    for index, clock in enumerate(clocks):
        scan_in = settings["scan_in_pattern"] % index
        scan_out = settings["scan_out_pattern"] % index
        net = design["pins"].get(scan_in, {}).get("net")
        if net is None:
            problems.append(f"chain {index}: no port {scan_in}")
            continue
        members = []
        ended = False
        while len(members) <= len(scan_flops):
            loads = netlist.scan_loads(net)
            flops = [component for component, pin in loads if component != "PIN"]
            ports = [pin for component, pin in loads if component == "PIN"]
            if scan_out in ports:
                ended = True
                break
            if len(flops) != 1:
                problems.append(f"chain {index}: after {len(members)} flip-flops the chain reaches "
                                f"{len(flops)} scan inputs and no {scan_out}")
                break
            flop = flops[0]
            if flop in visited:
                problems.append(f"chain {index}: {plain(flop)} is on a chain twice")
                break
            visited.add(flop)
            members.append(flop)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {index}: {plain(flop)} drives nothing")
                break
        lengths[index] = len(members)
        if not ended:
            continue
        if len(members) > longest:
            problems.append(f"chain {index}: {len(members)} flip-flops, over {longest}")
        for flop in members:
            if clock_of(flop) != clock:
                problems.append(f"chain {index}: {plain(flop)} is clocked by {clock_of(flop)}, not {clock}")
                break
        if members:
            last = members[-1]
            data = netlist.pin_net.get((last, "D"))
            source = netlist.source_through_buffers(data) if data else None
            if source and ((source[0] == "PIN" and source[1] in asynchronous)
                           or (source[0] in scan_flops and clock_of(source[0]) != clock)):
                problems.append(f"chain {index}: ends on {plain(last)}, the first stage of a synchroniser")
    missing = scan_flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, such as {plain(sorted(missing)[0])}")
    for clock in sorted(set(clocks)):
        sizes = [lengths.get(index, 0) for index, name in enumerate(clocks) if name == clock]
        if sizes and max(sizes) - min(sizes) > max(1, max(sizes) // 100):
            problems.append(f"chains of {clock} are unbalanced: {sizes}")
    summary = ", ".join(f"{index}:{lengths.get(index, 0)}" for index in range(len(clocks)))
    report.result("chains", problems, f"{len(clocks)} chains (lengths {summary}), limit {longest}")


# Pool top level
# The top places the slice abstract eight times beside a spine and stitches its chains through
# the slices' own chains, so it has checks of its own.
def read_tcl_settings(path):
    """Settings of a Tcl file, with brace lists that run over several lines."""
    settings = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:text.index("\n", start)].strip()
        value = " ".join(line.split("#")[0] for line in value.splitlines())
        settings[match.group(1)] = " ".join(value.split())
    return settings


def dictionary_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower())
            for part in re.split(r"(\d+)", name) if part]


def ports_of(names, patterns):
    ordered = []
    for pattern in patterns:
        found = [name for name in names if fnmatch.fnmatchcase(name, pattern) and name not in ordered]
        ordered.extend(sorted(found, key=dictionary_key))
    return ordered


def pool_geometry(design, masters, settings):
    def next_step(value, step):
        return math.ceil(value / step - 1e-6) * step
    width, height = masters[settings["slice_master"]]["size"]
    east_x = next_step(width + setting_number(settings, "spine_width_min"), setting_number(settings, "grid_step_x"))
    pitch = next_step(height + setting_number(settings, "channel_height_min"), setting_number(settings, "grid_step_y"))
    band = setting_number(settings, "south_band_height")
    pairs = int(settings["pairs"])
    return {"slice_width": width, "slice_height": height, "east_x": east_x,
            "pitch": pitch, "channel": pitch - height, "band": band, "pairs": pairs,
            "channels": [(band + pair * pitch + height, band + (pair + 1) * pitch) for pair in range(pairs - 1)]}


def check_pool_slices(design, settings, geometry, report):
    pattern = re.compile(settings["slice_path_pattern"])
    west = DEF_ORIENTATIONS[settings["west_orientation"]]
    east = DEF_ORIENTATIONS[settings["east_orientation"]]
    problems = []
    found = 0
    for name, component in sorted(design["components"].items()):
        if component["master"] != settings["slice_master"]:
            continue
        found += 1
        match = pattern.search(plain(name))
        if not match:
            problems.append(f"{plain(name)} has no slice number")
            continue
        index = int(match.group(1))
        if component["status"] not in ("FIXED", "PLACED"):
            problems.append(f"{plain(name)} is not placed")
            continue
        x = 0.0 if index % 2 == 0 else geometry["east_x"]
        y = geometry["band"] + (index // 2) * geometry["pitch"]
        orientation = west if index % 2 == 0 else east
        if abs(component["x"] - x) > 0.001 or abs(component["y"] - y) > 0.001:
            problems.append(f"{plain(name)} stands at ({component['x']}, {component['y']}), not ({x:.3f}, {y:.3f})")
        if component["orientation"] != orientation:
            problems.append(f"{plain(name)} is {component['orientation']}, not {orientation}")
    if found != 2 * geometry["pairs"]:
        problems.append(f"{found} slices, not {2 * geometry['pairs']}")
    report.result("slices", problems, f"{found} slices in {geometry['pairs']} pairs, west {west}, east {east}")


def check_pool_keepouts(design, masters, settings, geometry, report):
    halo = setting_number(settings, "slice_halo_x")
    die_width = design["die"][2]
    problems = []
    keepouts = []
    for y1, y2 in geometry["channels"]:
        for x1, x2 in ((0.0, geometry["slice_width"]), (geometry["east_x"], die_width)):
            keepouts.append((x1, y1, x2, y2))
            covered = any(blockage["placement"] and blockage["density"] >= 100.0
                          and blockage["box"][0] <= x1 + 0.001 and blockage["box"][1] <= y1 + 0.001
                          and blockage["box"][2] >= x2 - 0.001 and blockage["box"][3] >= y2 - 0.001
                          for blockage in design["blockages"])
            if not covered:
                problems.append(f"the channel from ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) has no placement blockage")
    for component in design["components"].values():
        if component["master"] == settings["slice_master"]:
            x1 = component["x"] - halo
            keepouts.append((x1, component["y"], x1 + geometry["slice_width"] + 2 * halo,
                             component["y"] + geometry["slice_height"]))
    for name, component in design["components"].items():
        master = masters.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK") or component["x"] is None:
            continue
        width, height = master.get("size", (0.0, 0.0))
        for x1, y1, x2, y2 in keepouts:
            if (component["x"] < x2 - 0.001 and component["x"] + width > x1 + 0.001
                    and component["y"] < y2 - 0.001 and component["y"] + height > y1 + 0.001):
                problems.append(f"{plain(name)} stands in a channel or within {halo} um of a slice")
                break
    report.result("keepouts", problems,
                  f"{len(geometry['channels'])} channels on either side kept free, {halo} um halos")


def check_pool_utilization(design, masters, settings, geometry, report):
    low, high = (float(value) for value in setting_list(settings, "utilization_range"))
    xmin, ymin, xmax, ymax = design["die"]
    free = (xmax - xmin) * (ymax - ymin)
    free -= 2 * geometry["pairs"] * geometry["slice_width"] * geometry["slice_height"]
    free -= 2 * len(geometry["channels"]) * geometry["slice_width"] * geometry["channel"]
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master == settings["slice_master"] or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = masters.get(master, {}).get("size", (0.0, 0.0))
        area += width * height
    utilization = area / free
    problems = []
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1%} outside {low:.0%} to {high:.0%}")
    report.result("utilization", problems,
                  f"{area:.0f} um2 of cells in {free:.0f} um2 beside the slices, {utilization:.1%}")


def check_pool_pins(design, settings, report):
    xmin, ymin, xmax, ymax = design["die"]
    centre = (xmin + xmax) / 2
    span = setting_number(settings, "pin_span_limit")
    pitch = setting_number(settings, "pin_pitch")
    layer = settings["pin_layer"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    problems = []
    boxes = {}
    for name, pin in signal.items():
        if pin["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        boxes[name] = (pin["box"][0] + pin["x"], pin["box"][1] + pin["y"],
                       pin["box"][2] + pin["x"], pin["box"][3] + pin["y"])
        if pin["layer"] != layer:
            problems.append(f"{name} is on {pin['layer']}, not {layer}")
    names = sorted(boxes)
    south = ports_of(names, setting_list(settings, "pin_groups_west")
                     + setting_list(settings, "pin_groups_clock")
                     + setting_list(settings, "pin_groups_east"))
    north = ports_of(names, setting_list(settings, "pin_groups_north"))
    for name in sorted(set(signal) - set(south) - set(north)):
        problems.append(f"{name} is in no pin group")
    for edge, ordered, on_edge in (("south", south, lambda box: abs(box[1] - ymin) < 0.001),
                                   ("north", north, lambda box: abs(box[3] - ymax) < 0.001)):
        previous = None
        for name in ordered:
            box = boxes[name]
            x = (box[0] + box[2]) / 2
            if not on_edge(box):
                problems.append(f"{name} is not on the {edge} edge")
            if abs(x - centre) > span / 2:
                problems.append(f"{name} stands {abs(x - centre):.1f} um from the centre of the {edge} edge")
            if previous is not None and x <= previous[1]:
                problems.append(f"{name} stands west of {previous[0]}, against the data-flow order")
            previous = (name, x)
    if "clk" in boxes and abs((boxes["clk"][0] + boxes["clk"][2]) / 2 - centre) > pitch:
        problems.append("clk is not at the centre of the south edge")
    report.result("pins", problems, f"{len(south)} pins on the south edge and {len(north)} on the north edge, on {layer}")


def read_slice_chains(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise CheckError(f"{path} gives no slice chain")
    return lengths


def check_pool_chains(design, masters, settings, netlist, slice_lengths, report):
    chains = int(settings["clk_chains"]) + 1
    cfg_chain = int(settings["cfg_chain"])
    longest = int(settings["max_chain_length"])
    slice_master = settings["slice_master"]
    excluded = setting_list(settings, "scan_exclude_patterns")
    scan_in_pin = re.compile(settings["scan_in_pattern"].replace("[", r"\[").replace("]", r"\]").replace("%d", r"(\d+)"))
    problems = []
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in masters.get(component["master"], {}).get("pins", {})}
    synchronisers = [name for name, component in design["components"].items()
                     if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in excluded)
                     and component["master"].startswith(("DFF", "SDF"))]
    if not synchronisers:
        problems.append(f"no flip-flop matches the synchroniser patterns {' '.join(excluded)}")
    for name in synchronisers:
        if name in scan_flops:
            problems.append(f"synchroniser {plain(name)} is a scan flip-flop")

    def clock_of(flop):
        net = netlist.pin_net.get((flop, "CLK"))
        source = netlist.source_through_buffers(net, through_gates=True) if net else None
        return source[1] if source and source[0] == "PIN" else None

    def next_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in netlist.loads.get(current, []):
                if component == "PIN" or pin == "SI":
                    found.append((component, pin))
                elif netlist.master(component) == slice_master and scan_in_pin.fullmatch(pin):
                    found.append((component, pin))
                elif netlist.transparent(component):
                    output = netlist.output_of(component)
                    if output:
                        pending.append(output)
        return found

    visited = set()
    lengths = {}
    for index in range(chains):
        clock = "cfg_clk" if index == cfg_chain else "clk"
        scan_in = settings["scan_in_pattern"] % index
        scan_out = settings["scan_out_pattern"] % index
        net = design["pins"].get(scan_in, {}).get("net")
        if net is None:
            problems.append(f"chain {index}: no port {scan_in}")
            continue
        length = 0
        previous = "port"
        last_flop = None
        while True:
            loads = next_loads(net)
            ports = [pin for component, pin in loads if component == "PIN"]
            parts = [(component, pin) for component, pin in loads if component != "PIN"]
            if scan_out in ports:
                if previous != "flop":
                    problems.append(f"chain {index}: {scan_out} is driven by a {previous}, not a flip-flop")
                break
            if len(parts) != 1:
                problems.append(f"chain {index}: after {length} flip-flops the chain reaches {len(parts)} scan inputs and no {scan_out}")
                break
            component, pin = parts[0]
            if (component, pin) in visited:
                problems.append(f"chain {index}: {plain(component)}/{pin} is on a chain twice")
                break
            visited.add((component, pin))
            if pin == "SI":
                length += 1
                if clock_of(component) != clock:
                    problems.append(f"chain {index}: {plain(component)} is clocked by {clock_of(component)}, not {clock}")
                previous = "flop"
                last_flop = component
                net = netlist.pin_net.get((component, "QN"))
            else:
                chain = int(scan_in_pin.fullmatch(pin).group(1))
                if previous != "flop":
                    problems.append(f"chain {index}: {plain(component)}/{pin} is driven by a {previous}, not a flip-flop")
                length += slice_lengths.get(chain, 0)
                previous = "slice"
                net = netlist.pin_net.get((component, settings["scan_out_pattern"] % chain))
            if net is None:
                problems.append(f"chain {index}: {plain(component)} drives nothing")
                break
        lengths[index] = length
        if length > longest:
            problems.append(f"chain {index}: {length} flip-flops, over {longest}")
        if last_flop:
            data = netlist.pin_net.get((last_flop, "D"))
            source = netlist.source_through_buffers(data) if data else None
            if source and source[0] in synchronisers:
                problems.append(f"chain {index}: ends on {plain(last_flop)}, behind a synchroniser")
    missing = {flop for flop in scan_flops if (flop, "SI") not in visited}
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, such as {plain(sorted(missing)[0])}")
    slices = [name for name, component in design["components"].items() if component["master"] == slice_master]
    for name in slices:
        for chain in slice_lengths:
            if (name, settings["scan_in_pattern"] % chain) not in visited:
                problems.append(f"slice chain {plain(name)}/{settings['scan_in_pattern'] % chain} is on no chain")
    summary = ", ".join(f"{index}:{lengths.get(index, 0)}" for index in range(chains))
    report.result("chains", problems, f"{chains} chains (lengths {summary}), limit {longest}, "
                                      f"{len(synchronisers)} synchroniser flip-flops kept out")


def check_pool(design, masters, settings, limits, slice_chains, report):
    if settings["slice_master"] not in masters:
        raise CheckError(f"no LEF view of {settings['slice_master']}; name it with --extra-lef")
    if slice_chains is None:
        raise CheckError("the top's chains need the slice chain file, --slice-chains")
    geometry = pool_geometry(design, masters, settings)
    netlist = Netlist(design, masters)
    check_pool_utilization(design, masters, settings, geometry, report)
    check_pool_slices(design, settings, geometry, report)
    check_pool_keepouts(design, masters, settings, geometry, report)
    check_pool_pins(design, settings, report)
    check_layers(design, settings, limits, report)
    check_pool_chains(design, masters, settings, netlist, read_slice_chains(slice_chains), report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the level's layout settings (Tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--limits", help="the level's limits file, for the routing layers")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files")
    parser.add_argument("--extra-lef", action="append", default=[],
                        help="a further LEF file, such as a hardened block's abstract")
    parser.add_argument("--slice-chains", help="the slice's chain file, for the top's chains")
    parser.add_argument("--expect-failure", metavar="CHECKS",
                        help="pass only if each of these checks (comma-separated) fails")
    arguments = parser.parse_args()

    try:
        lef_dir = arguments.lef_dir
        if lef_dir is None:
            if "FLOW_HOME" not in os.environ:
                raise CheckError("FLOW_HOME is not set, so the kit's LEF files can't be found")
            lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        print(f"Checking {arguments.def_file} against {arguments.settings}")
        settings = read_settings(arguments.settings)
        masters = read_lefs(lef_dir)
        for path in arguments.extra_lef:
            masters.update(read_lefs_from([path]))
        design = read_def(arguments.def_file)
        limits = {}
        if arguments.limits:
            with open(arguments.limits, "rb") as stream:
                limits = tomllib.load(stream)
        report = Report()
        if "slice_master" in settings:
            check_pool(design, masters, read_tcl_settings(arguments.settings), limits,
                       arguments.slice_chains, report)
        else:
            netlist = Netlist(design, masters)
            check_utilization(design, masters, settings, report)
            macros = check_macros(design, masters, settings, report)
            check_keepouts(design, masters, settings, macros, report)
            check_pins(design, settings, report)
            check_layers(design, settings, limits, report)
            check_chains(design, masters, settings, netlist, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"ERROR: the check could not run: {error!r}")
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
