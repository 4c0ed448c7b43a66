# ============================================================================
# scanflat.mk : simulator command of the scan shift check
# ============================================================================
# Poppy runs the netlist in four states from X.  Timing checks and path
# delays are off, so the kit's cell models switch in zero time and
# scripts/scan_shift.py gives the flops their small delay in its own copy.
SCAN_THREADS ?= 2

# {files}, {top} and {seed} are filled in by scripts/scan_shift.py.
SCAN_SIMULATE = poppy sim -nospecify --timescale 1ns/1ps \
    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
    --top {top} --seed {seed} -f {files}
