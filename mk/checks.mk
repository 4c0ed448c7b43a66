# ============================================================================
# checks.mk : project checks of the final layouts
# ============================================================================
# Reports go to LAYOUT_CHECKS_DIR.  LAYOUT_CHECK_BUILD names the build
# folder whose layouts are read, so that a saved copy can be checked too.
# REVISION=_r2 checks the second revision's levels against its targets.
REVISION           ?=
LAYOUT_CHECKS_DIR  ?= $(BUILD)/checks/reports$(REVISION)
LAYOUT_CHECK_BUILD ?= $(BUILD)
LAYOUT_REVISION    := $(if $(REVISION),$(patsubst _%,%,$(REVISION)),base)
LAYOUT_CASES       := tests/cases/layout
LAYOUT_SELFTEST    := $(LAYOUT_CHECKS_DIR)/selftest

final_def         = $(LAYOUT_CHECK_BUILD)/$(1)$(REVISION)/final/$(1)$(REVISION).def
LAYOUT_FINAL_DEFS = $(foreach level,$(LEVELS),$(call final_def,$(level)))

# The top's DEF is read with the partition LEFs that the top was built on.
LAYOUT_PARTITION_LEFS = $(addprefix --lef ,$(patsubst $(BUILD)/%,$(LAYOUT_CHECK_BUILD)/%,$(rqc_top$(REVISION)_LEFS)))

# Partitions whose SRAM inputs are checked; the top holds no SRAM.
SRAM_HOLD_LEVELS := rqc_bank rqc_linedata

# ----------------------------------------------------------------------------
# Layout tool runs
# ----------------------------------------------------------------------------
# $(call layout_check,NAME,SCRIPT,ENV): runs a check script in the layout
# tool and prints the verdict line of its report.  A run that stops before
# it writes one fails, with the last lines of its log.
layout_check = mkdir -p $(LAYOUT_CHECKS_DIR) && rm -f $(LAYOUT_CHECKS_DIR)/$(1).rpt && \
    if $(3) REPORT=$(LAYOUT_CHECKS_DIR)/$(1).rpt $(call layout,$(2),$(LAYOUT_CHECKS_DIR)/$(1).log); then \
        tail -n 1 $(LAYOUT_CHECKS_DIR)/$(1).rpt; \
    else \
        tail -n 1 $(LAYOUT_CHECKS_DIR)/$(1).rpt 2>/dev/null || \
            { echo "$(1): FAIL (cannot check, see $(LAYOUT_CHECKS_DIR)/$(1).log)"; tail -n 3 $(LAYOUT_CHECKS_DIR)/$(1).log; }; \
        false; \
    fi

# $(call layout_case,NAME,SCRIPT,VERDICT,ENV): runs one test case and fails
# unless the exit code and the report's verdict line both give VERDICT.
layout_case = mkdir -p $(LAYOUT_SELFTEST) && rm -f $(LAYOUT_SELFTEST)/$(1).rpt && \
    status=0 && { $(4) REPORT=$(LAYOUT_SELFTEST)/$(1).rpt \
        $(call layout,$(2),$(LAYOUT_SELFTEST)/$(1).log) || status=$$?; } && \
    verdict=$$(tail -n 1 $(LAYOUT_SELFTEST)/$(1).rpt 2>/dev/null || true) && \
    outcome=$$( [ $$status -eq 0 ] && echo PASS || echo FAIL ) && \
    if [[ "$$verdict" == *": $(3) ("* && $$outcome == $(3) ]]; then \
        echo "selftest $(1): $(3) as expected"; \
    else \
        echo "selftest $(1): expected $(3), exit $$status, verdict '$$verdict', see $(LAYOUT_SELFTEST)/$(1).log"; \
        false; \
    fi

sram_hold_env = $(call level_env,$(1)$(REVISION)) CORNER=FF \
    FINAL_DB=$(LAYOUT_CHECK_BUILD)/$(1)$(REVISION)/final/$(1)$(REVISION).odb \
    FINAL_SPEF=$(LAYOUT_CHECK_BUILD)/$(1)$(REVISION)/final/$(1)$(REVISION).spef

# The test cases' LEFs: technology, cells and the partitions' stand-ins
LAYOUT_CASE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(LAYOUT_CASES)/partitions.lef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
LAYOUT_CHECKS := utilization slvt channels spine $(addprefix sram-hold-,$(SRAM_HOLD_LEVELS)) cells

LAYOUT_CHECK_utilization = $(PYTHON) scripts/check_layout.py utilization $(LAYOUT_FINAL_DEFS) \
    $(LAYOUT_PARTITION_LEFS) --revision $(LAYOUT_REVISION) --report $(LAYOUT_CHECKS_DIR)/utilization.rpt
LAYOUT_CHECK_slvt = $(PYTHON) scripts/check_layout.py slvt $(LAYOUT_FINAL_DEFS) \
    $(LAYOUT_PARTITION_LEFS) --report $(LAYOUT_CHECKS_DIR)/slvt.rpt
LAYOUT_CHECK_channels = $(PYTHON) scripts/check_layout.py channels $(call final_def,rqc_top) \
    $(LAYOUT_PARTITION_LEFS) --report $(LAYOUT_CHECKS_DIR)/channels.rpt
LAYOUT_CHECK_spine = $(call layout_check,spine,$(FLOW_DIR)/checks/spine.tcl, \
    GLOBAL_DB=$(LAYOUT_CHECK_BUILD)/rqc_top$(REVISION)/route/global/rqc_top$(REVISION).odb)
