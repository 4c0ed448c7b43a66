#!/usr/bin/env python3
# ============================================================================
# count_cells.py : placed cells of the final layouts by class
# ============================================================================
"""Counts the placed cells of each final DEF by the step that made them."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

ReadError = floorplan.ReadError

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# ----------------------------------------------------------------------------
# Name rules
# ----------------------------------------------------------------------------
# Cells left out, by master and by the name that tapcell or
# filler_placement gives them.  Both must agree.
PHYSICAL = [
    ("taps", re.compile(r"^TAPCELL"), re.compile(r"^TAP_TAPCELL_ROW_\d+(_\d+)*$")),
    ("endcaps", re.compile(r"^TAPCELL"), re.compile(r"^PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+$")),
    ("fill", re.compile(r"^FILLER"), re.compile(r"^FILLER_\d+_\d+$")),
    ("decap", re.compile(r"^DECAP"), re.compile(r"^FILLER_\d+_\d+$")),
]

# Cells that the layout flow adds, as class, sub-class and name.  Gates that
# the setup repair writes where it rebuilds a cone of logic are named remap.
FLOW_RULES = [
    ("Rebuilt logic", "remap", re.compile(r"^remap\d+$")),
    ("Hold buffers", "hold", re.compile(r"^hold\d+$")),
    ("Repair buffers", "rebuffer", re.compile(r"^rebuffer\d+$")),
    ("Repair buffers", "load_slew", re.compile(r"^load_slew\d+$")),
    ("Repair buffers", "max_length", re.compile(r"^max_length\d+$")),
    ("Repair buffers", "wire", re.compile(r"^wire\d+$")),
    ("Repair buffers", "port_buf", re.compile(r"^port_buf\d+$")),
    ("Repair buffers", "fanout", re.compile(r"^fanout\d+$")),
    ("Repair buffers", "max_cap", re.compile(r"^max_cap\d+$")),
    ("Clock tree", "clkbuf", re.compile(r"^clkbuf_(leaf_\d+|\d+(_\d+)*(__f)?)_\S+$")),
]
SRAM_CLOCK_BUFFER = re.compile(r"^[A-Za-z]\w*_buffer$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
TIE_NAME = re.compile(r"^(?P<load>.+)_\d+$")

# Synthesized names: numbered gates, registers named after their signal and
# the internal cell that they came from, and cells or macros instantiated
# in the RTL under their instance path.
SEGMENT = r"[A-Za-z]\w*(\\\[\d+\\\])*"
SYNTHESIZED = [
    ("gates", re.compile(r"^_\d+_$")),
    ("registers", re.compile(rf"^({SEGMENT}\.)*{SEGMENT}\$_[A-Z]+_[A-Z0-9]+_$")),
    ("RTL instances", re.compile(rf"^({SEGMENT}\.)+u_\w+$")),
]

CLASSES = [
    ("Logic", [name for name, _ in SYNTHESIZED]),
    ("Rebuilt logic", ["remap"]),
    ("Tie cells", ["tie"]),
    ("Hold buffers", ["hold"]),
    ("Repair buffers", ["rebuffer", "load_slew", "max_length", "wire", "port_buf", "fanout", "max_cap"]),
    ("Clock tree", ["clkbuf", "SRAM clock buffers"]),
]


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def read_components(path):
    """Design name and the COMPONENTS section as (name, master, status, source)."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error}")
    design, declared, components = None, None, []
    with handle:
        statement = []
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if declared is None:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif re.match(r"^COMPONENTS\s", line):
                    match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                    if not match:
                        raise ReadError(f"{path}:{number}: cannot read '{line}'")
                    declared = int(match.group(1))
                continue
            if line == "END COMPONENTS":
                if statement:
                    raise ReadError(f"{path}:{number}: unfinished component '{' '.join(statement)[:80]}'")
                break
            if line.startswith("END ") or re.match(r"^(PINS|NETS|SPECIALNETS|BLOCKAGES)\s", line):
                raise ReadError(f"{path}:{number}: '{line}' inside COMPONENTS")
            if not line:
                continue
            statement.append(line)
            if line.endswith(";"):
                components.append(component_fields(" ".join(statement), path, number))
                statement = []
        else:
            if declared is None:
                raise ReadError(f"{path}: no COMPONENTS section")
            raise ReadError(f"{path}: COMPONENTS ends without END COMPONENTS after {len(components)} items")
    if design is None:
        raise ReadError(f"{path}: no DESIGN statement before COMPONENTS")
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} items and holds {len(components)}")
    names = set()
    for name, _, _, _ in components:
        if name in names:
            raise ReadError(f"{path}: component {name} is listed twice")
        names.add(name)

    # A file cut short after the section would still be read this far.
    with open(path, "rb") as tail:
        tail.seek(max(0, os.path.getsize(path) - 256))
        if not re.search(rb"^END DESIGN\s*$", tail.read(), re.M):
            raise ReadError(f"{path}: no END DESIGN at the end of the file")
    return design, components


