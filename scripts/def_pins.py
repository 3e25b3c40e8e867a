"""Pins of a DEF file."""

import re

# DEF orientations as maps of a port's offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    """The DEF can't be read."""


def statements(stream, first):
    """Yield the statements of a section, from the line after its header to its END."""
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END " + first):
            if "".join(text).strip():
                raise DefError(f"the {first} section ends inside a statement")
            return
        text.append(" " + stripped)
        if stripped.endswith(";"):
            yield "".join(text).strip()
            text = []
    raise DefError(f"the file ends inside its {first} section")


def place_shapes(shapes, x, y, orientation):
    """Move a port's shapes from its offsets to the die."""
    if orientation not in ORIENTATIONS:
        raise DefError(f"port orientation {orientation} is not known")
    turn = ORIENTATIONS[orientation]
    placed = []
    for layer, x1, y1, x2, y2 in shapes:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return placed


def parse_pin(statement):
    """Read one pin statement into its name, net, direction, use and shapes on the die."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement.rstrip(";"))
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"a pin statement begins with {' '.join(tokens[:3])}")
    pin = {"name": tokens[1], "net": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            raise DefError(f"pin {pin['name']}: {word} where a + was due")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] != "(":
                index += 2  # MASK, SPACING or DESIGNRULEWIDTH and its value
            numbers = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
            if tokens[index + 3] != ")" or tokens[index + 4] != "(" or tokens[index + 7] != ")":
                raise DefError(f"pin {pin['name']}: a layer shape is not two points")
            pending.append((layer, *(int(number) for number in numbers)))
            index += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise DefError(f"pin {pin['name']}: its placement is not a point")
            x, y = int(tokens[index + 1]), int(tokens[index + 2])
            pin["shapes"].extend(place_shapes(pending, x, y, tokens[index + 4]))
            pending = []
            index += 5
        else:
            raise DefError(f"pin {pin['name']}: {key} is not read")
    if pending:
        raise DefError(f"pin {pin['name']} has shapes without a placement")
    return pin


def read_def_pins(path):
    """Design name, database units, die area and pins of a DEF file."""
    design = {"name": None, "units": None, "die": None, "pins": {}}
    declared = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise DefError("the die area is not a rectangle")
                design["die"] = tuple(numbers)
            elif words[0] == "PINS":
                declared = int(words[1])
                for statement in statements(stream, "PINS"):
                    pin = parse_pin(statement)
                    design["pins"][pin["name"]] = pin
                break
    if declared is None:
        raise DefError(f"{path} has no PINS section")
    if len(design["pins"]) != declared:
        raise DefError(f"{path} declares {declared} pins and holds {len(design['pins'])}")
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path} gives no units or no die area ahead of its pins")
    return design
