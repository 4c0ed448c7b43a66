#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Utilization is standard-cell area with taps, without fill and decap, over
# the core less the macros.  The line-data partition is sized for its final
# layout, whose cells grow 1.25/1.10 times from placement (hold buffers at
# the SRAM inputs), so its placed figure is held to the target over that
# growth.  The tolerance covers the clock tree and the other repairs.
UTILIZATION_TOLERANCE = 3.0

LEVELS = {
    "rqc_bank": {"utilization": 51.0, "growth": 1.0, "signal_layer": 6, "supply_layer": 6},
    "rqc_linedata": {"utilization": 44.0, "growth": 1.25 / 1.10, "signal_layer": 6, "supply_layer": 6},
    "rqc_top": {"utilization": None, "growth": 1.0, "signal_layer": 7, "supply_layer": 9},
}

SLVT_SHARE_LIMIT = 28.0
PARTITION_CHANNEL_LIMIT = 12.0

# Network stop order of the south edge, west to east
SOUTH_ORDER = ["m2s_req_", "m2s_rwd_", "s2m_ndr_", "s2m_drs_", "fab_req_", "fab_rsp_"]

# Port sides: the first pattern list that matches a port gives its edge.
TOP_SIDES = [
    (["m2s_*", "s2m_*", "fab_*"], "south"),
    (["clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en", "scan_in*", "scan_out*", "apb_*"], "west"),
    (["sb_*"], "north"),
]
LINEDATA_DATA_PORTS = ["m2s_rwd_valid", "m2s_rwd_data*", "s2m_drs_data*", "fab_req_wr_data*",
                       "fab_rsp_rd_valid", "fab_rsp_rd_data*"]
PORT_SIDES = {
    "rqc_top": TOP_SIDES,
    "rqc_bank": [(["*"], "south")],
    "rqc_linedata": [(LINEDATA_DATA_PORTS, "south"), (["*"], "west")],
}

PARTITION_MASTERS = ("rqc_bank", "rqc_linedata")
SRAM_MASTER = re.compile(r"^(fakeram|fakeregfile)")
FLOP_MASTER = re.compile(r"^(S?DFF|SDF)")
SCAN_MASTER = re.compile(r"^SDF")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")
SLVT_MASTER = re.compile(r"_SL$")

# Cells a chain or a clock may pass through: pattern, input, output, and
# whether only a clock passes
PASS_THROUGH = [
    (re.compile(r"^(BUF|HB|CKBUF)"), "A", "Y", False),
    (re.compile(r"^(INV|CKINV)"), "A", "Y", False),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", False),
    (re.compile(r"^ICG"), "CLK", "GCLK", True),
]