def component_fields(statement, path, number):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-":
        raise ReadError(f"{path}:{number}: cannot read component '{statement[:80]}'")
    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+", statement)
    source = re.search(r"\+\s+SOURCE\s+(\w+)", statement)
    return (fields[1], fields[2], place.group(1) if place else "UNPLACED",
            source.group(1) if source else None)


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def classify(name, master, source, names, sram_buffer_prefixes):
    """Class and sub-class of one standard cell, or None and the reason."""
    for cell_class, sub_class, pattern in FLOW_RULES:
        if pattern.match(name):
            return cell_class, sub_class
    for prefix in sram_buffer_prefixes:
        if name.startswith(prefix) and SRAM_CLOCK_BUFFER.match(name[len(prefix):]):
            return "Clock tree", "SRAM clock buffers"

    # The design repair at placement gives each tied input a tie cell of its
    # own, named after the instance that it drives.
    tie = TIE_NAME.match(name)
    if TIE_MASTER.match(master) and tie and tie.group("load") in names:
        return "Tie cells", "tie"

    # A synthesized name on a cell that the DEF credits to timing repair
    # means a repair step that names cells after the netlist.
    for sub_class, pattern in SYNTHESIZED:
        if pattern.match(name):
            if source not in (None, "NETLIST"):
                return None, f"a synthesized name with SOURCE {source}"
            return "Logic", sub_class
    return None, "no rule"


def count_level(path, masters):
    design, components = read_components(path)
    names = {name for name, _, _, _ in components}
    macros = {name for name, master, _, _ in components
              if master in masters and masters[master]["class"].startswith("BLOCK")}
    sram_buffer_prefixes = [name.replace(".", "_") + "_" for name in sorted(macros)]

    counts = {sub: 0 for _, subs in CLASSES for sub in subs}
    areas = dict.fromkeys(counts, 0.0)
    macro_counts, macro_area = {}, 0.0
    left_out = {kind: 0 for kind, _, _ in PHYSICAL}
    unknown, unplaced, missing = [], [], set()
    for name, master, status, source in components:
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        if master not in masters:
            missing.add(master)
            continue
        size = masters[master]["width"] * masters[master]["height"]
        if name in macros:
            macro_counts[master] = macro_counts.get(master, 0) + 1
            macro_area += size
            continue
        physical = [kind for kind, master_rule, name_rule in PHYSICAL
                    if master_rule.match(master) and name_rule.match(name)]
        if physical:
            left_out[physical[0]] += 1
            continue
        cell_class, sub_class = classify(name, master, source, names, sram_buffer_prefixes)
        if cell_class is None:
            unknown.append(f"{name} ({master}, {sub_class})")
            continue
        counts[sub_class] += 1
        areas[sub_class] += size

    problems = []
    if missing:
        problems.append(f"no LEF for {', '.join(sorted(missing)[:5])}")
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced: {', '.join(unplaced[:5])}")
    if unknown:
        problems.append(f"{len(unknown)} unclassified: {', '.join(unknown[:5])}")
    return {"design": design, "declared": len(components), "counts": counts, "areas": areas,
            "macros": macro_counts, "macro_area": macro_area, "left_out": left_out, "problems": problems}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def level_table(level, path, figures):
    cells = sum(figures["counts"].values())
    area = sum(figures["areas"].values())

    def share(part, whole):
        return f"{100.0 * part / whole:>9.1f}" if whole else f"{'-':>9}"

    lines = [f"{level} (design {figures['design']}, {path})", "",
             f"{'class':<24}{'cells':>9}{'share %':>9}{'area um2':>12}{'share %':>9}"]
    for cell_class, subs in CLASSES:
        count = sum(figures["counts"][sub] for sub in subs)
        class_area = sum(figures["areas"][sub] for sub in subs)
        lines.append(f"{cell_class:<24}{count:>9}{share(count, cells)}{class_area:>12.1f}{share(class_area, area)}")
        if len(subs) > 1:
            for sub in subs:
                lines.append(f"  {sub:<22}{figures['counts'][sub]:>9}{'':>9}{figures['areas'][sub]:>12.1f}")
    lines.append(f"{'standard cells':<24}{cells:>9}{share(cells, cells)}{area:>12.1f}{share(area, area)}")
    lines.append(f"{'Macros':<24}{sum(figures['macros'].values()):>9}{'':>9}{figures['macro_area']:>12.1f}")
    for master in sorted(figures["macros"]):
        lines.append(f"  {master:<22}{figures['macros'][master]:>9}")
    left_out = ", ".join(f"{count} {kind}" for kind, count in figures["left_out"].items())
    lines.append(f"left out: {left_out}; {figures['declared']} components in all")
    for problem in figures["problems"]:
        lines.append(f"FAIL: {problem}")
    return lines


def platform_lef(name):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "lef", name)


