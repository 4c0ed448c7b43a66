#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : netlist copy with one scan flop pin tied low
# ============================================================================
import argparse
import re
import sys


def cut(source, target, instance, pin):
    """Copies SOURCE to TARGET with INSTANCE's PIN tied to 1'b0."""
    with open(source) as handle:
        text = handle.read()
    name = instance if instance.startswith("\\") else re.escape(instance) + r"\b"
    if instance.startswith("\\"):
        name = re.escape(instance) + r"\s"
    header = re.search(r"^\s*\w+\s+" + name, text, re.M)
    if header is None:
        raise SystemExit(f"cut_chain: no instance {instance} in {source}")
    end = text.index(";", header.end())
    body = text[header.end():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}(1'b0)", body)
    if count != 1:
        raise SystemExit(f"cut_chain: {instance} has no single pin {pin}")
    with open(target, "w") as handle:
        handle.write(text[:header.end()] + changed + text[end:])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Tie one pin of a scan flop low")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("instance")
    parser.add_argument("pin", choices=["SI", "SE"])
    arguments = parser.parse_args()
    cut(arguments.source, arguments.target, arguments.instance, arguments.pin)
    sys.exit(0)