# Linear part of each DEF orientation, as (a, b, c, d) for x' = ax + by, y' = cx + dy
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(path, masters):
    """Adds each MACRO of a LEF: size, class, pin directions and signal pin boxes."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read LEF {path}: {error}")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise ReadError(f"{path}: macro {name} has no SIZE")
        kind = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pin_body = pin.group(2)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            boxes = [tuple(float(v) for v in box) for box in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "boxes": boxes,
            }
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1).strip() if kind else "CORE",
            "pins": pins,
        }


def def_statements(lines, start):
    """Statements of the DEF section that begins at line index start, up to its END."""
    statement = []
    index = start + 1
    while index < len(lines):
        line = lines[index].split("#", 1)[0].strip()
        index += 1
        if line.startswith("END "):
            return
        if not line:
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise ReadError("a DEF section has no END")


def read_def(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    design = {"path": path, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "routed_layers": {}, "supply_layers": set()}
    sections = set()
    for index, raw in enumerate(lines):
        line = raw.strip()
        if line.startswith("DESIGN "):
            design["name"] = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                raise ReadError(f"{path}: DIEAREA is not a rectangle")
            design["die"] = numbers
        elif line.startswith("ROW "):
            fields = line.split()
            x, y = float(fields[3]), float(fields[4])
            count, step = int(fields[7]), float(fields[11])
            design["rows"].append((x, y, x + count * step))
        elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+", line):
            section = line.split()[0]
            sections.add(section)
            reader = {"COMPONENTS": read_components, "PINS": read_pins, "BLOCKAGES": read_blockages,
                      "NETS": read_nets, "SPECIALNETS": read_special_nets}[section]
            reader(def_statements(lines, index), design)
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise ReadError(f"{path}: no {key.upper()} statement")
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise ReadError(f"{path}: no {section} section")
    if not design["rows"]:
        raise ReadError(f"{path}: no ROW statements, so the core area is unknown")
    return design


def read_components(statements, design):
    for statement in statements:
        fields = statement.split()
        if fields[0] != "-":
            raise ReadError(f"unexpected component statement: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) if place else None,
            "y": float(place.group(3)) if place else None,
            "orient": place.group(4) if place else "N",
        }


def read_pins(statements, design):
    for statement in statements:
        fields = statement.split()
        name = fields[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "places": [(float(x), float(y)) for x, y in places],
            "layers": layers,
        }


def read_blockages(statements, design):
    for statement in statements:
        if "PLACEMENT" not in statement:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append(tuple(float(v) for v in box))


def read_nets(statements, design):
    for statement in statements:
        head, _, tail = statement.partition(" + ")
        fields = head.split()
        name = fields[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][name] = connections
        layers = re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", tail)
        if layers:
            design["routed_layers"][name] = set(layers)


def read_special_nets(statements, design):
    for statement in statements:
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", statement):
            design["supply_layers"].add(layer)


def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ReadError("unbalanced braces in a Tcl list")
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise ReadError("unbalanced braces in a Tcl list")
    if word:
        words.append(word)
    return words


def read_tcl_settings(path):
    """The 'set NAME VALUE' commands of a settings file, values as raw text."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read settings {path}: {error}")
    values = {}
    position = 0
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            if depth:
                raise ReadError(f"{path}: unbalanced braces after set {match.group(1)}")
            values[match.group(1)] = text[start + 1:end - 1]
        else:
            end = text.find("\n", start)
            values[match.group(1)] = text[start:end if end >= 0 else len(text)].split("#")[0].strip()
        position = end
    return values


def setting(values, name, path):
    if name not in values:
        raise ReadError(f"{path}: no setting {name}")
    return values[name]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def core_box(design):
    """Bounding box of the rows; the row height is the smallest step between rows."""
    rows = design["rows"]
    heights = sorted({r[1] for r in rows})
    steps = [b - a for a, b in zip(heights, heights[1:])]
    if not steps:
        raise ReadError("a single row gives no row height")
    return (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + min(steps))


def placed_box(component, master, dbu):
    width, height = master["width"] * dbu, master["height"] * dbu
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap_area(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0.0


def pin_edge(master):
    """The edge (west, east, south, north) that holds every signal pin of a macro, or None."""
    boxes = [box for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")
             for box in pin["boxes"]]
    if not boxes:
        return None
    reach = 0.5
    width, height = master["width"], master["height"]
    tests = {
        "west": all(box[0] <= reach for box in boxes),
        "east": all(box[2] >= width - reach for box in boxes),
        "south": all(box[1] <= reach for box in boxes),
        "north": all(box[3] >= height - reach for box in boxes),
    }
    edges = [edge for edge, held in tests.items() if held]
    return edges[0] if len(edges) == 1 else None


EDGE_NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def placed_normal(edge, orient):
    a, b, c, d = ORIENTATIONS[orient]
    x, y = EDGE_NORMALS[edge]
    return (a * x + b * y, c * x + d * y)


def strip_beside(box, normal, width):
    x_low, y_low, x_high, y_high = box
    return {
        (-1, 0): (x_low - width, y_low, x_low, y_high),
        (1, 0): (x_high, y_low, x_high + width, y_high),
        (0, -1): (x_low, y_low - width, x_high, y_low),
        (0, 1): (x_low, y_high, x_high, y_high + width),
    }[normal]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, key, held, text):
        self.lines.append(f"{'pass' if held else 'FAIL'}  {key:<14} {text}")
        if not held:
            self.failures.append((key, text))


