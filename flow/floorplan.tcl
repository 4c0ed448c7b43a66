# ============================================================================
# floorplan.tcl : floorplan stage of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_verilog $::env(NETLIST)
link_design  $::env(DESIGN)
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

# A partition's band for the top's wires is blocked for its own router
# before or after the supply grid, which leaves its straps out of a blocked
# band.  The bank's band needs the straps (its static drop read 1.9% without
# them), while the line-data partition's detailed route stalled at some 270
# markers with them in its 12 um band.
set band_before_grid [expr {[info procs block_top_band] ne "" && ![top_band_has_straps]}]
set band_after_grid  [expr {[info procs block_top_band] ne "" && [top_band_has_straps]}]
if {$band_before_grid} {
    block_top_band
}
source $::env(PDN_SCRIPT)
if {$band_after_grid} {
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
