#!/usr/bin/env python3
# ============================================================================
# probe_pin_notches.py : partition LEF against metal beside its pins
# ============================================================================
"""Every shape of another net near a partition pin must lie under the LEF's
obstructions, or the top's router can draw over it.  The layers just above
and below each pin's notch must be blocked as well, or the notch becomes a
passage for the top's wires of other nets."""
import argparse
import re
import sys


def read_obstructions(path):
    layers = {}
    in_obs = False
    layer = None
    size = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                layers.setdefault(layer, []).append(box)
    if not layers or size is None:
        raise SystemExit(f"probe: no obstructions or size read from {path}")
    return layers, size


def subtract(piece, cut):
    x0, y0, x1, y1 = piece
    cx0, cy0, cx1, cy1 = cut
    if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
        return [piece]
    rest = []
    if cy0 > y0:
        rest.append((x0, y0, x1, cy0))
    if cy1 < y1:
        rest.append((x0, cy1, x1, y1))
    low, high = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        rest.append((x0, low, cx0, high))
    if cx1 < x1:
        rest.append((cx1, low, x1, high))
    return rest


def uncovered(box, obstructions):
    pieces = [box]
    for cut in obstructions:
        if not pieces:
            break
        pieces = [part for piece in pieces for part in subtract(piece, cut)]
    return pieces


def near(piece, box, margin):
    return not (piece[2] < box[0] - margin or piece[0] > box[2] + margin or
                piece[3] < box[1] - margin or piece[1] > box[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="pin and shape list from pin_neighbours.tcl")
    parser.add_argument("lef", help="the partition's abstract LEF")
    parser.add_argument("--pocket", type=float, default=0.072,
                        help="um around a pin in which open metal belongs to that pin (the notch)")
    args = parser.parse_args()

    obstructions, (die_width, die_height) = read_obstructions(args.lef)
    margin = round(args.pocket * 1000)
    number = r"(-?[\d.]+)"
    pin_line = re.compile(r"pin (\S+) (\S+) (\S+) " + " ".join([number] * 4) + "$")
    shape_line = re.compile(r"shape (\S+) (\S+) " + " ".join([number] * 4) + "$")
    pins, shapes, total = [], [], None
    with open(args.report) as report:
        for line in report:
            line = line.strip()
            match = pin_line.match(line)
            if match:
                pins.append((match.group(1), match.group(2), match.group(3),
                             tuple(round(float(match.group(k)) * 1000) for k in range(4, 8))))
                continue
            match = shape_line.match(line)
            if match:
                shapes.append((match.group(1), match.group(2),
                               tuple(round(float(match.group(k)) * 1000) for k in range(3, 7))))
                continue
            if line.startswith("end "):
                total = int(line.split()[1])
                continue
            raise SystemExit(f"probe: unread line: {line}")
    if total is None or total != len(shapes) or not pins:
        raise SystemExit("probe: the pin and shape list is incomplete")

    # Metal left open by the obstructions must belong to the pin whose
    # pocket it lies in; open metal of another net, or in no pocket, is a
    # place where the top's wires can touch it.
    hazards = []
    for net, layer, box in shapes:
        for piece in uncovered(box, obstructions.get(layer, [])):
            owners = [pin for pin in pins if pin[2] == layer and near(piece, pin[3], margin)]
            if not owners or any(pin[1] != net for pin in owners):
                hazards.append((net, layer, piece, [pin[0] for pin in owners]))

    # Passages: the notch of a pin, on the routing layers next to the pin's,
    # up to the partition's top layer, must lie under the obstructions.
    order = ["M1", "M2", "M3", "M4", "M5", "M6"]
    for name, net, layer, box in pins:
        if layer not in order:
            raise SystemExit(f"probe: pin {name} on unknown layer {layer}")
        notch = (max(box[0] - margin, 0), max(box[1] - margin, 0),
                 min(box[2] + margin, die_width), min(box[3] + margin, die_height))
        level = order.index(layer)
        for other in order[max(level - 1, 0):level] + order[level + 1:level + 2]:
            if uncovered(notch, obstructions.get(other, [])):
                hazards.append((net, other, notch, [name + " (open above or below its notch)"]))

    for net, layer, piece, owners in hazards:
        print(f"open: {net} on {layer} at {[v / 1000 for v in piece]} in the pocket of "
              f"{' '.join(owners) if owners else 'no pin'}")
    verdict = "FAIL" if hazards else "PASS"
    print(f"{verdict}: {len(hazards)} open pieces of metal beside another net's pin, "
          f"{len(shapes)} shapes near {len(pins)} pin shapes read")
    return 1 if hazards else 0


if __name__ == "__main__":
    sys.exit(main())
