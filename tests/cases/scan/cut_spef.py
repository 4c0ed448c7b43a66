#!/usr/bin/env python3
# ============================================================================
# cut_spef.py : SPEF copy with every second net left out
# ============================================================================
import sys


def cut(source, target):
    """Copies SOURCE to TARGET without every second *D_NET section."""
    kept = 0
    dropped = 0
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                skipping = (kept + dropped) % 2 == 1
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                writer.write(line)
            if line.startswith("*END"):
                skipping = False
    if dropped == 0:
        raise SystemExit(f"cut_spef: no net section in {source}")
    print(f"cut_spef: kept {kept} nets, left out {dropped}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: cut_spef.py SOURCE TARGET")
    cut(sys.argv[1], sys.argv[2])
