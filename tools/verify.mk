# ============================================================================
# verify.mk : simulator command of the four-state check
# ============================================================================

# Poppy simulates in four states, so every register starts unknown.
VERIFY_THREADS   ?= 2
XCHECK_SIMULATOR := poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --seed 1 \
                    --cache {cache} -f {files} --top {top}
