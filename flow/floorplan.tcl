# ============================================================================
# floorplan.tcl : floorplan stage of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_verilog $::env(NETLIST)
link_design  $::env(LEVEL)
read_sdc_checked $::env(SDC)

# ----------------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------------
source $::env(LEVEL_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps and supply grid
# ----------------------------------------------------------------------------
# Taps every 20 um, under the kit's 30 um to a tap along both wells.
tapcell \
    -distance       20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   1.08 \
    -halo_width_y   1.08

source $::env(PDN_SCRIPT)

# A partition's band for the top's wires is blocked for its own router only
# once its supply straps stand, which the grid would otherwise leave out of
# the band (the bank's static drop then read 1.9%).
if {[info procs block_top_band] ne ""} {
    block_top_band
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set result $::env(OUT_DIR)/$::env(LEVEL)
write_db      $result.odb
write_def     $result.def
write_verilog $result.v
report_design_area