def placed_target(level):
    if level["utilization"] is None:
        return None
    return level["utilization"] / level["growth"]


def check_utilization(design, masters, target, report):
    dbu2 = design["dbu"] ** 2
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu2
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            box = placed_box(component, master, design["dbu"])
            macro_area += overlap_area(box, core) / dbu2
        elif not PHYSICAL_ONLY.match(component["master"]):
            cell_area += master["width"] * master["height"]
    free = core_area - macro_area
    if free <= 0:
        report.check("utilization", False, "the macros fill the core")
        return
    utilization = 100.0 * cell_area / free
    text = (f"{utilization:.1f}% ({cell_area:.1f} um2 of cells over {core_area:.1f} um2 core "
            f"less {macro_area:.1f} um2 of macros)")
    if target is None:
        report.check("utilization", True, text + ", no target at this level")
    else:
        report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     text + f", {target:.1f}% at placement within {UTILIZATION_TOLERANCE:.0f} points")


def check_macros(design, masters, keepout_width, report):
    dbu = design["dbu"]
    core = core_box(design)
    center = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {}
    for name, component in macros.items():
        if component["x"] is None:
            report.check("macro_place", False, f"{name} is not placed")
            continue
        boxes[name] = placed_box(component, masters[component["master"]], dbu)
    for name, component in sorted(macros.items()):
        if name not in boxes:
            continue
        master = masters[component["master"]]
        box = boxes[name]
        edge = pin_edge(master)
        if edge is None:
            if SRAM_MASTER.match(component["master"]):
                report.check("orientation", False, f"{name}: the pins of {component['master']} are not on one edge")
            continue
        normal = placed_normal(edge, component["orient"])
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        facing = normal[0] * (center[0] - middle[0]) + normal[1] * (center[1] - middle[1]) > 0
        side = {v: k for k, v in EDGE_NORMALS.items()}[normal]
        report.check("orientation", facing,
                     f"{name} ({component['master']} {component['orient']}) has its pins on the {side} edge, "
                     + ("towards the core" if facing else "away from the core"))
        if not SRAM_MASTER.match(component["master"]):
            continue
        strip = strip_beside(box, normal, keepout_width * dbu)
        # place_macro snaps to the pin grid, which may leave a macro a few nm past the rows
        slack = 0.1 * dbu
        inside = (strip[0] >= core[0] - slack and strip[1] >= core[1] - slack
                  and strip[2] <= core[2] + slack and strip[3] <= core[3] + slack)
        blocked = sum(overlap_area(strip, blockage) for blockage in design["blockages"])
        strip_area = (strip[2] - strip[0]) * (strip[3] - strip[1])
        crowded = [other for other, other_box in boxes.items() if other != name and overlap_area(strip, other_box) > 0]
        report.check("keepout", inside and not crowded and blocked >= 0.99 * strip_area,
                     f"{name}: {keepout_width:.2f} um beside the pin edge, "
                     f"{100.0 * blocked / strip_area:.0f}% under placement blockage"
                     + ("" if inside else ", reaching outside the core")
                     + (f", overlapping {', '.join(crowded)}" if crowded else ""))


