#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck job of netlist against RTL reference
# ============================================================================
import argparse
import pathlib


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    findings = set()
    for line in (folder / "in" / "ref.v.findings").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            findings.add(line.split()[0])

    # An x in the reference (undriven nets, full_case) may take any value
    # that serves, else the netlist must agree whatever the x holds.
    loose = {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if loose & findings else "free"

    constants = {}
    for pair in args.constants.split():
        name, value = pair.split("=")
        constants[name] = value

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks.split())}",
        "hints: ['in/stages']",
        "report_json: report.json",
        "budget_wall_s: 1800",
        f"threads: {args.threads}",
    ]
    if constants:
        body = ", ".join(f"{name}: {value}" for name, value in constants.items())
        lines.append("constants: {" + body + "}")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
