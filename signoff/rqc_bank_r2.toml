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
[[goal]]
figure = "die_area_um2"            # 99.792 x 77.760 um at 56% utilization, the top of the window
max    = 7759.9