def check_pins(design, level, report):
    dbu = design["dbu"]
    x_low, y_low, x_high, y_high = design["die"]
    rules = PORT_SIDES[level]
    sides = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        bare = unescape(name)
        if not pin["places"]:
            report.check("pin_side", False, f"{bare} is not placed")
            continue
        x, y = pin["places"][0]
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        side = min(distances, key=distances.get)
        if distances[side] > 1.0 * dbu:
            report.check("pin_side", False, f"{bare} is {distances[side] / dbu:.2f} um inside the die")
            continue
        sides[bare] = (side, x, y)
        wanted = next((edge for patterns, edge in rules
                       if any(fnmatch.fnmatchcase(bare, p) for p in patterns)), None)
        if wanted is not None and wanted != side:
            report.check("pin_side", False, f"{bare} is on the {side} edge, not the {wanted}")
    misplaced = [key for key, _ in report.failures if key == "pin_side"]
    if not misplaced:
        report.check("pin_side", True, f"{len(sides)} signal pins on their edges")

    # south order by channel
    spans = []
    for prefix in SOUTH_ORDER:
        xs = [x for bare, (side, x, _) in sides.items() if side == "south" and bare.startswith(prefix)]
        if xs:
            spans.append((prefix, min(xs), max(xs)))
    if not spans:
        return
    if level == "rqc_top" and len(spans) != len(SOUTH_ORDER):
        report.check("south_order", False, "channels missing from the south edge: "
                     + ", ".join(p for p in SOUTH_ORDER if p not in [s[0] for s in spans]))
        return
    ordered = all(first[2] < second[1] for first, second in zip(spans, spans[1:]))
    report.check("south_order", ordered, " < ".join(p.rstrip("_") for p, _, _ in spans)
                 if ordered else "channels overlap or leave the network stop's order: "
                 + ", ".join(f"{p.rstrip('_')} {a / dbu:.1f}..{b / dbu:.1f} um" for p, a, b in spans))


def check_layers(design, level, settings, settings_path, report):
    limit = LEVELS[level]["signal_layer"]
    for name in ("signal_layers", "clock_layers"):
        value = setting(settings, name, settings_path)
        indexes = [layer_index(layer) for layer in re.split(r"[-\s]+", value.strip()) if layer]
        if None in indexes or not indexes:
            raise ReadError(f"{settings_path}: {name} is not a range of metal layers: {value}")
        report.check("layers", max(indexes) <= limit, f"{name} {value} against M{limit}")
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    high_pins = sorted(layer for layer in pin_layers if (layer_index(layer) or 0) > limit)
    report.check("layers", not high_pins, f"signal pins on {', '.join(sorted(pin_layers)) or 'no layer'}")
    high_nets = sorted(net for net, layers in design["routed_layers"].items()
                       if max(layer_index(layer) for layer in layers) > limit)
    report.check("layers", not high_nets,
                 f"{len(design['routed_layers'])} routed signal nets, {len(high_nets)} above M{limit}"
                 + (f" ({', '.join(high_nets[:3])})" if high_nets else ""))
    supply_limit = LEVELS[level]["supply_layer"]
    high_supply = sorted(layer for layer in design["supply_layers"] if layer_index(layer) > supply_limit)
    report.check("layers", not high_supply,
                 f"supply wires on {', '.join(sorted(design['supply_layers'], key=layer_index)) or 'no layer'}"
                 f" against M{supply_limit}")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.loads = {}
        self.drivers = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                if component == "PIN":
                    port = design["pins"].get(pin, {"direction": "INPUT"})
                    role = "driver" if port["direction"] == "INPUT" else "load"
                else:
                    if component not in design["components"]:
                        raise ReadError(f"net {net} names {component}, which is not a component")
                    master = masters[design["components"][component]["master"]]
                    self.pin_net[(component, pin)] = net
                    direction = master["pins"].get(pin, {}).get("direction", "INPUT")
                    role = "driver" if direction == "OUTPUT" else "load"
                (self.drivers if role == "driver" else self.loads).setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def pass_through(self, component, clock=False):
        for pattern, input_pin, output_pin, clock_only in PASS_THROUGH:
            if pattern.match(self.master(component)) and (clock or not clock_only):
                return input_pin, output_pin
        return None

    def forward(self, net, depth=64):
        """Loads reached from a net through buffers, inverters and lockup latches."""
        found, frontier, seen = [], [net], set()
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in self.loads.get(current, []):
                    if component == "PIN":
                        found.append(("PIN", pin))
                        continue
                    cell = self.pass_through(component)
                    if cell and pin == cell[0]:
                        out = self.pin_net.get((component, cell[1]))
                        if out:
                            following.append(out)
                        continue
                    found.append((component, pin))
            frontier = following
            if not frontier:
                break
        return found

    def source(self, net, depth=64):
        """The port that drives a net through buffers, inverters and clock gates, or None."""
        for _ in range(depth):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            component, pin = drivers[0]
            if component == "PIN":
                return pin
            cell = self.pass_through(component, clock=True)
            if not cell or pin != cell[1]:
                return None
            net = self.pin_net.get((component, cell[0]))
            if net is None:
                return None
        return None


