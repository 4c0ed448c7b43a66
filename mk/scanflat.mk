# ============================================================================
# scanflat.mk : scan shift simulation and flat timing
# ============================================================================
include tools/scanflat.mk

# Layouts are read from SCANFLAT_FROM/LEVEL/STAGE.  The partitions are taken
# from their final stage, and the top from its latest stage until it has one.
SCANFLAT_FROM ?= $(BUILD)
SCANFLAT_OUT  ?= $(BUILD)/scanflat
SCAN_SEED     ?= 1

scan_netlist = $(firstword $(wildcard $(SCANFLAT_FROM)/$(1)/final/$(1).v \
    $(if $(filter rqc_top,$(1)),$(foreach stage,route cts place,$(SCANFLAT_FROM)/$(1)/$(stage)/$(1).v))) \
    $(SCANFLAT_FROM)/$(1)/final/$(1).v)

scan_rqc_bank_NETLISTS     = $(call scan_netlist,rqc_bank)
scan_rqc_linedata_NETLISTS = $(call scan_netlist,rqc_linedata)
scan_rqc_top_NETLISTS      = $(call scan_netlist,rqc_top) $(call scan_netlist,rqc_bank) \
    $(call scan_netlist,rqc_linedata)

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --platform $(PLATFORM_DIR) --settings $(FLOW_DIR) \
    $(addprefix --sram-model ,$(SRAM_MODELS)) --testbench tb/scan/rqc_scan_tb.sv \
    --simulate '$(SCAN_SIMULATE)' --seed $(SCAN_SEED)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
define scan_rules
scan-shift-$(1):
	rm -rf $(SCANFLAT_OUT)/scan/$(1) && mkdir -p $(SCANFLAT_OUT)/scan/$(1)
	$$(SCAN_SHIFT) --level $(1) $$(addprefix --netlist ,$$(scan_$(1)_NETLISTS)) \
	    --out $(SCANFLAT_OUT)/scan/$(1)
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan-shift: $(addprefix scan-shift-,$(LEVELS))

# The cases of tests/cases/scan run on a copy of the bank's netlist.
scan-shift-selftest:
	rm -rf $(SCANFLAT_OUT)/scan/selftest && mkdir -p $(SCANFLAT_OUT)/scan/selftest
	$(SCAN_SHIFT) --selftest --cases tests/cases/scan --level rqc_bank \
	    $(addprefix --netlist ,$(scan_rqc_bank_NETLISTS)) --out $(SCANFLAT_OUT)/scan/selftest

.PHONY: scan-shift scan-shift-selftest

