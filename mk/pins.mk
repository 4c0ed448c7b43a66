# ============================================================================
# pins.mk : edge pins of the second revision against the base
# ============================================================================
PINS_BASE     ?= $(BUILD)/rqc_top/final/rqc_top.def
PINS_NEW      ?= $(BUILD)/rqc_top_r2/final/rqc_top_r2.def
PINS_CASES    := tests/cases/pins
PINS_SELFTEST ?= $(BUILD)/checks/pins

pins-compare:
	$(PYTHON) scripts/compare_pins.py $(PINS_BASE) $(PINS_NEW)

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
# The cases are written again into the build folder and must equal the
# committed ones.  Each case must then end as cases.txt lists it, with its
# line in the output: pass (exit 0), fail (exit 1) or error (exit 2, the
# layouts cannot be read).
pins-compare-selftest:
	rm -rf $(PINS_SELFTEST) && mkdir -p $(PINS_SELFTEST)/cases
	$(PYTHON) $(PINS_CASES)/make_case.py --out $(PINS_SELFTEST)/cases
	diff -r --exclude=make_case.py --exclude=cases.txt --exclude=__pycache__ $(PINS_SELFTEST)/cases $(PINS_CASES)
	@wrong=0; count=0; \
	while read -r first second expected text; do \
	    case "$$first" in \#*|"") continue ;; esac; \
	    case $$expected in \
	        pass)  status_wanted=0; verdict_wanted="pins: PASS" ;; \
	        fail)  status_wanted=1; verdict_wanted="pins: FAIL" ;; \
	        error) status_wanted=2; verdict_wanted="pins: FAIL (cannot check" ;; \
	        *)     echo "pins selftest: unknown outcome '$$expected'"; exit 1 ;; \
	    esac; \
	    log=$(PINS_SELFTEST)/$${first%.def}-$${second%.def}.log; \
	    status=0; \
	    $(PYTHON) scripts/compare_pins.py $(PINS_CASES)/$$first $(PINS_CASES)/$$second > $$log 2>&1 || status=$$?; \
	    verdict=$$(tail -n 1 $$log); \
	    if [ $$status = $$status_wanted ] && [[ "$$verdict" == "$$verdict_wanted"* ]] && grep -qF -- "$$text" $$log; then \
	        result=$$expected; \
	    else \
	        result="WRONG (exit $$status, see $$log)"; wrong=$$((wrong + 1)); \
	    fi; \
	    count=$$((count + 1)); \
	    printf "%-16s %-20s expected %-6s result %s\n" $$first $$second $$expected "$$result"; \
	done < $(PINS_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "pins selftest: no case in $(PINS_CASES)/cases.txt"; exit 1; fi; \
	if [ $$wrong = 0 ]; then echo "pins selftest: PASS ($$count cases)"; \
	else echo "pins selftest: FAIL ($$wrong of $$count cases)"; exit 1; fi

.PHONY: pins-compare pins-compare-selftest