def check_scan(design, masters, settings, settings_path, report):
    netlist = Netlist(design, masters)
    chains = [tcl_words(chain) for chain in tcl_words(setting(settings, "scan_chains", settings_path))]
    exclude = tcl_words(setting(settings, "scan_exclude", settings_path))
    port_net = {unescape(name): pin["net"] for name, pin in design["pins"].items()}
    on_chain = {}

    # Scan ports that the settings leave out run through a partition.
    listed = {chain[0] for chain in chains if chain}
    for port in sorted(port_net):
        if port.startswith("scan_in") and port not in listed:
            chains.append([port, port.replace("scan_in", "scan_out"), None])

    for chain in chains:
        if len(chain) != 3:
            raise ReadError(f"{settings_path}: scan chain {chain} is not {{input output clock}}")
        scan_in, scan_out, clock = chain
        label = f"{scan_in} -> {scan_out}"
        if scan_in not in port_net or scan_out not in port_net:
            report.check("scan_chain", False, f"{label}: a port of the chain is missing")
            continue
        elements, keys, net, problem, ended = [], [], port_net[scan_in], None, False
        while problem is None and not ended:
            targets = [t for t in netlist.forward(net)
                       if t == ("PIN", scan_out) or t[1] == "SI" or t[1].startswith("scan_in")]
            steps = [t for t in targets if t[0] == "PIN" or SCAN_MASTER.match(netlist.master(t[0]))
                     or netlist.master(t[0]) in PARTITION_MASTERS]
            if len(steps) != 1:
                problem = (f"after {unescape(elements[-1]) if elements else scan_in} the chain "
                           + ("ends without reaching " + scan_out if not steps else
                              f"branches to {len(steps)} places"))
                break
            component, pin = steps[0]
            if component == "PIN":
                ended = True
                break
            # a partition carries several chains, one for each scan pin
            partition = netlist.master(component) in PARTITION_MASTERS
            key = f"{component}/{pin}" if partition else component
            if key in on_chain or key in keys:
                problem = f"{unescape(key)} is reached twice"
                break
            keys.append(key)
            elements.append(component)
            if partition:
                out_pin = pin.replace("scan_in", "scan_out")
            else:
                out_pin = "QN" if "QN" in masters[netlist.master(component)]["pins"] else "Q"
            net = netlist.pin_net.get((component, out_pin))
            if net is None:
                problem = f"{unescape(component)} has no net on {out_pin}"
        if problem:
            report.check("scan_chain", False, f"{label}: {problem}")
            continue
        partitions = [e for e in elements if netlist.master(e) in PARTITION_MASTERS]
        if partitions and len(elements) != 1:
            report.check("scan_chain", False, f"{label}: mixes {len(partitions)} partitions with "
                                              f"{len(elements) - len(partitions)} flops of this level")
            continue
        if clock is None:
            report.check("scan_chain", len(partitions) == 1,
                         f"{label}: " + (f"through partition {unescape(partitions[0])}" if partitions else
                                         "not in the settings and through no partition"))
            for key in keys:
                on_chain[key] = label
            continue
        clocks = {}
        for element in elements:
            if netlist.master(element) in PARTITION_MASTERS:
                continue
            clock_net = netlist.pin_net.get((element, "CLK"))
            source = netlist.source(clock_net) if clock_net else None
            clocks.setdefault(source, []).append(element)
        strangers = {source: members for source, members in clocks.items() if source != clock}
        for key in keys:
            on_chain[key] = label
        report.check("scan_chain", not strangers and bool(elements),
                     f"{label}: {len(elements)} " + ("partition" if partitions else "flops")
                     + (f" on {clock}" if not strangers else
                        ", clocked by " + ", ".join(f"{s or 'no port'} ({len(m)})" for s, m in strangers.items())
                        + f" besides {clock}"))

    # every flop on a chain, but the excluded ones
    loose, plain = [], []
    scan_en_net = port_net.get("scan_en")
    stray_enables = []
    for name, component in design["components"].items():
        master = component["master"]
        if not FLOP_MASTER.match(master):
            continue
        bare = unescape(name)
        excluded = any(fnmatch.fnmatchcase(bare, pattern) for pattern in exclude)
        if SCAN_MASTER.match(master):
            if name not in on_chain:
                loose.append(bare)
            enable = netlist.pin_net.get((name, "SE"))
            if enable is None or netlist.source(enable) != "scan_en":
                stray_enables.append(bare)
        elif not excluded:
            plain.append(bare)
    report.check("scan_cover", not loose and not plain,
                 f"{len(on_chain)} elements on {len(chains)} chains, {len(loose)} scan flops on no chain, "
                 f"{len(plain)} plain flops not excluded"
                 + (f" ({', '.join((loose + plain)[:3])})" if loose or plain else ""))
    report.check("scan_enable", scan_en_net is not None and not stray_enables,
                 f"{len(stray_enables)} scan flops with SE not driven from scan_en"
                 + (f" ({', '.join(stray_enables[:3])})" if stray_enables else ""))


