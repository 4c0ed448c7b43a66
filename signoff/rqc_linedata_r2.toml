# ============================================================================
# rqc_linedata_r2.toml : the line-data partition, second revision
# ============================================================================
include = ["signoff/rqc_linedata.limits.toml", "signoff/rqc_linedata.common.toml"]
design  = "designs/rqc_linedata.json"

[files]
synth = "build/rqc_linedata/synth/rqc_linedata.v"
def   = "build/rqc_linedata_r2/final/rqc_linedata_r2.def"
gds   = "build/rqc_linedata_r2/final/rqc_linedata_r2.gds"
