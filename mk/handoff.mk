# ============================================================================
# handoff.mk : hand-off views of both revisions
# ============================================================================
# Every level adds a netlist without physical-only cells, and a top adds
# the SDC of each mode and shift-mode Liberty at SS and FF, all written
# from its final layout.  handoff gathers them with the views of every
# level into build/handoff/base and build/handoff/r2.
HANDOFF               := $(BUILD)/handoff
HANDOFF_TOPS          := rqc_top rqc_top_r2
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_CASES         := tests/cases/handoff

handoff_revision = $(if $(filter %_r2,$(1)),r2,base)
handoff_session  = $(call level_env,$(1)) \
    FINAL_DB=$($(1)_DIR)/final/$(1).odb FINAL_SPEF=$($(1)_DIR)/final/$(1).spef

# ----------------------------------------------------------------------------
# Files of one level
# ----------------------------------------------------------------------------
define handoff_level_rule
handoff-$(1): views-$(1)
	rm -rf $$($(1)_DIR)/handoff && mkdir -p $$($(1)_DIR)/handoff
	$$(call handoff_session,$(1)) MODE=func OUT_NETLIST=$$($(1)_DIR)/handoff/$(1).logic.v \
	    $$(if $$(filter $(1),$$(HANDOFF_TOPS)),OUT_SDC=$$($(1)_DIR)/handoff/$(1).func.sdc) \
	    $$(call layout,$(FLOW_DIR)/handoff.tcl,$$($(1)_DIR)/handoff/func.log)
	$$(if $$(filter $(1),$$(HANDOFF_TOPS)),$$(call handoff_top_files,$(1)))
	cp $$($(1)_DIR)/final/$(1).v $$($(1)_DIR)/final/$(1).spef $$($(1)_DIR)/handoff/
	$$(if $$(filter $(1),$$(HANDOFF_TOPS)),cp $$(addprefix $$($(1)_DIR)/views/$(1),.gds .lef $$(foreach corner,$$(CORNERS),_$$(corner).lib)) \
	    $$($(1)_DIR)/handoff/)
.PHONY: handoff-$(1)
endef

# The shift SDC keeps the port drivers; the views are written without them,
# one corner a session, as the func views are.
handoff_top_files = \
    $(call handoff_session,$(1)) MODE=shift SDC=$($(1)_SHIFT_SDC) OUT_SDC=$($(1)_DIR)/handoff/$(1).shift.sdc \
        $(call layout,$(FLOW_DIR)/handoff.tcl,$($(1)_DIR)/handoff/shift.log) && \
    $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(call handoff_session,$(1)) MODE=shift SDC=$($(1)_SHIFT_SDC) \
        CORNER=$(corner) RQC_NO_PORT_DRIVERS=1 \
        OUT_LIB=$($(1)_DIR)/handoff/$(1)_shift_$(corner).lib \
        $(call layout,$(FLOW_DIR)/handoff.tcl,$($(1)_DIR)/handoff/shift_$(corner).log) &&) true

$(foreach level,$(ALL_LEVELS),$(eval $(call handoff_level_rule,$(level))))

