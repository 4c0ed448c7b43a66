# ============================================================================
# sram_clocks_late.sdc : SRAM clock pins made late, a hold failure
# ============================================================================
# A latency on a pin replaces the propagated arrival there.  400 ps lies past
# the tree's insertion delay at FF, so every SRAM input must miss hold.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set_clock_latency 400 [get_pins -of_objects $sram_cells -filter "is_clock == 1"]
