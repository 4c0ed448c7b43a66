# ============================================================================
# rqc_top.common.toml : sign-off setup of rqc_top, both revisions
# ============================================================================
# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rqc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rqc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The locked limits give the channel and APB budgets in functional mode.
# The scan ports and the sideband have none, and are held to at least the
# CXL.mem one (chain 7 on pclk has the APB's 4.5 ns).
[[timing.port]]
name      = ["scan_*", "sb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks and resets, whose inputs have no budget in this mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift keeps the functional budgets. The tester drives the scan ports
# and, with the synchronizers bypassed, the resets on the APB's 4.5 ns.
[[timing.port]]
name      = ["m2s_*", "s2m_*", "sb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["fab_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["apb_*", "scan_*", "rst_n", "presetn"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name    = ["*"]
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The partitions are simulated as their RTL, and timed by the views of their
# own layouts at each corner.
[[macro]]
name = "rqc_bank"
lef  = "$partitions/rqc_bank$revision/$views/rqc_bank$revision.lef"
gds  = "$partitions/rqc_bank$revision/final/rqc_bank$revision.gds"
lib  = { slow = "$partitions/rqc_bank$revision/$views/rqc_bank${revision}_SS.lib", typical = "$partitions/rqc_bank$revision/$views/rqc_bank${revision}_TT.lib", fast = "$partitions/rqc_bank$revision/$views/rqc_bank${revision}_FF.lib" }

[[macro]]
name = "rqc_linedata"
lef  = "$partitions/rqc_linedata$revision/$views/rqc_linedata$revision.lef"
gds  = "$partitions/rqc_linedata$revision/final/rqc_linedata$revision.gds"
lib  = { slow = "$partitions/rqc_linedata$revision/$views/rqc_linedata${revision}_SS.lib", typical = "$partitions/rqc_linedata$revision/$views/rqc_linedata${revision}_TT.lib", fast = "$partitions/rqc_linedata$revision/$views/rqc_linedata${revision}_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Test modes come first, because the bypass of the reset synchronizers
# would fail the reset scheme there.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets in step with the shift clocks"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request$*"]
reason = "four-phase request level from pclk, taken by two flops in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.ack$*"]
reason = "four-phase acknowledge level from clk, taken by two flops in pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.register_rst_n$*"]
reason = "core reset state from clk, taken by two flops in pclk so that APB rejects accesses while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_request_hold.q*"]
reason = "address, write flag and data are held while the request is up and loaded in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_response_hold.q*"]
reason = "read data and error are held while the acknowledge is up and taken in pclk only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s2m_ndr_opcode*", "s2m_drs_opcode*"]
reason = "the block answers every store with Cmp on S2M NDR and every load with MemData on S2M DRS, both opcode 0 (interface specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the APB byte offset (bits 1 and 0) is not decoded"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL ties the top's own scan outputs low"
