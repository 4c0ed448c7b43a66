#!/usr/bin/env python3
# ============================================================================
# check_layout.py : final layouts against utilization, SLVT and channels
# ============================================================================
"""Checks of the final layouts that the sign-off command does not measure.

utilization  standard-cell area over the core less the macros, per level.
             Taps count, fill and decap do not.  A level passes when its
             figure lies between its target less 3 points and its target
             plus 1 point.  The top has no target and is only reported.
slvt         SLVT cells (masters ending in _SL) over all standard cells, per
             level and for the whole block, which counts each partition as
             often as the top instantiates it.  Fill, decap and tap cells
             and macros are left out.  Every figure must be at most 28%.
channels     gaps between neighbouring partitions in the top's DEF, the
             spine between the bank row and the line-data partition
             included.  Every gap must be at most 12 um.

Each check writes a report, prints one PASS or FAIL line and exits 1 on a
miss or on anything that it cannot read.
"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_TARGETS = {"rqc_bank": 51.0, "rqc_linedata": 44.0, "rqc_top": None}
REVISION_TARGETS = {
    "base": UTILIZATION_TARGETS,
    "r2": {"rqc_bank": 55.0, "rqc_linedata": 48.0, "rqc_top": None},
}
UTILIZATION_ABOVE = 1.0
UTILIZATION_BELOW = 3.0

SLVT_LIMIT = 28.0
CHANNEL_LIMIT = 12.0

TOP = "rqc_top"
PARTITIONS = {"u_bank0": "rqc_bank", "u_bank1": "rqc_bank", "u_bank2": "rqc_bank",
              "u_bank3": "rqc_bank", "u_linedata": "rqc_linedata"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
ReadError = floorplan.ReadError


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def utilization(design, masters):
    """Cell area, core area, macro area in um2 and the utilization in percent."""
    dbu2 = design["dbu"] ** 2
    core = floorplan.core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu2
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            if component["x"] is None:
                raise ReadError(f"{design['path']}: macro {name} is not placed")
            box = floorplan.placed_box(component, master, design["dbu"])
            macro_area += floorplan.overlap_area(box, core) / dbu2
        elif not floorplan.PHYSICAL_ONLY.match(component["master"]):
            cell_area += master["width"] * master["height"]
    free = core_area - macro_area
    if free <= 0:
        raise ReadError(f"{design['path']}: the macros fill the core")
    return cell_area, core_area, macro_area, 100.0 * cell_area / free


def threshold_counts(design):
    """SLVT cells and all standard cells, fill, decap and taps left out."""
    cells = [c["master"] for c in design["components"].values()
             if STANDARD_CELL.search(c["master"])
             and not floorplan.PHYSICAL_ONLY.match(c["master"])
             and not floorplan.TAP_MASTER.match(c["master"])]
    if not cells:
        raise ReadError(f"{design['path']}: no standard cells")
    return sum(1 for master in cells if floorplan.SLVT_MASTER.search(master)), len(cells)


def partition_boxes(design, masters):
    dbu = design["dbu"]
    boxes = {}
    for name, master in PARTITIONS.items():
        component = design["components"].get(name)
        if component is None:
            raise ReadError(f"{design['path']}: no partition instance {name}")
        if component["master"] != master:
            raise ReadError(f"{design['path']}: {name} is a {component['master']}, not a {master}")
        if component["x"] is None:
            raise ReadError(f"{design['path']}: {name} is not placed")
        box = floorplan.placed_box(component, masters[master], dbu)
        boxes[name] = tuple(value / dbu for value in box)
    return boxes


def channels(boxes):
    """Gap of every pair of partitions that face each other with nothing between."""
    found = []
    names = sorted(boxes)
    for name in names:
        for other in names:
            a, b = boxes[name], boxes[other]
            if name == other:
                continue
            if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                raise ReadError(f"partitions {name} and {other} overlap")

            # b east of a, or b north of a, where they face each other
            # gaps rounded to 0.1 nm, below the DEF's 1 nm unit
            if min(a[3], b[3]) > max(a[1], b[1]) and b[0] >= a[2]:
                gap, between = round(b[0] - a[2], 4), (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                kind = "side"
            elif min(a[2], b[2]) > max(a[0], b[0]) and b[1] >= a[3]:
                gap, between = round(b[1] - a[3], 4), (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                kind = "spine" if {PARTITIONS[name], PARTITIONS[other]} == {"rqc_bank", "rqc_linedata"} \
                    else "above"
            else:
                continue
            if any(floorplan.overlap_area(between, boxes[third]) > 0
                   for third in names if third not in (name, other)):
                continue
            found.append((name, other, kind, gap))
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def platform_lefs():
    """Cell and SRAM LEFs of the platform; the technology LEF holds no macro."""
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [path for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) if "_tech_" not in path]
    if not lefs:
        raise ReadError(f"no LEF in {platform}/lef")
    return lefs


def load(paths, extra_lefs):
    """The designs that could be read, their masters, and a line for each DEF that could not."""
    masters = {}
    for path in extra_lefs:
        floorplan.read_lef(path, masters)
    designs, problems = {}, []
    for path in paths:
        try:
            design = floorplan.read_def(path)
        except (ReadError, ValueError, KeyError, IndexError, OSError) as error:
            problems.append(str(error))
            continue
        if design["name"] in designs:
            raise ReadError(f"two DEFs of {design['name']}")
        designs[design["name"]] = design
    known = {}
    for path in platform_lefs():
        floorplan.read_lef(path, known)
    known.update(masters)
    for design in designs.values():
        missing = sorted({c["master"] for c in design["components"].values()} - set(known))
        if missing:
            raise ReadError(f"{design['path']}: no LEF for {', '.join(missing[:5])}")
    if not designs:
        raise ReadError("; ".join(problems))
    return designs, known, problems


def check_utilization(designs, masters):
    lines = [f"{'level':<14}{'cells um2':>12}{'core um2':>12}{'macros um2':>12}{'util %':>9}"
             f"{'window %':>14}  result"]
    misses, figures = [], []
    for level in sorted(designs):
        if level not in UTILIZATION_TARGETS:
            raise ReadError(f"no utilization target for level {level}")
        cells, core, macros, figure = utilization(designs[level], masters)
        target = UTILIZATION_TARGETS[level]
        if target is None:
            window, held = "report only", True
        else:
            low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
            window, held = f"{low:.0f} to {high:.0f}", low <= round(figure, 1) <= high
        lines.append(f"{level:<14}{cells:>12.1f}{core:>12.1f}{macros:>12.1f}{figure:>9.1f}"
                     f"{window:>14}  {'pass' if held else 'FAIL'}")
        figures.append(f"{level} {figure:.1f}%")
        if not held:
            misses.append(level)
    return misses, lines, ", ".join(figures)


def check_slvt(designs, masters):
    lines = [f"{'level':<14}{'copies':>7}{'SLVT':>9}{'cells':>9}{'share %':>9}  result"]
    counts = {level: threshold_counts(design) for level, design in designs.items()}
    copies = {level: 1 for level in designs}
    if TOP in designs:
        used = {}
        for component in designs[TOP]["components"].values():
            if component["master"] in UTILIZATION_TARGETS:
                used[component["master"]] = used.get(component["master"], 0) + 1
        missing = sorted(set(used) - set(designs))
        if missing:
            raise ReadError(f"the top instantiates {', '.join(missing)}, whose DEF is not given")
        copies.update(used)
    misses, figures = [], []
    if TOP not in designs:
        misses.append("block")
    total_slvt = total_cells = 0
    for level in sorted(designs):
        slvt, cells = counts[level]
        share = 100.0 * slvt / cells
        held = share <= SLVT_LIMIT
        total_slvt += copies[level] * slvt
        total_cells += copies[level] * cells
        lines.append(f"{level:<14}{copies[level]:>7}{slvt:>9}{cells:>9}{share:>9.1f}  {'pass' if held else 'FAIL'}")
        figures.append(f"{level} {share:.1f}%")
        if not held:
            misses.append(level)
    if TOP not in designs:
        lines.append(f"{'block':<14}  not counted without the top's DEF  FAIL")
        return misses, lines, ", ".join(figures)
    share = 100.0 * total_slvt / total_cells
    held = share <= SLVT_LIMIT
    lines.append(f"{'block':<14}{'':>7}{total_slvt:>9}{total_cells:>9}{share:>9.1f}  {'pass' if held else 'FAIL'}")
    figures.append(f"block {share:.1f}%")
    if not held:
        misses.append("block")
    return misses, lines, ", ".join(figures)


def check_channels(designs, masters):
    if set(designs) != {TOP}:
        raise ReadError("the channel check takes the top's DEF alone")
    boxes = partition_boxes(designs[TOP], masters)
    found = channels(boxes)
    if not any(kind == "spine" for _, _, kind, _ in found):
        raise ReadError("no bank faces the line-data partition, so the spine cannot be measured")
    lines = [f"{'from':<12}{'to':<12}{'kind':<7}{'gap um':>8}  result"]
    misses = []
    for name, other, kind, gap in found:
        held = gap <= CHANNEL_LIMIT
        lines.append(f"{name:<12}{other:<12}{kind:<7}{gap:>8.3f}  {'pass' if held else 'FAIL'}")
        if not held:
            misses.append(f"{name}-{other}")
    widest = max(gap for _, _, _, gap in found)
    spine = max(gap for _, _, kind, gap in found if kind == "spine")
    return misses, lines, f"widest {widest:.3f} um, spine {spine:.3f} um"


CHECKS = {
    "utilization": (check_utilization, f"target less {UTILIZATION_BELOW:.0f} to target plus "
                                       f"{UTILIZATION_ABOVE:.0f} points"),
    "slvt": (check_slvt, f"at most {SLVT_LIMIT:.0f}% per level and for the block"),
    "channels": (check_channels, f"at most {CHANNEL_LIMIT:.0f} um"),
}


def run(check, def_paths, extra_lefs, report_path):
    """Runs one check; returns True on a pass.  The report's last line holds the verdict."""
    function, rule = CHECKS[check]
    try:
        designs, masters, problems = load(def_paths, extra_lefs)
        misses, lines, summary = function(designs, masters)
        for problem in problems:
            misses.append("read")
            lines.append(f"cannot read: {problem}")
            summary += "; a DEF cannot be read"
        verdict = f"{check}: {'FAIL' if misses else 'PASS'} ({summary}; rule {rule})"
    except (ReadError, ValueError, KeyError, IndexError, OSError) as error:
        misses, lines = ["read"], []
        verdict = f"{check}: FAIL (cannot check: {error})"
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write(f"{check} check of {', '.join(def_paths)}\n\n")
            report.write("\n".join(lines) + ("\n\n" if lines else ""))
            report.write(verdict + "\n")
    print(verdict)
    return not misses


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
def selftest(root, report_dir):
    """Every good case must pass and every bad case must fail for its own reason."""
    cases = os.path.join(root, "tests", "cases", "layout")
    lef = [os.path.join(cases, "partitions.lef")]

    def case(name):
        return os.path.join(cases, name)

    good = [
        ("utilization", [case("bank_good.def"), case("linedata_good.def"), case("top_good.def")]),
        ("slvt", [case("bank_good.def"), case("linedata_good.def"), case("top_good.def")]),
        ("channels", [case("top_good.def")]),
    ]
    bad = [
        ("utilization", [case("bank_dense.def")], "rqc_bank"),
        ("utilization", [case("bank_sparse.def")], "rqc_bank"),
        ("slvt", [case("bank_slvt.def"), case("linedata_good.def"), case("top_good.def")], "block"),
        ("channels", [case("top_wide_spine.def")], "spine"),
        ("channels", [case("top_wide_gap.def")], "side"),
    ]
    failures = []
    for index, (check, paths) in enumerate(good):
        report = os.path.join(report_dir, f"good_{index}_{check}.rpt")
        if not run(check, paths, lef, report):
            failures.append(f"good case {index} of {check} fails")
    for index, (check, paths, reason) in enumerate(bad):
        report = os.path.join(report_dir, f"bad_{index}_{check}.rpt")
        passed = run(check, paths, lef, report)
        text = open(report).read()
        rows = [line for line in text.split("\n") if line.endswith("FAIL") and reason in line]
        if passed or "cannot check" in text or not rows:
            failures.append(f"bad case {index} of {check} is not failed on {reason}")
    for failure in failures:
        print("selftest: " + failure)
    print(f"selftest: {len(good) + len(bad) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("check", nargs="?", choices=sorted(CHECKS))
    parser.add_argument("defs", nargs="*", help="final DEFs, one for each level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the partitions")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--revision", choices=sorted(REVISION_TARGETS), default="base",
                        help="utilization targets of the base or the second revision")
    parser.add_argument("--selftest", metavar="DIR", help="run the cases of tests/cases/layout, reports in DIR")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.selftest:
        return selftest(root, args.selftest)
    if not args.check or not args.defs:
        parser.error("a check and its DEFs, or --selftest, are needed")
    UTILIZATION_TARGETS.update(REVISION_TARGETS[args.revision])
    return 0 if run(args.check, args.defs, args.lef, args.report) else 1


if __name__ == "__main__":
    sys.exit(main())
