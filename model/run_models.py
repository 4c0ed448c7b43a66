#!/usr/bin/env python3
# ============================================================================
# run_models.py : build and check the Murphi protocol models
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
PASS = None


@dataclass
class Run:
    name: str
    model: str
    settings: dict = field(default_factory=dict)
    expect: tuple = PASS
    named_only: bool = False


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

CLAIMS = {"RESERVE": 2, "CLAIM_LIMIT": 2, "RETRY_LIMIT": 2, "STORE_CAP": 2,
          "WRITES": 2, "FIRST_PRODUCER": 1}

ONE_QUEUE = {"QUEUES": 1, "ENTRIES": 2, "IDLE_QUEUE0": "false",
             "OTHER_PRODUCER": "true"}
PIPE_CLAIMS = {"QUEUES": 1, "RING_SIZE": 4, "RESERVE": 2, "CLAIM_LIMIT": 2,
               "KEPT_LIMIT": 2, "IDLE_QUEUE0": "false"}
POLLED = {"HOST_STORES": "false", "OTHER_PRODUCER": "true", "OTHER_RING": 1,
          "ENTRIES": 2}
# The bank's entry rules with a store room of 1 in place of 2: a store
# leaves 1 entry, loads claim as at the limit with 1 or none free, and the
# claim bound is ENTRIES - 3.  At 4 entries the bound still lets one load
# claim freely, and two polls of the idle queue and a claim of queue 1
# leave exactly the entry that a store may not take.  The second claim
# goes to the idle queue because queue 1 has a producer, and a claim limit
# of 2 there would need a reserve of 2.  The window of 4 tickets covers the
# spread that this traffic reaches.
ROOM = {"ENTRY_RULES": "true", "ENTRIES": 4, "STORE_ROOM": 1,
        "SHORT_FREE": 1, "BOUND_GAP": 3, "POLLS": 2, "IDLE_CLAIMS": 2,
        "WINDOW": 4}
NO_BOUND = {**ROOM, "CLAIM_BOUND": "false"}

# Each expected failure reproduces a fault that a rule of the specification
# excludes.  Such a run fails when its model no longer finds that fault.
# A lost entry shows first as either of two checks, depending on which
# write the checker reaches first.
LOST = ("two producers held one slot in one lap",
        "an entry was overwritten before it was read")

RUNS = [
    Run("msg_two_producers", "rqc_messages.m"),
    Run("msg_claims", "rqc_messages.m", CLAIMS),
    Run("msg_two_consumers", "rqc_messages.m",
        {"CONSUMERS": 2, "RESERVE": 2},
        LOST),
    Run("msg_reserve_below_claims", "rqc_messages.m",
        {**CLAIMS, "RESERVE": 1},
        LOST),
    Run("msg_pending_load_answers", "rqc_messages.m",
        {**CLAIMS, "PENDING_KEPT": "false"},
        "entries of a queue answered out of ticket order"),
    Run("msg_atomics_reordered", "rqc_messages.m",
        {**CLAIMS, "ATOMICS_IN_ORDER": "false"},
        "entries of a queue answered out of ticket order"),
    Run("msg_sequence_equals_ticket", "rqc_messages.m",
        {"SEQ_OFFSET": 0},
        "slot data is not the entry written for the ticket"),
    Run("msg_unsigned_compare", "rqc_messages.m",
        {"SIGNED_COMPARE": "false"},
        LOST),
    Run("msg_stale_row", "rqc_messages.m",
        {"ROW_START_AHEAD": 5},
        LOST),
    Run("msg_lost_store", "rqc_messages.m",
        {**CLAIMS, "RETRY_LIMIT": 1, "STORE_CAP": 1, "WRITES": 1,
         "LOST_STORES": 1},
        'liveness property "ring drains" violated'),

    Run("pipe_one_queue", "rqc_bank_pipe.m", ONE_QUEUE),
    Run("pipe_claims", "rqc_bank_pipe.m", PIPE_CLAIMS),
    Run("pipe_idle_queue", "rqc_bank_pipe.m"),
    Run("pipe_polled_queue", "rqc_bank_pipe.m", POLLED),
    Run("pipe_no_loop_bypass", "rqc_bank_pipe.m",
        {"LOOP_BYPASS": "false"},
        "head copies never run ahead of the remote head"),
    Run("pipe_no_write_bypass", "rqc_bank_pipe.m",
        {"WRITE_BYPASS": "false"},
        "head copies never run ahead of the remote head"),
    Run("pipe_no_kept_bypass", "rqc_bank_pipe.m",
        {**PIPE_CLAIMS, "KEPT_BYPASS": "false"},
        "entries of a queue answered out of ticket order"),
    Run("pipe_kept_limit_empty", "rqc_bank_pipe.m",
        {**POLLED, "SAVED_TICKET": "false"},
        'liveness property "queue 1 drains" violated'),
    Run("pipe_caps_fill_tracker", "rqc_bank_pipe.m",
        {"ENTRIES": 2},
        'liveness property "queue 1 drains" violated'),
    Run("pipe_cap_waiting_only", "rqc_bank_pipe.m",
        {**ONE_QUEUE, "CAP_ALL_STORES": "false"},
        'liveness property "queue 0 drains" violated'),
    Run("pipe_stale_row", "rqc_bank_pipe.m",
        {**ONE_QUEUE, "ROW_START_AHEAD": 3},
        LOST),

    # These three pass five minutes and run only when named.
    Run("pipe_entry_rules", "rqc_bank_pipe.m", ROOM, named_only=True),
    Run("pipe_entry_rules_exact", "rqc_bank_pipe.m",
        {**ROOM, "LAGGED_COUNTS": "false"}, named_only=True),
    Run("pipe_store_room_only", "rqc_bank_pipe.m", NO_BOUND,
        'liveness property "queue 1 drains" violated', named_only=True),
    Run("pipe_counts_uncorrected", "rqc_bank_pipe.m",
        {**NO_BOUND, "COUNT_FIX": "false", "SHORT_FIX": "false"},
        ("a store took one of the entries left to loads",
         "a load claimed freely past the entry rules")),
    Run("pipe_room_count_uncorrected", "rqc_bank_pipe.m",
        {**NO_BOUND, "COUNT_FIX": "false"},
        "a store took one of the entries left to loads"),
]