$(foreach level,$(SRAM_HOLD_LEVELS),$(eval LAYOUT_CHECK_sram-hold-$(level) = \
    $$(call layout_check,sram_hold_$(level),$$(FLOW_DIR)/checks/sram_hold.tcl,$$(call sram_hold_env,$(level)))))

# The cell count reads the SRAM LEFs of the partitions and the partition
# LEFs of the top.
LAYOUT_CELL_LEFS = $(patsubst $(BUILD)/%,$(LAYOUT_CHECK_BUILD)/%,$(foreach level,$(LEVELS),$($(level)$(REVISION)_LEFS)))
LAYOUT_CHECK_cells = $(PYTHON) scripts/count_cells.py $(LAYOUT_FINAL_DEFS) \
    $(addprefix --lef ,$(LAYOUT_CELL_LEFS)) --report $(LAYOUT_CHECKS_DIR)/cells.rpt

# The checks are light, so two threads are enough.
$(addprefix layout-check-,$(LAYOUT_CHECKS)) layout-checks layout-checks-selftest \
layout-checks-selftest-cases: THREADS = 2

$(addprefix layout-check-,$(LAYOUT_CHECKS)): layout-check-%:
	@$(LAYOUT_CHECK_$*)

layout-check-sram-hold: $(addprefix layout-check-sram-hold-,$(SRAM_HOLD_LEVELS))

# Every check runs, and the target fails after the last one if any failed.
layout-checks:
	@failed=""; \
	$(foreach check,$(LAYOUT_CHECKS),( $(LAYOUT_CHECK_$(check)) ) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "layout-checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "layout-checks: PASS"

# ----------------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------------
# Good and bad cases of every check.  The cases of the first four checks
# need no build.  The SRAM hold cases use the bank's final database, with its
# SRAM clocks moved early or late.
layout-checks-selftest-cases:
	$(PYTHON) scripts/check_layout.py --selftest $(LAYOUT_SELFTEST)
	$(PYTHON) scripts/count_cells.py --selftest $(LAYOUT_SELFTEST)
	@$(call layout_case,spine_good,$(FLOW_DIR)/checks/spine.tcl,PASS, \
	    CHECK_LEFS="$(LAYOUT_CASE_LEFS)" CHECK_DEF=$(LAYOUT_CASES)/top_good.def \
	    CHECK_GUIDES=$(LAYOUT_CASES)/spine_good.guide)
	@$(call layout_case,spine_crowded,$(FLOW_DIR)/checks/spine.tcl,FAIL, \
	    CHECK_LEFS="$(LAYOUT_CASE_LEFS)" CHECK_DEF=$(LAYOUT_CASES)/top_good.def \
	    CHECK_GUIDES=$(LAYOUT_CASES)/spine_crowded.guide)

layout-checks-selftest: layout-checks-selftest-cases
	@$(call layout_case,sram_hold_early,$(FLOW_DIR)/checks/sram_hold.tcl,PASS, \
	    $(call sram_hold_env,rqc_bank) EXTRA_SDC=$(LAYOUT_CASES)/sram_clocks_early.sdc)
	@$(call layout_case,sram_hold_late,$(FLOW_DIR)/checks/sram_hold.tcl,FAIL, \
	    $(call sram_hold_env,rqc_bank) EXTRA_SDC=$(LAYOUT_CASES)/sram_clocks_late.sdc)
	@echo "layout-checks-selftest: pass"

.PHONY: layout-checks layout-checks-selftest layout-checks-selftest-cases \
        layout-check-sram-hold $(addprefix layout-check-,$(LAYOUT_CHECKS))

# ----------------------------------------------------------------------------
# Partition pin notches
# ----------------------------------------------------------------------------
# Metal of another net left open beside a partition pin in its hand-off LEF.
# PIN_NOTCH_LEF can name another LEF of the same partition, such as an older
# one, to probe it against the same layout.
PIN_NOTCH_LEVELS := rqc_bank rqc_linedata
PIN_NOTCH_LEF    ?=

pin-notches: $(addprefix pin-notches-,$(PIN_NOTCH_LEVELS))

$(addprefix pin-notches-,$(PIN_NOTCH_LEVELS)): THREADS = 2
$(addprefix pin-notches-,$(PIN_NOTCH_LEVELS)): pin-notches-%:
	mkdir -p $(LAYOUT_CHECKS_DIR)
	FINAL_DB=$(LAYOUT_CHECK_BUILD)/$*$(REVISION)/final/$*$(REVISION).odb REACH=0.3 REPORT=$(LAYOUT_CHECKS_DIR)/pin_neighbours_$*.txt \
	    $(call layout,$(FLOW_DIR)/checks/pin_neighbours.tcl,$(LAYOUT_CHECKS_DIR)/pin_neighbours_$*.log)
	$(PYTHON) scripts/probe_pin_notches.py $(LAYOUT_CHECKS_DIR)/pin_neighbours_$*.txt \
	    $(or $(PIN_NOTCH_LEF),$(LAYOUT_CHECK_BUILD)/$*$(REVISION)/views/$*$(REVISION).lef) | tee $(LAYOUT_CHECKS_DIR)/pin_notches_$*.rpt | tail -n 1

.PHONY: pin-notches $(addprefix pin-notches-,$(PIN_NOTCH_LEVELS))
