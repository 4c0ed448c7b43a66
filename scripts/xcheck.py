#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state power-up check of the control outputs
# ============================================================================

import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "rqc_top.json"
MODELS = "rtl/models/*.sv"
MONITOR = "tb/xcheck/rqc_xcheck.sv"
TOP = "rqc_xcheck"
TEST = "power_up"
CASES = ROOT / "tests" / "cases" / "xcheck"
CASE_KEYS = {"about", "source", "remove", "expect"}
TIME_LIMIT_S = 900


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def expand(pattern):
    paths = sorted(ROOT.glob(pattern))
    if not paths:
        raise CheckError(f"no file matches {pattern}")
    return [path.relative_to(ROOT).as_posix() for path in paths]


def source_list():
    try:
        design = json.loads(DESIGN.read_text())
        bench = design["bench"]
        rtl = design["files"]
        bench_files = bench["files"]
        include_dirs = bench["inc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{DESIGN.relative_to(ROOT)} gives no RTL and bench files: {error}")
    files = []
    for pattern in rtl + [MODELS]:
        files += expand(pattern)
    for name in bench_files + [MONITOR]:
        if not (ROOT / name).is_file():
            raise CheckError(f"missing bench file {name}")
        files.append(name)
    return files, include_dirs


# Replace one RTL file by a copy with the case's text taken out.
def apply_case(case, files, folder):
    source = case["source"]
    if source not in files:
        raise CheckError(f"case {case['name']}: {source} is not among the design's files")
    text = (ROOT / source).read_text()
    found = text.count(case["remove"])
    if found != 1:
        raise CheckError(f"case {case['name']}: the text to remove occurs {found} times in {source}, not once")
    copy = folder / Path(source).name
    copy.write_text(text.replace(case["remove"], ""))
    return [str(copy) if name == source else name for name in files]


def read_case(path):
    try:
        case = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path.relative_to(ROOT)} cannot be read: {error}")
    if not isinstance(case, dict) or set(case) != CASE_KEYS or not all(isinstance(value, str) for value in case.values()):
        raise CheckError(f"{path.relative_to(ROOT)} must hold exactly the strings {sorted(CASE_KEYS)}")
    case["name"] = path.stem
    return case


# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------

def simulate(simulator, folder, case=None):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files, include_dirs = source_list()
    if case is not None:
        files = apply_case(case, files, folder)
    file_list = folder / "files.f"
    lines = [str(ROOT / name) if not Path(name).is_absolute() else name for name in files]
    lines += [f"+incdir+{ROOT / name}" for name in include_dirs]
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(simulator.format(files=file_list, top=TOP, cache=folder / "cache"))
    command.append(f"+test={TEST}")
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    log_path = folder / "sim.log"
    try:
        with log_path.open("w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        exit_code = result.returncode
    except FileNotFoundError as error:
        raise CheckError(f"simulator cannot start: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation passed its {TIME_LIMIT_S} s limit; see {log_path}")
    return exit_code, log_path.read_text(errors="replace").splitlines()


def verdict(exit_code, lines):
    failures = [line.strip() for line in lines if "XCHECK FAIL" in line or "BENCH FAIL" in line]
    summary = [line.strip() for line in lines if line.startswith("XCHECK ") and "FAIL" not in line]
    passed = exit_code == 0 and not failures and "XCHECK PASS" in summary and "BENCH PASS" in lines
    if exit_code != 0 and not failures:
        failures.append(f"simulator exit code {exit_code}")
    elif not passed and not failures:
        failures.append("the log holds no BENCH PASS and XCHECK PASS")
    return passed, summary, failures


def report(name, passed, summary, failures):
    print(f"{name}: {'pass' if passed else 'fail'}")
    for line in summary + failures[:12]:
        print(f"  {line}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run_design(simulator, out):
    exit_code, lines = simulate(simulator, out / "design")
    passed, summary, failures = verdict(exit_code, lines)
    report("design", passed, summary, failures)
    return passed


def run_selftest(simulator, out):
    ok = run_design(simulator, out)
    cases = sorted(CASES.glob("*.json"))
    if not cases:
        raise CheckError(f"no case in {CASES.relative_to(ROOT)}")
    for path in cases:
        case = read_case(path)
        exit_code, lines = simulate(simulator, out / case["name"], case)
        passed, summary, failures = verdict(exit_code, lines)
        report(f"case {case['name']} ({case['about']})", passed, summary, failures)
        if passed:
            print("  the check passed a design that should fail")
            ok = False
        elif not any("XCHECK FAIL" in line and case["expect"] in line for line in failures):
            print(f"  failed, but no XCHECK FAIL line names '{case['expect']}'")
            ok = False
    return ok


def main():
    parser = argparse.ArgumentParser(description="four-state power-up check of rqc_top")
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {top} and {cache} in place of the file list, top and work folder")
    parser.add_argument("--out", required=True, type=Path, help="build folder")
    parser.add_argument("--selftest", action="store_true", help="the design must pass and every case fail")
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    try:
        if arguments.selftest:
            ok = run_selftest(arguments.simulator, out)
        else:
            ok = run_design(arguments.simulator, out)
    except CheckError as error:
        print(f"xcheck: error: {error}")
        ok = False
    print("XCHECK SELFTEST " if arguments.selftest else "XCHECK ", end="")
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
