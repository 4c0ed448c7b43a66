# ============================================================================
# Makefile : Sodalite-RQC synthesis, layout stages and checks
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := help

include tools/tools.mk

THREADS      ?= 8
PICTURE_STAGE      ?= place
PICTURE_RESOLUTION ?= 0.15
PYTHON       ?= python3
BUILD        := build
FLOW_DIR     := flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMP        := $(PYTHON) $(FLOW_DIR)/common/stamp.py
LEVELS       := rqc_bank rqc_linedata rqc_top
R2_LEVELS    := $(addsuffix _r2,$(LEVELS))
ALL_LEVELS   := $(LEVELS) $(R2_LEVELS)
PARTITION_LEVELS := rqc_bank rqc_linedata rqc_bank_r2 rqc_linedata_r2
CORNERS      := SS TT FF

# Setup is repaired at SS and hold at SS and FF, in one session.
REPAIR_CORNERS := SS FF

# Thresholds: synthesis and repair take RVT and LVT; SLVT is left out until a
# path needs it (at most 28% of cells).
SYNTH_VT     ?= R L
LAYOUT_VT    ?= R L

export PLATFORM_DIR FLOW_DIR THREADS SYNTH_VT LAYOUT_VT SDC_HELPER_DIR

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON_RTL    = $(sort $(wildcard rtl/common/*.sv))
SRAM_MODELS   = $(sort $(wildcard rtl/models/fake*.sv))
SRAM_NAMES    = $(basename $(notdir $(SRAM_MODELS)))
BANK_RTL      = $(sort $(wildcard rtl/bank/*.sv))
LINEDATA_RTL  = $(sort $(wildcard rtl/linedata/*.sv))
TOP_RTL       = $(sort $(wildcard rtl/top/*.sv))

# Cell layouts for the GDS merge.  The SRAMs have no layout in the kit.
CELL_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS        = $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

sram_libs = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
sram_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

# The SRAM models only declare the macros, which synthesis keeps as boxes.
rqc_bank_MACROS      := fakeram7_128x64 fakeregfile_128x64
rqc_bank_RTL          = $(SRAM_MODELS) $(COMMON_RTL) $(BANK_RTL)
rqc_bank_LIBS         = $(call sram_libs,$(rqc_bank_MACROS))
rqc_bank_LEFS         = $(call sram_lefs,$(rqc_bank_MACROS))
rqc_bank_PDN         := $(FLOW_DIR)/common/pdn_partition.tcl
rqc_bank_CLOCKS      := clk

rqc_linedata_MACROS  := fakeram7_64x256
rqc_linedata_RTL      = $(SRAM_MODELS) $(COMMON_RTL) $(LINEDATA_RTL)
rqc_linedata_LIBS     = $(call sram_libs,$(rqc_linedata_MACROS))
rqc_linedata_LEFS     = $(call sram_lefs,$(rqc_linedata_MACROS))
rqc_linedata_PDN     := $(FLOW_DIR)/common/pdn_partition.tcl
rqc_linedata_CLOCKS  := clk

# The top takes the partitions as macros, with the routed partitions' views
# from its floorplan on: its router must see the partitions' own wires
# beside their pins, which a placed partition's abstract does not show.  CI
# places the top on the placed partitions' abstracts (TOP_VIEWS=abstract),
# so that it needs no routed partition.
TOP_VIEWS            ?= views
rqc_top_MACROS       := rqc_bank rqc_linedata
rqc_top_RTL           = $(SRAM_MODELS) $(COMMON_RTL) $(BANK_RTL) $(LINEDATA_RTL) $(TOP_RTL)
rqc_top_LIBS          = $(foreach level,$(rqc_top_MACROS),$(BUILD)/$(level)/$(TOP_VIEWS)/$(level)_SS.lib)
rqc_top_LEFS          = $(foreach level,$(rqc_top_MACROS),$(BUILD)/$(level)/$(TOP_VIEWS)/$(level).lef)
# The top's stages read the tree views, whose clock tree paths give the
# registers' mean arrival, so that the tree clocks each partition's
# registers with the top's own.
rqc_top_TREE_LIBS     = $(foreach level,$(rqc_top_MACROS),$(BUILD)/$(level)/views/$(level)_tree_SS.lib)
# The top merges the partitions' final GDS, the files that their own sign-off
# runs judge: the copy in views can come from an earlier final stage of the
# same content, whose GDS header carries another write time.
rqc_top_GDS           = $(foreach level,$(rqc_top_MACROS),$(BUILD)/$(level)/final/$(level).gds)
rqc_top_PDN          := $(FLOW_DIR)/rqc_top/pdn.tcl
rqc_top_CLOCKS       := clk pclk

$(foreach level,$(LEVELS),$(eval $(level)_SDC ?= constraints/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval $(level)_SHIFT_SDC ?= constraints/$(level).shift.sdc))
$(foreach level,$(LEVELS),$(eval $(level)_DESIGN := $(level)))
$(foreach level,$(LEVELS),$(eval $(level)_NETLIST := $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(LEVELS),$(eval $(level)_FLOW_FILES := $(wildcard $(FLOW_DIR)/$(level)/*.tcl)))

# The final stage starts from the routed database, or at the top from the
# scan shift repair, whose removal checks at the bypassed reset
# synchronizers fail after the route.
$(foreach level,rqc_bank rqc_linedata,$(eval $(level)_FINAL_FROM := route))
rqc_top_FINAL_FROM := eco
$(foreach level,rqc_bank rqc_linedata,$(eval $(level)_TREE_LIBS = $$($(level)_LIBS)))

# ----------------------------------------------------------------------------
# Second revision
# ----------------------------------------------------------------------------
# The DMA engine takes a strip along the north edge.  Each level of the
# second revision lays out the base level's netlist under its own name, with
# its own settings on top of the base level's, and the top takes the second
# revision's partitions.
define revision_levels
$(1)_r2_DESIGN     := $(1)
$(1)_r2_NETLIST    := $$($(1)_NETLIST)
$(1)_r2_FLOW_FILES := $$(wildcard $(FLOW_DIR)/$(1)_r2/*.tcl) $$($(1)_FLOW_FILES)
$(1)_r2_MACROS     := $$($(1)_MACROS)
$(1)_r2_RTL         = $$($(1)_RTL)
$(1)_r2_PDN        := $$($(1)_PDN)
$(1)_r2_CLOCKS     := $$($(1)_CLOCKS)
$(1)_r2_SDC        := $$($(1)_SDC)
$(1)_r2_SHIFT_SDC  := $$($(1)_SHIFT_SDC)
$(1)_r2_FINAL_FROM := $$($(1)_FINAL_FROM)
endef
$(foreach level,$(LEVELS),$(eval $(call revision_levels,$(level))))

# The second revision's line-data partition left its scan_en net on weak
# buffers, which only the limits repair of the ECO stage takes on.
rqc_linedata_r2_FINAL_FROM := eco

# The second revision's top repairs slew on single nets after the limits
# repair: its routed repair stopped after three rounds with long wires to
# bank pins over the limit at SS.  The script lies in the level's folder,
# so the level's stamps cover it.
rqc_top_r2_ECO_SLEW := $(FLOW_DIR)/rqc_top_r2/eco_slew.tcl

$(foreach level,rqc_bank rqc_linedata,$(eval $(level)_r2_LIBS = $$($(level)_LIBS)))
$(foreach level,rqc_bank rqc_linedata,$(eval $(level)_r2_LEFS = $$($(level)_LEFS)))
$(foreach level,rqc_bank rqc_linedata,$(eval $(level)_r2_TREE_LIBS = $$($(level)_LIBS)))
rqc_top_r2_PARTITIONS := rqc_bank_r2 rqc_linedata_r2
rqc_top_r2_LIBS        = $(foreach level,$(rqc_top_r2_PARTITIONS),$(BUILD)/$(level)/$(TOP_VIEWS)/$(level)_SS.lib)
rqc_top_r2_LEFS        = $(foreach level,$(rqc_top_r2_PARTITIONS),$(BUILD)/$(level)/$(TOP_VIEWS)/$(level).lef)
rqc_top_r2_TREE_LIBS   = $(foreach level,$(rqc_top_r2_PARTITIONS),$(BUILD)/$(level)/views/$(level)_tree_SS.lib)
rqc_top_r2_GDS         = $(foreach level,$(rqc_top_r2_PARTITIONS),$(BUILD)/$(level)/final/$(level).gds)

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# Each stage's target depends on a stamp that holds the digests of its
# inputs.  The stamp is rewritten only when they change, so a stage is
# redone on a change of content, never on a date alone.
level_env = LEVEL=$(1) DESIGN=$($(1)_DESIGN) LEVEL_DIR=$(FLOW_DIR)/$(1) SDC=$($(1)_SDC) \
    MACRO_LIBS="$($(1)_LIBS)" MACRO_LEFS="$($(1)_LEFS)" PDN_SCRIPT=$($(1)_PDN)

# Shared scripts by the stages that source them, so that an edit redoes only
# the stages that read it.
FLOW_BASE   = $(addprefix $(FLOW_DIR)/common/,setup.tcl checks.tcl query.tcl stamp.py)
FLOW_COMMON = $(FLOW_BASE) $(addprefix $(FLOW_DIR)/common/,plan.tcl pins.tcl scan_swap.tcl \
    scan_stitch.tcl report_placed.tcl pdn_partition.tcl)
FLOW_REPAIR = $(FLOW_BASE) $(addprefix $(FLOW_DIR)/common/,clock.tcl report_stage.tcl hooks.tcl) \
    $(LAYOUT_HOOKS)
FLOW_VIEWS  = $(FLOW_BASE) $(FLOW_DIR)/common/abstract_lef.tcl

define synth_rules
# synthesis
$$($(1)_DIR)/synth.stamp: FORCE $$($(1)_LIBS) | $$($(1)_DIR)
	@$$(STAMP) $$@ $$($(1)_RTL) $$($(1)_SDC) $$($(1)_LIBS) tools/synth.tcl \
	    --set vt="$$(SYNTH_VT)" --set macros="$$($(1)_MACROS)"
$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) OUT_DIR=$$(@D) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$(sort $$($(1)_MACROS) $$(SRAM_NAMES))" \
	    $$(call synthesize,$$(@D)/synth.log)
	grep -E 'FLOW-04[0-2]' $$(@D)/synth.log || true
synth-$(1): $$($(1)_DIR)/synth/$(1).v
.PHONY: synth-$(1)
endef

define level_rules
# floorplan, scan swap, taps and supply grid
$$($(1)_DIR)/floorplan.stamp: FORCE $$($(1)_NETLIST) $$($(1)_LEFS) | $$($(1)_DIR)
	@$$(STAMP) $$@ $$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_LEFS) $$($(1)_LIBS) \
	    $(FLOW_DIR)/floorplan.tcl $$(FLOW_COMMON) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS)
$$($(1)_DIR)/floorplan/$(1).odb: $$($(1)_DIR)/floorplan.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) OUT_DIR=$$(@D) NETLIST=$$($(1)_NETLIST) \
	    $$(call layout,$(FLOW_DIR)/floorplan.tcl,$$(@D)/floorplan.log)
floorplan-$(1): $$($(1)_DIR)/floorplan/$(1).odb

# placement, scan stitch, timing at placement
$$($(1)_DIR)/place.stamp: FORCE $$($(1)_DIR)/floorplan/$(1).odb
	@$$(STAMP) $$@ $$($(1)_DIR)/floorplan/$(1).odb $$($(1)_SDC) $$($(1)_LIBS) \
	    $(FLOW_DIR)/place.tcl $$(FLOW_COMMON) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS)
$$($(1)_DIR)/place/$(1).odb: $$($(1)_DIR)/place.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) OUT_DIR=$$(@D) FLOORPLAN_DB=$$($(1)_DIR)/floorplan/$(1).odb \
	    $$(call layout,$(FLOW_DIR)/place.tcl,$$(@D)/place.log)
	cat $$(@D)/summary.txt
place-$(1): $$($(1)_DIR)/place/$(1).odb

# abstract: LEF and one Liberty view a corner, each in a session of its own
$$($(1)_DIR)/abstract.stamp: FORCE $$($(1)_DIR)/place/$(1).odb
	@$$(STAMP) $$@ $$($(1)_DIR)/place/$(1).odb $$($(1)_SDC) $$($(1)_LIBS) \
	    $(FLOW_DIR)/abstract.tcl $$(FLOW_VIEWS) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)"
$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(foreach corner,$(CORNERS),$$(call level_env,$(1)) OUT_DIR=$$(@D) CORNER=$$(corner) \
	    PLACED_DB=$$($(1)_DIR)/place/$(1).odb RQC_NO_PORT_DRIVERS=1 \
	    $$(call layout,$(FLOW_DIR)/abstract.tcl,$$(@D)/abstract_$$(corner).log) &&) true
$$($(1)_DIR)/abstract/$(1)_SS.lib: $$($(1)_DIR)/abstract/$(1).lef
abstract-$(1): $$($(1)_DIR)/abstract/$(1).lef

# clock tree, SRAM clocks on the register tree, repair at SS and FF
$$($(1)_DIR)/cts.stamp: FORCE $$($(1)_DIR)/place/$(1).odb $$($(1)_TREE_LIBS)
	@$$(STAMP) $$@ $$($(1)_DIR)/place/$(1).odb $$($(1)_SDC) $$($(1)_TREE_LIBS) \
	    $(FLOW_DIR)/cts.tcl $$(FLOW_REPAIR) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS) --set corners="$$(REPAIR_CORNERS)"
$$($(1)_DIR)/cts/$(1).odb: $$($(1)_DIR)/cts.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) PLACED_DB=$$($(1)_DIR)/place/$(1).odb \
	    TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$(FLOW_DIR)/cts.tcl,$$(@D)/cts.log)
	cat $$(@D)/summary.txt
cts-$(1): $$($(1)_DIR)/cts/$(1).odb

# global route, repair on its parasitics, detailed route
$$($(1)_DIR)/route.stamp: FORCE $$($(1)_DIR)/cts/$(1).odb $$($(1)_TREE_LIBS)
	@$$(STAMP) $$@ $$($(1)_DIR)/cts/$(1).odb $$($(1)_SDC) $$($(1)_TREE_LIBS) \
	    $(FLOW_DIR)/route.tcl $$(FLOW_REPAIR) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS) --set corners="$$(REPAIR_CORNERS)"
$$($(1)_DIR)/route/$(1).odb: $$($(1)_DIR)/route.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) CTS_DB=$$($(1)_DIR)/cts/$(1).odb \
	    TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$(FLOW_DIR)/route.tcl,$$(@D)/route.log)
	cat $$(@D)/summary.txt
route-$(1): $$($(1)_DIR)/route/$(1).odb

# functional limits and scan shift repair on the routed database, for the
# levels that need them
$$($(1)_DIR)/eco.stamp: FORCE $$($(1)_DIR)/route/$(1).odb $$($(1)_TREE_LIBS)
	@$$(STAMP) $$@ $$($(1)_DIR)/route/$(1).odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $$($(1)_TREE_LIBS) \
	    $(FLOW_DIR)/eco_limits.tcl $(FLOW_DIR)/eco.tcl \
	    $$(FLOW_REPAIR) $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS) --set corners="$$(REPAIR_CORNERS)"
$$($(1)_DIR)/eco/$(1).odb: $$($(1)_DIR)/eco.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) ROUTED_DB=$$($(1)_DIR)/route/$(1).odb \
	    TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$(FLOW_DIR)/eco_limits.tcl,$$(@D)/eco_limits.log)
	$$(if $$($(1)_ECO_SLEW),$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) \
	    ROUTED_DB=$$(@D)/limits.odb TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$$($(1)_ECO_SLEW),$$(@D)/eco_slew.log))
	$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) \
	    ROUTED_DB=$$(@D)/$$(if $$($(1)_ECO_SLEW),slew,limits).odb \
	    SHIFT_SDC=$$($(1)_SHIFT_SDC) TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$(FLOW_DIR)/eco.tcl,$$(@D)/eco.log)
	cat $$(@D)/summary.txt
eco-$(1): $$($(1)_DIR)/eco/$(1).odb

# fill, antenna check, final database, netlist, SPEF and the merged GDS
$$($(1)_DIR)/final.stamp: FORCE $$($(1)_DIR)/$$($(1)_FINAL_FROM)/$(1).odb $$($(1)_TREE_LIBS) $$($(1)_GDS)
	@$$(STAMP) $$@ $$($(1)_DIR)/$$($(1)_FINAL_FROM)/$(1).odb $$($(1)_SDC) $$($(1)_TREE_LIBS) $$($(1)_GDS) \
	    $(FLOW_DIR)/final.tcl $(FLOW_DIR)/common/gds_merge.py $$(FLOW_REPAIR) \
	    $$($(1)_FLOW_FILES) \
	    --set vt="$$(LAYOUT_VT)" --set threads=$$(THREADS) --set corners="$$(REPAIR_CORNERS)"
$$($(1)_DIR)/final/$(1).odb: $$($(1)_DIR)/final.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_TREE_LIBS)" OUT_DIR=$$(@D) ROUTED_DB=$$($(1)_DIR)/$$($(1)_FINAL_FROM)/$(1).odb \
	    TIMING_CORNERS="$$(REPAIR_CORNERS)" \
	    $$(call layout,$(FLOW_DIR)/final.tcl,$$(@D)/final.log)
	klayout -zz -rd def_file=$$(@D)/$(1).def -rd out=$$(@D)/$(1).gds \
	    -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$$(abspath $$(CELL_LEFS) $$($(1)_LEFS))" -rd gds="$$(abspath $$(CELL_GDS) $$($(1)_GDS))" \
	    -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	    -r $(FLOW_DIR)/common/gds_merge.py > $$(@D)/gds_merge.log 2>&1
	cat $$(@D)/summary.txt
final-$(1): $$($(1)_DIR)/final/$(1).odb
# the GDS is written by the same recipe; this rule lets a parallel make wait
# for it
$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/final/$(1).odb ;

# hand-off views: LEF with pin access, and one Liberty view a corner, each in
# a session of its own
$$($(1)_DIR)/views.stamp: FORCE $$($(1)_DIR)/final/$(1).odb
	@$$(STAMP) $$@ $$($(1)_DIR)/final/$(1).odb $$($(1)_SDC) $$($(1)_LIBS) \
	    $(FLOW_DIR)/views.tcl $(FLOW_DIR)/common/tree_view.py $$(FLOW_VIEWS) $$($(1)_FLOW_FILES) --set vt="$$(LAYOUT_VT)"
$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views.stamp
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(foreach corner,$(CORNERS),$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_LIBS)" OUT_DIR=$$(@D) CORNER=$$(corner) \
	    FINAL_DB=$$($(1)_DIR)/final/$(1).odb FINAL_SPEF=$$($(1)_DIR)/final/$(1).spef \
	    RQC_NO_PORT_DRIVERS=1 \
	    $$(call layout,$(FLOW_DIR)/views.tcl,$$(@D)/views_$$(corner).log) && \
	    $$(if $$(filter $(1),$$(PARTITION_LEVELS)),$(PYTHON) $(FLOW_DIR)/common/tree_view.py $$(@D)/$(1)_$$(corner).lib \
	        $$(@D)/$(1)_$$(corner).mean $$(@D)/$(1)_tree_$$(corner).lib &&)) true
	cp $$($(1)_DIR)/final/$(1).gds $$($(1)_DIR)/final/$(1).v $$($(1)_DIR)/final/$(1).spef \
	    $$($(1)_SDC) $$($(1)_SHIFT_SDC) $$(@D)/
$$($(1)_DIR)/views/$(1)_SS.lib: $$($(1)_DIR)/views/$(1).lef
$$($(1)_DIR)/views/$(1)_tree_SS.lib: $$($(1)_DIR)/views/$(1).lef
$$($(1)_DIR)/views/$(1).gds: $$($(1)_DIR)/views/$(1).lef
views-$(1): $$($(1)_DIR)/views/$(1).lef

# equivalence of the placed netlist with the RTL, scan_en held at 0
$(1)_EQ_LIBS = $$(foreach vt,$$(LAYOUT_VT),$$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $$(firstword $$(sort $$(wildcard $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$(group)_$$(vt)VT_SS_nldm_*.lib*))))) \
    $$($(1)_LIBS)
$$($(1)_DIR)/equiv/pass: $$($(1)_DIR)/place/$(1).odb
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(call equivalence_reference,$(1),$$(sort $$($(1)_MACROS) $$(SRAM_NAMES)),scan_out,$$(@D)/in/ref.v,$$(@D)/reference.log,$$($(1)_RTL),$$($(1)_EQ_LIBS))
	$$(call level_env,$(1)) PLACED_DB=$$($(1)_DIR)/place/$(1).odb \
	    CHECK_NETLIST=$$(@D)/in/net.v REMOVED_PORTS=scan_out \
	    $$(call layout,$(FLOW_DIR)/common/netlist_for_check.tcl,$$(@D)/netlist.log)
	cp -r $$($(1)_DIR)/synth/stages $$(@D)/in/stages
	$$(call equivalence_job,$$(@D),$(1),$$($(1)_EQ_LIBS),$$($(1)_CLOCKS),scan_en=0)
	$$(call equivalence_check,$$(@D),check.log)
	tail -3 $$(@D)/check.log
	touch $$@
equiv-$(1): $$($(1)_DIR)/equiv/pass

# picture of a stage's layout, the placed one unless PICTURE_STAGE names
# another.  It reads the stage as built and never builds it, since a make
# with another thread count would redo the stage.
picture-$(1):
	test -f $$($(1)_DIR)/$$(PICTURE_STAGE)/$(1).def || { echo "picture: build $$(PICTURE_STAGE)-$(1) first"; false; }
	$$(call level_env,$(1)) DEF=$$($(1)_DIR)/$$(PICTURE_STAGE)/$(1).def \
	    PICTURE=$$($(1)_DIR)/$$(PICTURE_STAGE)/$(1).png \
	    RESOLUTION=$$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $$($(1)_DIR)/$$(PICTURE_STAGE)/picture.log 2>&1

$$($(1)_DIR):
	mkdir -p $$@

.PHONY: floorplan-$(1) place-$(1) abstract-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) views-$(1) \
        equiv-$(1) picture-$(1)
endef

$(foreach level,$(ALL_LEVELS),$(eval $(level)_DIR := $(BUILD)/$(level)))
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(ALL_LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
# Final-layout checks, scan shift and flat timing, and the four-state
# power-up simulation.
include mk/checks.mk mk/scanflat.mk mk/verify.mk mk/pins.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# CI proves the bank's placed netlist, which holds scan flops and the
# stitched chain.  With scan_en held at 0 and the scan outputs taken off both
# sides, it must equal the RTL.
equiv: equiv-rqc_bank

# ----------------------------------------------------------------------------
# Continuous integration and models
# ----------------------------------------------------------------------------
# ci-flow takes the bank through placement and proves its placed netlist.
# ci adds the other levels' placements, the floorplan and scan check of each
# placed level, the sign-off command's lock, design and bench checks, and
# from the RTL freeze on its coverage check, its early checks on every
# level's placed DEF, the self tests of the layout and pin checks and the
# four-state check.  Mutants and coverage are measured at the top, whose
# design holds every partition's RTL, so one run covers all modules.  The
# top is judged there with the placed partitions' views that CI builds.
#
# The sign-off command's RTL checks need no layout, so they run beside the
# flow, one level after the other (three at once broke each other's bench
# builds), and CI waits for them at the end.
CI_OUT     := $(BUILD)/ci
CI_THREADS := 4

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place-rqc_bank equiv; \
	echo "ci-flow: rqc_bank placed and proved in $$(( $$(date +%s) - start )) s"

ci-rtl-rqc_bank ci-rtl-rqc_linedata: ci-rtl-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/$* > $(CI_OUT)/$*.log 2>&1 \
	    || { tail -n 30 $(CI_OUT)/$*.log; false; }
	tail -n 1 $(CI_OUT)/$*.log

ci-rtl-rqc_top:
	signoff run signoff/rqc_top.toml -D views=abstract --only lock,design,bench,mutants,coverage -j $(CI_THREADS) \
	    --out $(CI_OUT)/rqc_top > $(CI_OUT)/rqc_top.log 2>&1 || { tail -n 30 $(CI_OUT)/rqc_top.log; false; }
	tail -n 1 $(CI_OUT)/rqc_top.log

ci:
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-rtl-rqc_bank ci-rtl-rqc_linedata ci-rtl-rqc_top > $(CI_OUT)/rtl.log 2>&1 & rtl=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-flow ci-layout || status=1; \
	wait $$rtl || status=1; \
	cat $(CI_OUT)/rtl.log; \
	echo "ci: done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-layout:
	$(MAKE) --no-print-directory place-rqc_linedata place-rqc_top TOP_VIEWS=abstract
	$(PYTHON) scripts/check_floorplan.py --selftest
	$(foreach level,$(LEVELS),$(PYTHON) scripts/check_floorplan.py $(BUILD)/$(level)/place/$(level).def &&) true
	$(foreach level,rqc_bank rqc_linedata,signoff run signoff/$(level).toml --early $(BUILD)/$(level)/place/$(level).def &&) true
	signoff run signoff/rqc_top.toml -D views=abstract --early $(BUILD)/rqc_top/place/rqc_top.def
	$(MAKE) --no-print-directory layout-checks-selftest-cases pins-compare-selftest xcheck xcheck-selftest

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Hand-off views and sign-off
# ----------------------------------------------------------------------------
# Either revision can be built alone.  mk/handoff.mk gathers both for the
# chip.
views-base: $(addprefix views-,$(LEVELS))
views-r2: $(addprefix views-,$(R2_LEVELS))

include mk/handoff.mk

# Every level of both revisions from its RTL to GDS and hand-off views,
# then the sign-off command on each level and the project's own checks on
# each revision.  The steps run side by side, SIGNOFF_PARALLEL at a time
# (each layout at THREADS threads, each sign-off run on SIGNOFF_JOBS
# cores): a partition's run starts once its views are built, a top's run
# once its views are built and its partitions' runs have ended (it reads
# their power), and the own checks once both revisions' views are built.
# The four-state check runs once, on the RTL that both revisions share.
# Every step runs even when another fails (make -k); each writes its exit
# status to $(SIGNOFF_STATUS), and the target fails if any step failed or
# left no status.  The runs write their figures to runs/signoff.csv.
#
# release runs the sign-off command with the release bars on every level,
# side by side.  A release run compares its figures with runs/signoff.csv,
# which must come from a run of its own (make signoff first).  Its reports
# go to build/signoff/release/LEVEL, so that the record runs' folders, from
# which a top's run reads its partitions' power, stay as they are.
SIGNOFF_CHECKS   := layout-checks scan-shift flat-timing
SIGNOFF_OWN      := $(foreach check,$(SIGNOFF_CHECKS),$(check) $(check)_r2) xcheck pins-compare handoff
SIGNOFF_STEPS    := $(ALL_LEVELS) $(SIGNOFF_OWN)
SIGNOFF_FLAGS    ?= --record
SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= 6
SIGNOFF_STATUS   := $(BUILD)/signoff-status

# $(1): step name, $(2): command; the log goes to $(BUILD)/$(1).log
signoff_step = mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/$(1) && \
    status=0; $(2) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
    echo $$status > $(SIGNOFF_STATUS)/$(1); echo "$(1): $$(tail -n 1 $(BUILD)/$(1).log)"

define signoff_level_rule
signoff-step-$(1): views-$(1)
	@$$(call signoff_step,$(1),signoff run signoff/$(1).toml $$(SIGNOFF_FLAGS) -j $$(SIGNOFF_JOBS))
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call signoff_level_rule,$(level))))
signoff-step-rqc_top: signoff-step-rqc_bank signoff-step-rqc_linedata
signoff-step-rqc_top_r2: signoff-step-rqc_bank_r2 signoff-step-rqc_linedata_r2

define signoff_own_rule
signoff-step-$(1)$(2): views-base views-r2
	@$$(call signoff_step,$(1)$(2),$$(MAKE) --no-print-directory $(1) REVISION=$(2))
endef
$(foreach check,$(SIGNOFF_CHECKS),$(eval $(call signoff_own_rule,$(check),)) \
    $(eval $(call signoff_own_rule,$(check),_r2)))
signoff-step-xcheck:
	@$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck)
signoff-step-pins-compare: views-base views-r2
	@$(call signoff_step,pins-compare,$(MAKE) --no-print-directory pins-compare)
signoff-step-handoff: views-base views-r2
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff-check)

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# $(1): the steps whose status is summed up
signoff_summary = failed=""; \
    for step in $(1); do \
        status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "none"); \
        printf "%-22s %s\n" $$step "$$(if [ "$$status" = 0 ]; then echo pass; \
            elif [ "$$status" = none ]; then echo "not run (a step before it failed)"; \
            else echo "FAIL (exit $$status, see $(BUILD)/$$step.log)"; fi)"; \
        [ "$$status" = 0 ] || failed="$$failed $$step"; \
    done; \
    if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; \
    echo "$(2): every step passed"

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) signoff-steps || true
	@$(call signoff_summary,$(SIGNOFF_STEPS),signoff)

RELEASE_STEPS := $(addprefix release_,$(ALL_LEVELS))
define release_level_rule
release-step-$(1): views-$(1)
	@$$(call signoff_step,release_$(1),signoff run signoff/$(1).toml --release -j $$(SIGNOFF_JOBS) \
	    --out $$(BUILD)/signoff/release/$(1))
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call release_level_rule,$(level))))

release:
	rm -f $(addprefix $(SIGNOFF_STATUS)/,$(RELEASE_STEPS))
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(addprefix release-step-,$(ALL_LEVELS)) || true
	@$(call signoff_summary,$(RELEASE_STEPS),release)

help:
	@echo "stages:  synth-LEVEL floorplan-LEVEL place-LEVEL abstract-LEVEL cts-LEVEL route-LEVEL eco-LEVEL"
	@echo "         final-LEVEL views-LEVEL picture-LEVEL"
	@echo "levels:  $(LEVELS) (base) $(R2_LEVELS) (second revision)"
	@echo "views:   views-base views-r2 handoff handoff-sta handoff-sta-selftest handoff-check"
	@echo "checks:  equiv equiv-LEVEL ci-flow ci model signoff release"

FORCE:

.PHONY: equiv ci-flow ci ci-layout ci-rtl-rqc_bank ci-rtl-rqc_linedata ci-rtl-rqc_top model views-base views-r2 signoff release help FORCE
.PHONY: signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS)) $(addprefix release-step-,$(ALL_LEVELS))
