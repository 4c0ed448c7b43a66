# ============================================================================
# tools.mk : commands and options of the installed tools
# ============================================================================
# Synthesis gatesyn, layout laypnr, equivalence eqcheck.  The Makefile calls
# only the functions below, so another tool set replaces this file alone.

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LOG): tools/synth.tcl with the level's settings in the
# environment (LEVEL, OUT_DIR, RTL_FILES, BLACKBOXES, MACRO_LIBS, MACRO_LEFS,
# SDC, SYNTH_VT, THREADS).  The netlist is flat apart from black boxes.
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# The ASAP7 SDC sources the sign-off helper for port budgets.
SDC_HELPER_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG): one session on an OpenROAD script, threads
# pinned so that a run repeats exactly.
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_splash -no_init -exit -threads $(THREADS) $(1) > $(2) 2>&1

# The tool's own forms of the steps in flow/common/hooks.tcl.
LAYOUT_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence_reference,TOP,BOXES,REMOVED_PORTS,OUT,LOG,FILES,LIBS):
# the RTL as word-level reference, black boxes and library cells kept,
# removed output ports gone.
equivalence_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(7)) \
    $(addprefix --blackbox ,$(2)) $(addprefix --remove-port ,$(3)) \
    --findings $(4).findings -o $(4) $(6) > $(5) 2>&1

# $(call equivalence_check,DIR,LOG): runs the job file DIR/job.yaml from
# DIR itself, whose inputs lie in DIR/in.  The checker refuses a path
# through a symbolic link, so the shell enters DIR by its real path.  Only
# exit 0 is a pass.
equivalence_check = cd "$$(realpath $(1))" && $(EQUIVALENCE_TOOL) --config job.yaml > $(2) 2>&1

# $(call equivalence_job,DIR,TOP,LIBS,CLOCKS,CONSTANTS): writes the job.
equivalence_job = $(PYTHON) tools/eqcheck_job.py --dir $(1) --top $(2) \
    --libs "$(3)" --clocks "$(4)" --constants "$(5)" --threads $(THREADS)
