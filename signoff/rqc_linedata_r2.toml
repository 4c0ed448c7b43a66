# ============================================================================
# rqc_linedata_r2.toml : the line-data partition, second revision
# ============================================================================
include = ["signoff/rqc_linedata.limits.toml", "signoff/rqc_linedata.common.toml"]
design  = "designs/rqc_linedata.json"

[files]
synth = "build/rqc_linedata/synth/rqc_linedata.v"
def   = "build/rqc_linedata_r2/final/rqc_linedata_r2.def"
gds   = "build/rqc_linedata_r2/final/rqc_linedata_r2.gds"

# ----------------------------------------------------------------------------
# Outline of the second revision
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"            # 241.920 x 70.470 um at 48% utilization
max    = 17048.2
