# ============================================================================
# rqc_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/rqc_top.limits.toml", "signoff/rqc_top.common.toml"]
design  = "designs/rqc_top.json"

# Folder of the partitions' builds, whose views the top is timed with, and
# which views: the routed ones, or with views = "abstract" the placed ones
# that CI builds.  The revision's suffix names its partitions.
[vars]
partitions = "build"
views      = "views"
revision   = ""

[files]
synth = "build/rqc_top/synth/rqc_top.v"
def   = "build/rqc_top/final/rqc_top.def"
gds   = "build/rqc_top/final/rqc_top.gds"
