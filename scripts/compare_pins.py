#!/usr/bin/env python3
# ============================================================================
# compare_pins.py : south, east and west pins of two layouts
# ============================================================================
"""Compare the south, east and west pins of a second layout with a first."""
import argparse
import re
import sys
from collections import Counter
from fractions import Fraction

COMPARED_EDGES = ("south", "east", "west")
SUPPLY_USES = ("POWER", "GROUND")

# Shape point turned by the pin's orientation, before its offset.  A flipped
# orientation is the plain one mirrored in x afterwards (FW takes (x, y) to
# (y, x)), as the layout database reads it.
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def integer(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise ReadError(f"{where}: '{token}' is not an integer")
    return int(token)


def read_points(tokens, start, where):
    """Points '( x y )' from tokens[start:], and the index after the last."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise ReadError(f"{where}: a point is not closed")
        points.append((integer(tokens[index + 1], where), integer(tokens[index + 2], where)))
        index += 4
    return points, index


def shape_options(tokens, index, where):
    """MASK, SPACING and DESIGNRULEWIDTH in front of a shape's points."""
    options = []
    while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        if index + 1 >= len(tokens):
            raise ReadError(f"{where}: {tokens[index]} has no value")
        options.append((tokens[index], integer(tokens[index + 1], where)))
        index += 2
    return tuple(options), index


def read_pin(tokens, where):
    """One pin statement, split at '+', into its attributes and ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError(f"{where}: a pin statement does not begin with '-'")
    name = tokens[1]
    where = f"{where}, pin {name}"
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    clauses, clause = [], None
    for token in tokens[2:]:
        if token == "+":
            clause = []
            clauses.append(clause)
        elif clause is None:
            raise ReadError(f"{where}: '{token}' outside a '+' clause")
        else:
            clause.append(token)

    port = None
    for clause in clauses:
        if not clause:
            raise ReadError(f"{where}: empty '+' clause")
        keyword = clause[0]
        if keyword == "PORT":
            if len(clause) != 1:
                raise ReadError(f"{where}: PORT takes no value")
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue
        if keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER") and port is None:
            # A pin written without PORT has exactly one port.
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)

        if keyword in ("LAYER", "POLYGON"):
            if len(clause) < 2:
                raise ReadError(f"{where}: {keyword} has no layer")
            options, index = shape_options(clause, 2, where)
            points, index = read_points(clause, index, where)
            if index != len(clause):
                raise ReadError(f"{where}: '{clause[index]}' after the points of {keyword} {clause[1]}")
            if keyword == "LAYER" and len(points) != 2:
                raise ReadError(f"{where}: LAYER {clause[1]} needs 2 points, not {len(points)}")
            if keyword == "POLYGON" and len(points) < 3:
                raise ReadError(f"{where}: POLYGON {clause[1]} needs 3 points or more, not {len(points)}")
            port["shapes"].append((keyword, clause[1], options, points))
        elif keyword == "VIA":
            if len(clause) < 2:
                raise ReadError(f"{where}: VIA has no name")
            options, index = shape_options(clause, 2, where)
            points, index = read_points(clause, index, where)
            if index != len(clause) or len(points) != 1:
                raise ReadError(f"{where}: VIA {clause[1]} needs exactly one point")
            port["shapes"].append((keyword, clause[1], options, points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(clause, 1, where)
            if len(points) != 1 or index != len(clause) - 1 or clause[index] not in ORIENTATIONS:
                raise ReadError(f"{where}: {keyword} needs one point and an orientation")
            if port["place"] is not None:
                raise ReadError(f"{where}: a port is placed twice")
            port["place"] = (keyword, points[0], clause[index])
        elif keyword == "DIRECTION":
            if len(clause) != 2:
                raise ReadError(f"{where}: DIRECTION needs one value")
            pin["direction"] = clause[1]
        elif keyword == "USE":
            if len(clause) != 2:
                raise ReadError(f"{where}: USE needs one value")
            pin["use"] = clause[1]
        elif keyword in ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                         "ANTENNAMODEL") or keyword.startswith("ANTENNAPIN"):
            continue
        else:
            raise ReadError(f"{where}: unknown pin clause '{keyword}'")

    for number, port in enumerate(pin["ports"]):
        if not port["shapes"] and port["place"] is not None:
            raise ReadError(f"{where}: port {number} is placed but has no shape")
    return pin


def def_tokens(line):
    """Tokens of a line up to its comment."""
    tokens = []
    for token in line.split():
        if token.startswith("#"):
            break
        tokens.append(token)
    return tokens


def read_def(path):
    """Distance unit, die box and pins of a DEF.  Reading stops at END PINS."""
    layout = {"path": path, "dbu": None, "die": None, "design": None, "pins": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot open {path}: {error.strerror}")
    with handle:
        try:
            pins_found = False
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                where = f"{path}:{number}"
                if re.match(r"DESIGN\s", stripped):
                    layout["design"] = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    fields = def_tokens(stripped)
                    if len(fields) != 5 or fields[4] != ";":
                        raise ReadError(f"{where}: cannot read the UNITS statement")
                    layout["dbu"] = integer(fields[3], where)
                elif re.match(r"DIEAREA\s", stripped):
                    fields = def_tokens(stripped)
                    points, index = read_points(fields, 1, where)
                    if index != len(fields) - 1 or fields[index] != ";" or len(points) < 2:
                        raise ReadError(f"{where}: cannot read the DIEAREA statement")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    if len(points) not in (2, 4) or len(set(xs)) != 2 or len(set(ys)) != 2:
                        raise ReadError(f"{where}: the die area is not a rectangle")
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"PINS\s", stripped):
                    fields = def_tokens(stripped)
                    if len(fields) != 3 or fields[2] != ";":
                        raise ReadError(f"{where}: cannot read the PINS statement")
                    declared = integer(fields[1], where)
                    read_pins_section(handle, number, path, declared, layout)
                    pins_found = True
                    break
        except UnicodeDecodeError as error:
            raise ReadError(f"{path} is not a text file: {error}")
    for key, statement in (("dbu", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if layout[key] is None:
            raise ReadError(f"{path}: no {statement} statement ahead of the PINS section")
    if not pins_found:
        raise ReadError(f"{path}: no PINS section")
    return layout


def read_pins_section(handle, start, path, declared, layout):
    statement, first_line = [], None
    for number, line in enumerate(handle, start + 1):
        tokens = def_tokens(line)
        if tokens[:2] == ["END", "PINS"]:
            if statement:
                raise ReadError(f"{path}:{first_line}: a pin statement ends without ';'")
            if len(layout["pins"]) != declared:
                raise ReadError(f"{path}: PINS declares {declared} pins, the section holds {len(layout['pins'])}")
            return
        for token in tokens:
            if first_line is None:
                first_line = number
            if token != ";":
                statement.append(token)
                continue
            pin = read_pin(statement, f"{path}:{first_line}")
            if pin["name"] in layout["pins"]:
                raise ReadError(f"{path}:{first_line}: pin {pin['name']} is given twice")
            layout["pins"][pin["name"]] = pin
            statement, first_line = [], None
    raise ReadError(f"{path}: the PINS section has no END PINS")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def absolute_shapes(pin, dbu):
    """Each port as a sorted tuple of shapes in um, or None for an unplaced pin."""
    ports = []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        _, (x0, y0), orient = port["place"]
        turn = ORIENTATIONS[orient]
        shapes = []
        for kind, layer, options, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            moved = [(Fraction(x + x0, dbu), Fraction(y + y0, dbu)) for x, y in moved]
            if kind == "LAYER":
                (ax, ay), (bx, by) = moved
                moved = [(min(ax, bx), min(ay, by)), (max(ax, bx), max(ay, by))]
            elif kind == "POLYGON":
                moved = polygon_start(moved)
            shapes.append((kind, layer, options, tuple(moved)))
        ports.append(tuple(sorted(shapes)))
    if not ports:
        return None
    return tuple(sorted(ports))


def polygon_start(points):
    """The same outline from its lowest vertex, in the lower of its two senses."""
    lowest = points.index(min(points))
    forward = points[lowest:] + points[:lowest]
    backward = [forward[0]] + forward[:0:-1]
    return min(forward, backward)


def edges_touched(ports, die):
    """Die edges that any shape of the pin reaches, in the order south, east, west, north."""
    x_low, y_low, x_high, y_high = die
    touched = []
    for shape in (shape for port in ports for shape in port):
        xs = [x for x, _ in shape[3]]
        ys = [y for _, y in shape[3]]
        for edge, reached in (("south", min(ys) <= y_low), ("east", max(xs) >= x_high),
                              ("west", min(xs) <= x_low), ("north", max(ys) >= y_high)):
            if reached and edge not in touched:
                touched.append(edge)
    return [edge for edge in ("south", "east", "west", "north") if edge in touched]


def pin_edge(ports, die):
    """The compared edge of a pin, north, or None where it reaches no edge.

    A corner pin that reaches north and another edge counts on the other edge,
    because it must then stay where it is.
    """
    touched = edges_touched(ports, die)
    for edge in COMPARED_EDGES:
        if edge in touched:
            return edge
    return "north" if touched else None


def microns(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def describe(shape):
    kind, layer, options, points = shape
    extra = "".join(f" {name} {value}" for name, value in options)
    coordinates = " ".join(f"({microns(x)} {microns(y)})" for x, y in points)
    label = layer if kind == "LAYER" else f"{kind} {layer}"
    return f"{label}{extra} {coordinates}"


def describe_port(port):
    return " + ".join(describe(shape) for shape in port)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(first, second):
    """Differences as (pin or 'die area', line), pins compared per edge, and skipped pins."""
    differences = []
    compared = Counter()
    skipped = {"north": [], "supply": []}
    dbu_first, dbu_second = first["dbu"], second["dbu"]
    die_first = [Fraction(value, dbu_first) for value in first["die"]]
    die_second = [Fraction(value, dbu_second) for value in second["die"]]
    for index, edge in ((1, "south"), (2, "east"), (0, "west")):
        if die_first[index] != die_second[index]:
            differences.append(("die area", f"die area: the {edge} edge lies at {microns(die_second[index])} um, "
                                            f"not {microns(die_first[index])} um"))

    for name in sorted(first["pins"]):
        pin = first["pins"][name]
        ports = absolute_shapes(pin, dbu_first)
        edge = pin_edge(ports, die_first) if ports is not None else None
        if pin["use"] in SUPPLY_USES and edge is None:
            skipped["supply"].append(name)
            continue
        if ports is None:
            differences.append((name, f"{name}: not placed in the first layout, so its edge is unknown"))
            continue
        if edge is None:
            differences.append((name, f"{name}: reaches no edge of the first layout's die"))
            continue
        if edge == "north":
            skipped["north"].append(name)
            continue

        compared[edge] += 1
        other = second["pins"].get(name)
        if other is None:
            differences.append((name, f"{name} ({edge}): missing from the second layout"))
            continue
        for attribute in ("direction", "use"):
            if pin[attribute] != other[attribute]:
                differences.append((name, f"{name} ({edge}): {attribute.upper()} {other[attribute]}, "
                                          f"not {pin[attribute]}"))
        other_ports = absolute_shapes(other, dbu_second)
        if other_ports is None:
            differences.append((name, f"{name} ({edge}): not placed in the second layout"))
            continue
        only_first = Counter(ports) - Counter(other_ports)
        only_second = Counter(other_ports) - Counter(ports)
        for port in sorted(only_first.elements()):
            differences.append((name, f"{name} ({edge}): first has  {describe_port(port)}"))
        for port in sorted(only_second.elements()):
            differences.append((name, f"{name} ({edge}): second has {describe_port(port)}"))

    # Pins that only the second layout has are judged on its own die.
    for name in sorted(set(second["pins"]) - set(first["pins"])):
        pin = second["pins"][name]
        ports = absolute_shapes(pin, dbu_second)
        edge = pin_edge(ports, die_second) if ports is not None else None
        if pin["use"] not in SUPPLY_USES and edge in COMPARED_EDGES:
            differences.append((name, f"{name} ({edge}): only in the second layout"))
    return differences, compared, skipped


def verdict(differences, compared):
    if not sum(compared.values()):
        return "FAIL, no south, east or west pin in the first layout"
    if not differences:
        return "PASS"
    subjects = list(dict.fromkeys(subject for subject, _ in differences))
    pins = len([subject for subject in subjects if subject != "die area"])
    parts = (["the die area"] if "die area" in subjects else []) + ([f"{pins} pin{'s' * (pins > 1)}"] if pins else [])
    return f"FAIL at {' and '.join(parts)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="final DEF of the first layout, whose die decides each pin's edge")
    parser.add_argument("second", help="final DEF of the second layout")
    args = parser.parse_args()

    try:
        first = read_def(args.first)
        second = read_def(args.second)
    except ReadError as error:
        print(f"pins: FAIL (cannot check: {error})")
        return 2

    differences, compared, skipped = compare(first, second)
    for _, line in differences:
        print(line)
    counts = ", ".join(f"{edge} {compared[edge]}" for edge in COMPARED_EDGES)
    skips = f"north {len(skipped['north'])} skipped"
    if skipped["supply"]:
        skips += f", supply {len(skipped['supply'])} on no edge skipped ({', '.join(skipped['supply'])})"
    result = verdict(differences, compared)
    print(f"pins: {result} ({counts} compared; {skips}; {args.first} against {args.second})")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