def check_slvt(design, report):
    cells = [c["master"] for c in design["components"].values()
             if not PHYSICAL_ONLY.match(c["master"]) and not TAP_MASTER.match(c["master"])
             and re.search(r"_ASAP7_75t_\w+$", c["master"])]
    slvt = sum(1 for master in cells if SLVT_MASTER.search(master))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    report.check("slvt_share", bool(cells) and share <= SLVT_SHARE_LIMIT,
                 f"{share:.1f}% SLVT ({slvt} of {len(cells)} cells), limit {SLVT_SHARE_LIMIT:.0f}%")


def check_channels(design, masters, report):
    dbu = design["dbu"]
    boxes = {name: placed_box(c, masters[c["master"]], dbu) for name, c in design["components"].items()
             if c["master"] in PARTITION_MASTERS and c["x"] is not None}
    if len(boxes) < 2:
        return
    widest = 0.0
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other == name:
                continue
            # the nearest partition to the east and to the north, where they face each other
            if min(box[3], other_box[3]) > max(box[1], other_box[1]) and other_box[0] >= box[2]:
                gap = other_box[0] - box[2]
            elif min(box[2], other_box[2]) > max(box[0], other_box[0]) and other_box[1] >= box[3]:
                gap = other_box[1] - box[3]
            else:
                continue
            between = [b for n, b in boxes.items() if n not in (name, other)
                       and overlap_area((min(box[0], other_box[0]), min(box[1], other_box[1]),
                                         max(box[2], other_box[2]), max(box[3], other_box[3])), b) > 0
                       and overlap_area(b, (box[2], box[1], other_box[0], box[3])) > 0]
            if between:
                continue
            widest = max(widest, gap / dbu)
            if gap / dbu > PARTITION_CHANNEL_LIMIT:
                report.check("channels", False, f"{unescape(name)} to {unescape(other)}: {gap / dbu:.2f} um")
    report.check("channels", widest <= PARTITION_CHANNEL_LIMIT,
                 f"widest channel between partitions {widest:.2f} um, limit {PARTITION_CHANNEL_LIMIT:.0f} um")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def run(def_path, level, settings_path, floorplan_path, lef_paths):
    report = Report()
    try:
        design = read_def(def_path)
        level = level or design["name"]
        if level not in LEVELS:
            raise ReadError(f"no targets for level {level}")
        masters = {}
        for path in lef_paths:
            read_lef(path, masters)
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise ReadError(f"no LEF for {', '.join(missing[:5])}")
        settings = read_tcl_settings(settings_path)
        floorplan = read_tcl_settings(floorplan_path) if floorplan_path else {}
        unplaced = [n for n, c in design["components"].items() if c["x"] is None]
        report.check("placed", not unplaced, f"{len(design['components']) - len(unplaced)} of "
                                             f"{len(design['components'])} components placed")

        check_utilization(design, masters, placed_target(LEVELS[level]), report)
        srams = any(SRAM_MASTER.match(c["master"]) for c in design["components"].values())
        keepout = float(setting({**settings, **floorplan}, "hold_strip",
                                f"{floorplan_path} or {settings_path}")) if srams else 0.0
        if srams and keepout <= 0:
            raise ReadError(f"{floorplan_path}: hold_strip {keepout} leaves the SRAM pin edges no keep-out")
        check_macros(design, masters, keepout, report)
        check_pins(design, level, report)
        check_layers(design, level, settings, settings_path, report)
        check_scan(design, masters, settings, settings_path, report)
        check_slvt(design, report)
        check_channels(design, masters, report)
    except (ReadError, ValueError, KeyError, IndexError) as error:
        report.check("read", False, str(error))
    print(f"check_floorplan: {def_path} ({level})")
    for line in report.lines:
        print("  " + line)
    return report


