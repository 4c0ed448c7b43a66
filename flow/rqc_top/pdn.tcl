# ============================================================================
# pdn.tcl : top supply grid, M8 and M9 over the partitions
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The top's own cells get rails and M5 and M6 straps as in the partitions.
# M7 carries signals only.  Flat M8 and upright M9 straps cover the whole
# block and feed everything from above.  Straps of 1.6 um keep 1.0 um from
# each other on M8 and M9 over a long run, so the pairs stand 1.2 um apart.
#
# The drop analysis draws each partition's current from its supply pins at
# the partition's middle, so one M9 pair straddles the line-data
# partition's middle (x = 205.2 um), 1.4 um to each side.  With the nearest
# VSS strap 5.67 um away, VSS dropped 2.37% there against 2%.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 16.20 -offset 4.05
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 16.20 -offset 8.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 is joined to the upright M9 straps, so that the stacks stand at their
# crossings only: joined to the flat M8 straps above them, rows of vias along
# every strap left no M7 track across the block.
#
# V6 cuts are bars as wide as the M6 strap (0.288 um), and the M7 pad above
# them must stay within the layer's 0.64 um maximum width.  Two columns of
# bars 0.34 um apart keep 52 nm between bars (45 needed) and a 0.628 um pad.
# The single pitch of 0.114 um applied only across the strap, and left
# five columns 34 nm apart under a 1.58 um pad.  V7 and V8 in the stack
# take the same pitches, which keep their spacing too.
set stack_cuts {-cut_pitch {0.34 0.114} -max_columns 2}
add_pdn_connect -grid core -layers {M6 M9} {*}$stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's M6 supply pins are joined to the M9 straps that cross
# them.
define_pdn_grid -name partitions -macro -cells {rqc_bank rqc_linedata} \
    -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} {*}$stack_cuts

pdngen
