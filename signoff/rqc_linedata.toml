# ============================================================================
# rqc_linedata.toml : sign-off configuration of the line-data partition
# ============================================================================
include = ["signoff/rqc_linedata.limits.toml", "signoff/rqc_linedata.common.toml"]
design  = "designs/rqc_linedata.json"

[files]
synth = "build/rqc_linedata/synth/rqc_linedata.v"
def   = "build/rqc_linedata/final/rqc_linedata.def"
gds   = "build/rqc_linedata/final/rqc_linedata.gds"