def default_lefs(def_path):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    lefs = [path for path in lefs if "_tech_" not in path]
    build = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(def_path))))
    for partition in PARTITION_MASTERS:
        lefs += sorted(glob.glob(os.path.join(build, partition, "abstract", partition + ".lef")))
    return lefs


def selftest(root):
    """The good case must pass, and each fault planted in the bad case must be reported."""
    cases = os.path.join(root, "tests", "cases", "floorplan")
    lefs = default_lefs(os.path.join(cases, "x", "y", "z.def"))
    good = run(os.path.join(cases, "good.def"), "rqc_bank", os.path.join(cases, "good_settings.tcl"),
               os.path.join(cases, "floorplan.tcl"), lefs)
    bad = run(os.path.join(cases, "bad.def"), "rqc_bank", os.path.join(cases, "bad_settings.tcl"),
              os.path.join(cases, "floorplan.tcl"), lefs)
    planted = [
        ("utilization", "31.7%"),
        ("orientation", "away from the core"),
        ("keepout", "reaching outside the core"),
        ("pin_side", "scan_out is on the north edge"),
        ("layers", "signal_layers M2-M7"),
        ("layers", "supply wires on M7"),
        ("scan_chain", "ends without reaching scan_out"),
        ("scan_cover", "180 scan flops on no chain"),
    ]
    missed = [f"{key} ({text})" for key, text in planted
              if not any(key == found and text in message for found, message in bad.failures)]
    print(f"selftest: good case {'passes' if not good.failures else 'fails on ' + ', '.join(k for k, _ in good.failures)}")
    print(f"selftest: bad case caught {len(planted) - len(missed)} of {len(planted)} planted faults")
    if good.failures or missed:
        print("selftest: FAIL" + (f", not caught: {'; '.join(missed)}" if missed else ""))
        return 1
    print("selftest: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the "
                                                 "floorplan and scan targets; exits 1 on any miss.")
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--level", help="level name, by default the DEF's design")
    parser.add_argument("--settings", help="flow settings, by default flow/LEVEL/settings.tcl")
    parser.add_argument("--floorplan", help="floorplan script, by default flow/LEVEL/floorplan.tcl")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (partition abstracts)")
    parser.add_argument("--selftest", action="store_true", help="run the good and bad cases of tests/cases")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.selftest:
        return selftest(root)
    if not args.def_file:
        parser.error("a DEF file or --selftest is needed")

    level = args.level
    if level is None:
        match = re.search(r"^DESIGN\s+(\S+)", open(args.def_file).read(4096), re.M) \
            if os.path.exists(args.def_file) else None
        level = match.group(1) if match else None
    settings = args.settings or os.path.join(root, "flow", str(level), "settings.tcl")
    floorplan = args.floorplan or os.path.join(root, "flow", str(level), "floorplan.tcl")
    report = run(args.def_file, level, settings, floorplan, default_lefs(args.def_file) + args.lef)
    print(f"check_floorplan: {'FAIL' if report.failures else 'pass'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
