# ============================================================================
# rqc_linedata.common.toml : sign-off setup of rqc_linedata, both revisions
# ============================================================================
# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rqc_linedata.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqc_linedata.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered inside the partition, with 700 ps outside it in
# both modes (about 60% of the clk period).
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The top's bench holds the banks beside the line-data partition.
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the line-data partition holds no reset synchronizer to bypass; the port keeps the partitions' test ports alike"
