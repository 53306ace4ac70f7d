# ============================================================================
# tcam_bank.toml : sign-off configuration of the rule bank partition
# ============================================================================

include = "signoff/tcam_bank.limits.toml"
design  = "designs/tcam_bank.json"

[files]
synth = "build/tcam_bank/synth/tcam_bank.v"
def   = "build/tcam_bank/final.def"
gds   = "build/tcam_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcam_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, one set for all four slots
# ----------------------------------------------------------------------------

# Derived from the routed levels at 769.23 ps (Haleakala-TCAM timing
# budgets, section 3.1): request data and scan chains take 458 ps on the
# top's side, the request controls and reset 400 ps, and the response 385 ps
[[timing.port]]
name     = ["req_data*", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.458]

[[timing.port]]
name     = ["req_op*", "req_table*", "req_subword*", "req_row*", "req_word*", "rst_n", "scan_en", "scan_mode"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["rsp_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's repeater nearest each pin, and about 50 um of its wire
[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# Only the top's action table, which the bench simulates around the bank
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, so the RTL's scan outputs are tied low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the bank has no reset synchronizer for scan_mode to bypass, and the port is kept so that the bank has the planned port list"
