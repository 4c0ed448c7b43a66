# ============================================================================
# rqc_bank_r2.toml : the bank partition, second revision
# ============================================================================
include = ["signoff/rqc_bank.limits.toml", "signoff/rqc_bank.common.toml"]
design  = "designs/rqc_bank.json"

[files]
synth = "build/rqc_bank/synth/rqc_bank.v"
def   = "build/rqc_bank_r2/final/rqc_bank_r2.def"
gds   = "build/rqc_bank_r2/final/rqc_bank_r2.gds"

# ----------------------------------------------------------------------------
# Outline of the second revision
# ----------------------------------------------------------------------------
# The outline follows the netlist's cell area at 56% utilization, the top
# of the window.  The bank RTL of release 1.2 takes one row more than
# release 1.1's (78.030 um against 77.760 um).
[[goal]]
figure = "die_area_um2"            # 99.792 x 78.030 um at 56% utilization
max    = 7786.9
