# ============================================================================
# scanflat.mk : scan shift simulation and flat timing
# ============================================================================
include tools/scanflat.mk

# Layouts are read from SCANFLAT_FROM/LEVEL/STAGE.  The partitions are taken
# from their final stage, and the top from its latest stage until it has one.
# REVISION=_r2 takes the second revision's layouts.
REVISION      ?=
SCANFLAT_FROM ?= $(BUILD)
SCANFLAT_OUT  ?= $(BUILD)/scanflat$(REVISION)
SCAN_SEED     ?= 1
SCAN_LEVELS   := rqc_bank rqc_linedata rqc_top

scan_netlist = $(firstword $(wildcard $(SCANFLAT_FROM)/$(1)$(REVISION)/final/$(1)$(REVISION).v \
    $(if $(filter rqc_top,$(1)),$(foreach stage,route cts place,$(SCANFLAT_FROM)/$(1)$(REVISION)/$(stage)/$(1)$(REVISION).v))) \
    $(SCANFLAT_FROM)/$(1)$(REVISION)/final/$(1)$(REVISION).v)

scan_rqc_bank_NETLISTS     = $(call scan_netlist,rqc_bank)
scan_rqc_linedata_NETLISTS = $(call scan_netlist,rqc_linedata)
scan_rqc_top_NETLISTS      = $(call scan_netlist,rqc_top) $(call scan_netlist,rqc_bank) \
    $(call scan_netlist,rqc_linedata)

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) --settings $(FLOW_DIR) --constraints constraints \
    $(addprefix --sram-model ,$(SRAM_MODELS)) --testbench tb/scan/rqc_scan_tb.sv \
    --simulate '$(SCAN_SIMULATE)' --seed $(SCAN_SEED)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
define scan_rules
scan-shift-$(1):
	rm -rf $$(SCANFLAT_OUT)/scan/$(1) && mkdir -p $$(SCANFLAT_OUT)/scan/$(1)
	$$(SCAN_SHIFT) --level $(1) $$(addprefix --netlist ,$$(scan_$(1)_NETLISTS)) \
	    --out $$(SCANFLAT_OUT)/scan/$(1)
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# The cases of tests/cases/scan run on a copy of the bank's netlist.
scan-shift-selftest:
	rm -rf $(SCANFLAT_OUT)/scan/selftest && mkdir -p $(SCANFLAT_OUT)/scan/selftest
	$(SCAN_SHIFT) --selftest --cases tests/cases/scan --level rqc_bank \
	    $(addprefix --netlist ,$(scan_rqc_bank_NETLISTS)) --out $(SCANFLAT_OUT)/scan/selftest

.PHONY: scan-shift scan-shift-selftest

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session a mode and corner.  The top's own SPEF is missing until the
# top is routed, and the run then fails after it has reported.
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS TT FF
FLAT_THREADS    ?= 4
FLAT_PARTITIONS := rqc_bank rqc_linedata
FLAT_OUT         = $(SCANFLAT_OUT)/flat
FLAT_COLUMNS    := mode,corner,setup_wns_ps,setup_violations,hold_wns_ps,hold_violations,clk_latency_max_ps,clk_spread_ps,result

flat_spef = $(wildcard $(SCANFLAT_FROM)/$(1)$(REVISION)/final/$(1)$(REVISION).spef)

flat_env = MODE=$(1) CORNER=$(2) OUT_DIR=$(FLAT_OUT) LEVEL=rqc_top TOP=rqc_top \
    PARTITIONS="$(FLAT_PARTITIONS)" SDC=constraints/rqc_top.$(1).sdc \
    MACRO_LEFS="$(call sram_lefs,$(SRAM_NAMES))" MACRO_LIBS="$(call sram_libs,$(SRAM_NAMES))" \
    NETLIST_rqc_top=$(call scan_netlist,rqc_top) SPEF_rqc_top=$(call flat_spef,rqc_top) \
    $(foreach level,$(FLAT_PARTITIONS),NETLIST_$(level)=$(call scan_netlist,$(level)) \
    SPEF_$(level)=$(call flat_spef,$(level)))

flat-timing: THREADS = $(FLAT_THREADS)
flat-timing:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    echo "flat timing: $(mode) $(corner)"; \
	    $(call flat_env,$(mode),$(corner)) \
	        $(call layout,$(FLOW_DIR)/checks/flat_timing.tcl,$(FLAT_OUT)/flat_$(mode)_$(corner).log) \
	        || { failed=1; echo "flat timing: $(mode) $(corner) FAIL, see $(FLAT_OUT)/flat_$(mode)_$(corner).log"; }; \
	    test -s $(FLAT_OUT)/flat_$(mode)_$(corner).csv \
	        || echo "$(mode),$(corner),,,,,,,no result" > $(FLAT_OUT)/flat_$(mode)_$(corner).csv;)) \
	echo "$(FLAT_COLUMNS)" > $(FLAT_OUT)/summary.csv; \
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/flat_$(mode)_$(corner).csv)) \
	    >> $(FLAT_OUT)/summary.csv; \
	column -t -s, $(FLAT_OUT)/summary.csv; \
	exit $$failed

.PHONY: flat-timing

# The cases of tests/cases/scan/flat_cases.txt time the bank alone against
# its own constraints, with its SPEF whole, cut in half or missing.
FLAT_SELFTEST = $(FLAT_OUT)/selftest

flat-timing-selftest: THREADS = $(FLAT_THREADS)
flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	test -s "$(call flat_spef,rqc_bank)" || { echo "flat selftest: no SPEF of rqc_bank"; exit 1; }
	$(PYTHON) tests/cases/scan/cut_spef.py $(call flat_spef,rqc_bank) $(FLAT_SELFTEST)/half.spef
	wrong=0; \
	while read -r name description; do \
	    case $$name in \
	        intact)    spef=$(call flat_spef,rqc_bank) ;; \
	        spef_half) spef=$(FLAT_SELFTEST)/half.spef ;; \
	        spef_none) spef= ;; \
	        \#*|"")    continue ;; \
	        *)         echo "flat selftest: unknown case $$name"; exit 1 ;; \
	    esac; \
	    expected=$${description##* }; \
	    mkdir -p $(FLAT_SELFTEST)/$$name; \
	    if MODE=func CORNER=TT OUT_DIR=$(FLAT_SELFTEST)/$$name LEVEL=rqc_bank TOP=rqc_bank PARTITIONS= \
	        SDC=constraints/rqc_bank.func.sdc \
	        MACRO_LEFS="$(rqc_bank_LEFS)" MACRO_LIBS="$(rqc_bank_LIBS)" \
	        NETLIST_rqc_bank=$(call scan_netlist,rqc_bank) SPEF_rqc_bank=$$spef \
	        $(call layout,$(FLOW_DIR)/checks/flat_timing.tcl,$(FLAT_SELFTEST)/$$name/flat.log); \
	    then result=pass; else result=fail; fi; \
	    printf "%-12s expected %-5s result %s\n" $$name $$expected $$result; \
	    test $$result = $$expected || wrong=1; \
	done < tests/cases/scan/flat_cases.txt; \
	if [ $$wrong = 0 ]; then echo "SELFTEST PASS"; else echo "SELFTEST FAIL"; exit 1; fi

.PHONY: flat-timing-selftest
