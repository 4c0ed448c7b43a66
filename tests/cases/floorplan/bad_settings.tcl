# ============================================================================
# bad_settings.tcl : flow settings that route signals above M6
# ============================================================================
set signal_layers  M2-M7
set clock_layers   M4-M6

set scan_exclude {}
set scan_chains  {{scan_in scan_out clk}}
