# ============================================================================
# good_settings.tcl : flow settings that meet the bank's layer targets
# ============================================================================
set signal_layers  M2-M6
set clock_layers   M4-M6

set scan_exclude {}
set scan_chains  {{scan_in scan_out clk}}