# ----------------------------------------------------------------------------
# Model text
# ----------------------------------------------------------------------------

def configure(text, settings):
    for name, value in settings.items():
        pattern = re.compile(r"^(\s+%s\s*:\s*)[^;]+;" % re.escape(name),
                             re.MULTILINE)
        text, count = pattern.subn(r"\g<1>%s;" % value, text, count=1)
        if count != 1:
            raise SystemExit("no constant %s in the model" % name)
    return text


def outcome(log):
    lines = log.splitlines()
    for index, line in enumerate(lines):
        if line.startswith("The following is the error trace"):
            for message in lines[index + 1:]:
                if message.strip():
                    return message.strip()
    for line in lines:
        if "liveness property" in line and "violated" in line:
            return line.strip()
    if "No error found." in log:
        return PASS
    return "no verdict in the checker output"


def state_count(log):
    found = re.search(r"(\d+) states, (\d+) rules fired", log)
    if found:
        return found.group(1)
    explored = re.findall(r"(\d+) states explored", log)
    if explored:
        return ">" + explored[-1]
    return None


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def check(run, build, threads, timeout):
    source = (HERE / run.model).read_text()
    model = build / (run.name + ".m")
    verifier = build / run.name
    log_path = build / (run.name + ".log")
    model.write_text(configure(source, run.settings))

    subprocess.run(["rumur", "--threads", str(threads),
                    "--value-type", "int32_t",
                    "--deadlock-detection", "stuck",
                    "--output", str(verifier) + ".c", str(model)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["cc", "-O2", "-mcx16", "-pthread",
                    "-o", str(verifier), str(verifier) + ".c"], check=True)

    start = time.monotonic()
    try:
        result = subprocess.run([str(verifier)], capture_output=True,
                                text=True, timeout=timeout)
        log = result.stdout + result.stderr
        found = outcome(log)
    except subprocess.TimeoutExpired as expired:
        log = (expired.stdout or b"").decode(errors="replace")
        found = "timed out after %d s" % timeout
    seconds = time.monotonic() - start
    log_path.write_text(log)

    if run.expect is PASS:
        good = found is PASS
    else:
        expected = run.expect
        if isinstance(expected, str):
            expected = (expected,)
        good = found is not PASS and any(text in found for text in expected)
    return good, found, state_count(log), seconds


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(HERE.parent / "build" / "model"))
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if shutil.which("rumur") is None:
        print("rumur is not installed (apt-get install rumur)")
        print("0 passed, 1 failed")
        return 1

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    if args.only:
        runs = [run for run in RUNS if run.name in args.only]
    else:
        runs = [run for run in RUNS if not run.named_only]

    passed = failed = 0
    print("%-28s %-6s %10s %8s  %s" % ("run", "result", "states", "seconds",
                                       "checker verdict"))
    for run in runs:
        good, found, states, seconds = check(run, build, args.threads,
                                             args.timeout)
        verdict = "no error" if found is PASS else found
        print("%-28s %-6s %10s %8.1f  %s" % (
            run.name, "ok" if good else "FAIL",
            "-" if states is None else states, seconds, verdict), flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