# ----------------------------------------------------------------------------
# Gathering
# ----------------------------------------------------------------------------
handoff: $(addprefix handoff-,$(ALL_LEVELS))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/base $(HANDOFF)/r2
	$(foreach level,$(ALL_LEVELS),cp $$(ls -d $($(level)_DIR)/handoff/* | grep -v '\.log$$') \
	    $(HANDOFF)/$(call handoff_revision,$(level))/ &&) true
	cd $(HANDOFF) && for revision in base r2; do ( cd $$revision && sha256sum * > ../$$revision.sha256 ); done
	cat $(HANDOFF)/base.sha256 $(HANDOFF)/r2.sha256

# ----------------------------------------------------------------------------
# Plain timing session on the hand-off files
# ----------------------------------------------------------------------------
# An STA session that knows only the hand-off files and the kit's Liberty
# reads each revision's netlists, SPEF and the SDC of each mode.  It passes
# when it times the design and prints no warning or error from the netlists
# on; the kit's Liberty gives warnings of its own before that.
HANDOFF_LIBERTY = $(foreach vt,$(LAYOUT_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))) \
    $(call sram_libs,$(SRAM_NAMES))

# $(1): revision folder, $(2): level suffix
handoff_sta_env = LIBERTY_FILES="$(HANDOFF_LIBERTY)" TOP=rqc_top \
    NETLISTS="$(foreach level,rqc_top rqc_bank rqc_linedata,$(HANDOFF)/$(1)/$(level)$(2).logic.v)" \
    TOP_SPEF=$(HANDOFF)/$(1)/rqc_top$(2).spef \
    PARTITION_SPEFS="$(foreach bank,0 1 2 3,u_bank$(bank) $(HANDOFF)/$(1)/rqc_bank$(2).spef) \
        u_linedata $(HANDOFF)/$(1)/rqc_linedata$(2).spef"

# $(call handoff_sta_run,NAME,LOG,ENV)
handoff_sta_run = status=0; env $(3) sta -no_splash -exit scripts/handoff_sta.tcl > $(2) 2>&1 || status=$$?; \
    found=$$(sed -n '/^handoff-sta: reading netlists/,$$p' $(2) | grep -c -E 'Warning|Error' || true); \
    if [ $$status -eq 0 ] && [ "$$found" = 0 ] && grep -q '^handoff-sta: worst setup slack' $(2); \
    then verdict=PASS; else verdict=FAIL; fi; \
    echo "handoff-sta $(1): $$verdict (exit $$status, $$found warnings or errors from the netlists on, log $(2))"; \
    grep '^handoff-sta: worst' $(2) || true; \
    [ $$verdict = PASS ]

HANDOFF_STA_RUNS := base-func base-shift r2-func r2-shift
$(addprefix handoff-sta-,$(HANDOFF_STA_RUNS)): handoff-sta-%:
	@$(call handoff_sta_run,$*,$(HANDOFF)/sta_$*.log,$(call handoff_sta_env,$(word 1,$(subst -, ,$*)),$(if \
	    $(filter r2-%,$*),_r2)) SDC_FILE=$(HANDOFF)/$(word 1,$(subst -, ,$*))/rqc_top$(if \
	    $(filter r2-%,$*),_r2).$(word 2,$(subst -, ,$*)).sdc)

handoff-sta: $(addprefix handoff-sta-,$(HANDOFF_STA_RUNS))

# The self test times the bank alone with a plain SDC and with two faulty
# ones: an object that the netlist lacks, and a command that STA lacks.
HANDOFF_SELFTEST := $(HANDOFF)/selftest
handoff_case_env = LIBERTY_FILES="$(HANDOFF_LIBERTY)" TOP=rqc_bank \
    NETLISTS=$(HANDOFF)/base/rqc_bank.logic.v TOP_SPEF=$(HANDOFF)/base/rqc_bank.spef PARTITION_SPEFS="" \
    SDC_FILE=$(HANDOFF_CASES)/$(1).sdc

handoff-sta-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	@$(call handoff_sta_run,good,$(HANDOFF_SELFTEST)/good.log,$(call handoff_case_env,good))
	@for case in unmatched_object unknown_command; do \
	    if ( $(call handoff_sta_run,$$case,$(HANDOFF_SELFTEST)/$$case.log,$(call handoff_case_env,$$case)) ); then \
	        echo "handoff-sta-selftest: $$case passed, but must fail"; exit 1; \
	    else echo "handoff-sta-selftest: $$case fails as expected"; fi; \
	done

# The hand-off files of both revisions, then every session on them.
handoff-check:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 4 handoff-sta handoff-sta-selftest

.PHONY: handoff handoff-check handoff-sta handoff-sta-selftest $(addprefix handoff-sta-,$(HANDOFF_STA_RUNS))
