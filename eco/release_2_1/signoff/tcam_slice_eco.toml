# ============================================================================
# tcam_slice_eco.toml : sign-off of release 2.1, the top's metal-only ECO
# ============================================================================

include = ["signoff/tcam_slice.limits.toml", "signoff/tcam_slice.sources.toml"]
name    = "tcam_slice_eco"
design  = "build/tcam_slice_eco/design.json"

# The reference netlist is the patched copy's synthesis
[files]
synth = "build/tcam_slice_eco/synth/tcam_slice.v"
def   = "build/tcam_slice_eco/final.def"
gds   = "build/tcam_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Only spare cells are wired in: every cell of release 2.0's routed top, its
# pins and outline stay, and the listed masks keep every shape. The touched
# nets use M1 to M7 and the vias between them, before the change and after
# it, so V7 and the power meshes' layers are held.
[frozen]
start  = "build/tcam_slice/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change of release 2.0's routed top"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 103 nets that the ECO stage's edits touch (runs/eco_lock_status.rst)
[[goal]]
figure = "nets_rerouted"
max    = 206

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tcam_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcam_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# The bank's memories, needed at this level as well
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# The bank's own whole run, on the same GDS, is read by the check levels
[[macro]]
name   = "tcam_bank"
lef    = "build/tcam_bank/tcam_bank.lef"
gds    = "build/tcam_bank/final.gds"
lib    = { slow = "build/tcam_bank/tcam_bank_slow.lib", typical = "build/tcam_bank/tcam_bank_typical.lib", fast = "build/tcam_bank/tcam_bank_fast.lib" }
report = "build/signoff/tcam_bank/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement, so the RTL's scan outputs are tied low, and the banks' scan inputs, which a bank reads only with scan_en at 1, are fed from the top's chains in the layout alone"

# ----------------------------------------------------------------------------
# Crossings, APB to core
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_toggle*"]
reason = "the command toggle enters the core through u_command_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_apb_sync*"]
reason = "the released APB reset enters the core through u_reset.u_apb_to_core"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.command_read*", "u_apb_regs.command_table*", "u_apb_regs.command_bank*", "u_apb_regs.command_subword*",
          "u_apb_regs.command_row*", "u_apb_regs.command_word*", "u_apb_regs.command_raw*", "u_apb_regs.command_data*"]
reason = "the command register is loaded only on acceptance and held until the acknowledge, and the core takes it in the launch slot that follows the synchronised toggle"

# ----------------------------------------------------------------------------
# Crossings, core to APB
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_command_core.ack_toggle*"]
reason = "the acknowledge toggle enters the APB domain through u_apb_regs.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_rst_n*"]
reason = "the core reset level enters the APB domain through u_reset.u_core_to_apb"

[[crossing]]
scheme = "qualified"
from   = ["u_command_core.readback*"]
reason = "the readback word is loaded before the acknowledge toggles and held until the next command, and RDATA takes it only when the synchronised acknowledge completes the read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_error_log.corrected_seen*", "u_error_log.uncorrectable_seen*"]
reason = "the error log's word 0 flags enter the APB domain through the status synchronizers u_apb_regs.u_corrected_sync and u_apb_regs.u_uncorrectable_sync, for STATUS bits 4 and 5"

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "with scan_mode at 1 the reset pins bypass their synchronizers and act as test-controlled synchronous resets"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot*"]
reason = "the completer ignores the APB protection attribute, as the interface specifies"
