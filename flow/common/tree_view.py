#!/usr/bin/env python3
# ============================================================================
# tree_view.py : partition view for the top's clock tree
# ============================================================================
"""Copies a partition's Liberty view with its clock tree paths moved.

The top's tree builder clocks a partition's pin early by the maximum clock
tree path of its view.  That maximum is the latest register, so the
partition's registers landed before the top's.  The copy gives both the
minimum and the maximum path the registers' mean arrival at a sharp edge,
with the tables' slew dependence kept.  Timing arcs are not touched.
"""
import argparse
import re
import sys

GROUP = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
VALUES = re.compile(r'values\("([^"]*)"\)')


def shift_tables(text, mean):
    """Returns the text with every clock tree path table shifted, and the
    number of tables moved."""
    out = []
    position = 0
    moved = 0
    for match in GROUP.finditer(text):
        # the group's body runs to the end of its timing() block
        start = match.end()
        end = text.find("timing()", start)
        end = len(text) if end < 0 else end
        body = text[start:end]
        tables = list(VALUES.finditer(body))
        if len(tables) != 2:
            raise ValueError(f"clock tree path at offset {match.start()} has {len(tables)} tables, expected rise and fall")
        first_rise = float(tables[0].group(1).split(",")[0])
        delta = mean - first_rise

        def moved_values(found):
            numbers = [float(item) + delta for item in found.group(1).split(",")]
            return 'values("' + ",".join(f"{number:.2f}" for number in numbers) + '")'

        out.append(text[position:start])
        out.append(VALUES.sub(moved_values, body))
        position = end
        moved += 2
    out.append(text[position:])
    return "".join(out), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib")
    parser.add_argument("mean_file", help="file holding the registers' mean clock arrival in the view's time unit")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.mean_file) as handle:
        words = handle.read().split()
    if len(words) != 1:
        sys.exit(f"tree view: {args.mean_file} must hold one number")
    mean = float(words[0])

    with open(args.lib) as handle:
        text = handle.read()
    shifted, moved = shift_tables(text, mean)
    if moved != 4:
        sys.exit(f"tree view: {args.lib} has {moved} clock tree path tables, expected 4 (min and max, rise and fall)")
    with open(args.out, "w") as handle:
        handle.write(shifted)
    print(f"tree view: {args.out} with min and max clock tree paths at {mean:.1f} for a sharp edge")


if __name__ == "__main__":
    main()