def read_masters(extra_lefs):
    masters = {}
    for path in [platform_lef(name) for name in CELL_LEFS] + list(extra_lefs):
        before = len(masters)
        floorplan.read_lef(path, masters)
        if len(masters) == before:
            raise ReadError(f"no MACRO in LEF {path}")
    return masters


def run(def_paths, extra_lefs, report_path):
    """Counts every DEF; returns True when each could be counted."""
    lines, summary, failures = [], [], []
    try:
        masters = read_masters(extra_lefs)
        for path in def_paths:
            level = os.path.splitext(os.path.basename(path))[0]
            try:
                figures = count_level(path, masters)
            except (ReadError, ValueError, OSError) as error:
                lines += [f"{level} ({path})", "", f"FAIL: {error}", ""]
                failures.append(f"{level}: {error}")
                continue
            lines += level_table(level, path, figures) + [""]
            if figures["problems"]:
                failures.append(f"{level}: {'; '.join(figures['problems'])}")
            else:
                total = sum(figures["counts"].values())
                macros = sum(figures["macros"].values())
                summary.append(f"{level} {total} cells" +
                               (f" and {macros} macro{'s' if macros > 1 else ''}" if macros else ""))
        verdict = ("cells: FAIL (" + "; ".join(failures) + ")" if failures else
                   "cells: PASS (" + ", ".join(summary) + "; counted only, no limit)")
    except (ReadError, OSError) as error:
        failures.append(str(error))
        verdict = f"cells: FAIL (cannot count: {error})"
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write(f"cells of {', '.join(def_paths)}\n\n")
            report.write("\n".join(lines) + ("\n" if lines else ""))
            report.write(verdict + "\n")
    print(verdict)
    return not failures


# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
# Counts of cells_good.def by sub-class, as make_cell_cases.py builds it
GOOD_COUNTS = {
    "gates": 575, "registers": 211, "RTL instances": 2, "remap": 6, "tie": 2, "hold": 12,
    "rebuffer": 10, "load_slew": 4, "max_length": 3, "wire": 2, "port_buf": 5, "fanout": 0, "max_cap": 0,
    "clkbuf": 8, "SRAM clock buffers": 1,
}
GOOD_LEFT_OUT = {"taps": 80, "endcaps": 2, "fill": 1, "decap": 2}

# Twelve hold buffers, all BUFx2 of 0.27 by 0.27 um
GOOD_HOLD_AREA = 12 * 0.27 * 0.27


def selftest(root, report_dir):
    """The good case must give its known counts and every bad case must fail for its reason."""
    cases = os.path.join(root, "tests", "cases", "layout")
    lefs = [os.path.join(cases, "partitions.lef"), platform_lef("fakeram7_128x64.lef")]
    failures = []

    good = os.path.join(cases, "cells_good.def")
    report = os.path.join(report_dir, "cells_good.rpt")
    if not run([good], lefs, report):
        failures.append("good case fails")
    else:
        figures = count_level(good, read_masters(lefs))
        wrong = [f"{sub} {figures['counts'][sub]} not {count}" for sub, count in GOOD_COUNTS.items()
                 if figures["counts"][sub] != count]
        if figures["macros"] != {"fakeram7_128x64": 1}:
            wrong.append(f"macros {figures['macros']}")
        if figures["left_out"] != GOOD_LEFT_OUT:
            wrong.append(f"left out {figures['left_out']}")
        if abs(figures["areas"]["hold"] - GOOD_HOLD_AREA) > 1e-6:
            wrong.append(f"hold buffer area {figures['areas']['hold']:.4f} um2")
        if wrong:
            failures.append("good case counted " + ", ".join(wrong))

    bad = [
        ("cells_count.def", "declares"),
        ("cells_truncated.def", "without END COMPONENTS"),
        ("cells_unplaced.def", "1 unplaced: rebuffer201"),
        ("cells_unknown.def", "1 unclassified: split7"),
        ("cells_repaired_name.def", "_900_ (NAND2x1_ASAP7_75t_R, a synthesized name with SOURCE TIMING)"),
    ]
    for name, reason in bad:
        report = os.path.join(report_dir, name.replace(".def", ".rpt"))
        passed = run([os.path.join(cases, name)], lefs, report)
        verdict = open(report).read().rstrip("\n").split("\n")[-1]
        if passed or not verdict.startswith("cells: FAIL") or reason not in verdict:
            failures.append(f"{name} is not failed on '{reason}'")
    for failure in failures:
        print("selftest: " + failure)
    print(f"selftest: {len(bad) + 1 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("defs", nargs="*", help="final DEFs, one for each level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--selftest", metavar="DIR", help="run the cases of tests/cases/layout, reports in DIR")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.selftest:
        return selftest(root, args.selftest)
    if not args.defs:
        parser.error("final DEFs or --selftest are needed")
    return 0 if run(args.defs, args.lef, args.report) else 1


if __name__ == "__main__":
    sys.exit(main())
