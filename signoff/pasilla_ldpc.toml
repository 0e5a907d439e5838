# ----------------------------------------------------------------------------
# pasilla_ldpc.toml
# Sign-off configuration of the pasilla_ldpc block
# ----------------------------------------------------------------------------

include = "signoff/pasilla_ldpc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pasilla_ldpc.v"
def   = "build/flow/results/asap7/pasilla_ldpc/base/6_final.def"
gds   = "build/flow/results/asap7/pasilla_ldpc/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# SRAM power as the requirements assume it, for each instance
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128  = 3.5
macro_mw.fakeram7_256x32  = 1.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 18 (the register map), so writes ignore reg_wdata[31:19]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched in the layout; functional mode holds scan_en and test_mode low"

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Shift mode: scan ports and every other timed port at 1 ns of the 5 ns scan
# period, as the shift-mode constraints set them.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads of the neighbouring blocks, as the constraints set them.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["u_reg_port.u_request_sync.first_stage"]
reason = "the register port's four-phase request, through two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_rx_*.write_gray", "u_lane_rx_*.read_gray", "u_lane_rx_*.overflow_lane", "u_lane_rx_*.u_core_reset_sync.second_stage", "u_lane_rx_*.write_hold", "u_lane_rx_*.read_at_zero"]
reason = "Gray write and read pointers of the elastic buffers, the level of the lane overflow flag, the write side's view of the core reset and its hold after a zero, and the read side's report that it stands at zero, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.release_stage"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lane*_rst_n"]
to     = ["u_lane_reset_sync_*.release_stage"]
reason = "asynchronous assertion, release through each lane's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_out", "u_lane_reset_sync_*.reset_out"]
reason = "a domain's synchronized reset reaches the other side of each elastic buffer through that side's own two-flop chain"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_wdata", "reg_write"]
to     = ["u_reg_port.address", "u_reg_port.write_data", "u_reg_port.write"]
reason = "bundled pins, held from 2 ns before the request; captured once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_rx_*.buffer"]
to     = ["u_lane_rx_*.word_data", "u_lane_rx_*.word_sync"]
reason = "elastic buffer words, read only behind the synchronized Gray write pointer"
