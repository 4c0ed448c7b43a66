# ============================================================================
# rqc_bank.toml : sign-off configuration of the bank partition
# ============================================================================
include = ["signoff/rqc_bank.limits.toml", "signoff/rqc_bank.common.toml"]
design  = "designs/rqc_bank.json"

[files]
synth = "build/rqc_bank/synth/rqc_bank.v"
def   = "build/rqc_bank/final/rqc_bank.def"
gds   = "build/rqc_bank/final/rqc_bank.gds"
