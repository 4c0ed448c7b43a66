# ============================================================================
# rqc_top_r2.toml : the top level, second revision
# ============================================================================
include = ["signoff/rqc_top.limits.toml", "signoff/rqc_top.common.toml"]
design  = "designs/rqc_top.json"

# Folder of the partitions' builds, whose views the top is timed with, and
# which views: the routed ones, or with views = "abstract" the placed ones
# that CI builds.  The revision's suffix names its partitions.
[vars]
partitions = "build"
views      = "views"
revision   = "_r2"

[files]
synth = "build/rqc_top/synth/rqc_top.v"
def   = "build/rqc_top_r2/final/rqc_top_r2.def"
gds   = "build/rqc_top_r2/final/rqc_top_r2.gds"

# ----------------------------------------------------------------------------
# Outline of the second revision
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"            # 409.968 x 171.450 um, the base's height less 8% on the row grid
max    = 70289.1
