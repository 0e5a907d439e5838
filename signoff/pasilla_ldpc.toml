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
