# ============================================================================
# verify.mk : four-state power-up check and its self-test
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/verify.mk

VERIFY_PYTHON ?= python3
VERIFY_BUILD  ?= build/verify

.PHONY: xcheck xcheck-selftest

xcheck:
	$(VERIFY_PYTHON) scripts/xcheck.py --simulator '$(XCHECK_SIMULATOR)' --out $(VERIFY_BUILD)/xcheck

xcheck-selftest:
	$(VERIFY_PYTHON) scripts/xcheck.py --simulator '$(XCHECK_SIMULATOR)' --out $(VERIFY_BUILD)/xcheck-selftest --selftest
