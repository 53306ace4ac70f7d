# ============================================================================
# spare_plan.toml : release 2.1 logic on release 2.0's APB spares
# ============================================================================
# A tap is an existing net, found by the function that it carries in the
# routed netlist (I input port, O output port, Q register state, P the net
# on a pin, optionally followed back through the drivers' named inputs).
# A cell is one spare of a group. Every input named here leaves its tie.

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

[tap.paddr_high_a]
function = "I('apb_paddr[5]') | I('apb_paddr[6]') | I('apb_paddr[7]') | I('apb_paddr[8]')"

[tap.paddr_high_b]
function = "I('apb_paddr[9]') | I('apb_paddr[10]') | I('apb_paddr[11]')"

[tap.paddr0]
function = "I('apb_paddr[0]')"

[tap.paddr1]
function = "I('apb_paddr[1]')"

[tap.paddr2]
function = "I('apb_paddr[2]')"

[tap.paddr3]
function = "I('apb_paddr[3]')"

[tap.paddr3_n]
function = "~I('apb_paddr[3]') & MASK"

[tap.paddr4_n]
function = "~I('apb_paddr[4]') & MASK"

[tap.select]
function = "I('apb_psel')"

[tap.write]
function = "I('apb_pwrite')"

[tap.wdata0]
function = "I('apb_pwdata[0]')"

[tap.strobe0]
function = "I('apb_pstrb[0]')"

# Not in the access phase of a ready completer
[tap.setup_phase]
function = "~(I('apb_penable') & O('apb_pready')) & MASK"

# Both resets released, as the completer sees them
[tap.handshake]
function = "O('apb_pready') & Q('u_reset.u_core_to_apb/q')"

# Strobes, busy and core reset, the part of the command check that the
# lock joins
[tap.command_ok]
function = "P('u_apb_regs.command_select$_DFFE_PP_', 'D', 'A2', 'A', 'A', 'C', 'A')"

# ----------------------------------------------------------------------------
# In-map decode of the new map, south band beside the address pins
# ----------------------------------------------------------------------------
# Release 2.0's in-map term leaves index 7 out and also masks the read data
# of every bit, which synthesis left free at index 7. It stays as it is,
# and the new term serves only CONTROL.

[[cell]]
name   = "high_zero"
group  = "g31"
master = "NOR2"
pins   = { A = "tap:paddr_high_a", B = "tap:paddr_high_b" }

[[cell]]
name   = "low_zero"
group  = "g31"
master = "NOR2"
pins   = { A = "tap:paddr0", B = "tap:paddr1" }

[[cell]]
name   = "map_n"
group  = "g31"
master = "NAND2"
pins   = { A = "cell:high_zero", B = "cell:low_zero" }

[[cell]]
name   = "map_n_north"
group  = "g47"
master = "BUF"
pins   = { A = "cell:map_n" }

# ----------------------------------------------------------------------------
# Index decodes at the completer
# ----------------------------------------------------------------------------

[[cell]]
name   = "index_high"
group  = "g04"
master = "NOR2"
pins   = { A = "tap:paddr3_n", B = "tap:paddr4_n" }

[[cell]]
name   = "control_n"
group  = "g04"
master = "NAND2"
pins   = { A = "tap:paddr2", B = "cell:index_high" }

[[cell]]
name   = "status_index"
group  = "g04"
master = "NOR2"
pins   = { A = "tap:paddr3", B = "tap:paddr4_n" }

[[cell]]
name   = "status_n"
group  = "g04"
master = "NAND2"
pins   = { A = "tap:paddr2", B = "cell:status_index" }

[[cell]]
name   = "respond_n"
group  = "g03"
master = "NAND2"
pins   = { A = "tap:select", B = "tap:setup_phase" }

[[cell]]
name   = "read_phase"
group  = "g03"
master = "NOR2"
pins   = { A = "cell:respond_n", B = "tap:write" }

[[cell]]
name   = "control"
group  = "g03"
master = "NOR2"
pins   = { A = "cell:map_n_north", B = "cell:control_n" }

[[cell]]
name   = "control_inverse"
group  = "g03"
master = "INV"
pins   = { A = "cell:control" }

[[cell]]
name   = "control_access"
group  = "g02"
master = "NOR2"
pins   = { A = "cell:respond_n", B = "cell:control_inverse" }

[[cell]]
name   = "control_lock"
group  = "g05"
master = "NOR2"
pins   = { A = "cell:control_inverse", B = "cell:lock" }

# ----------------------------------------------------------------------------
# CONTROL read and response: LOCK, REVISION 0x0201, no error
# ----------------------------------------------------------------------------
# Each response register takes its old input or, in a CONTROL read, its
# CONTROL bit. Release 2.0's data and mask are zero there.

[[cell]]
name   = "read_bit16_n"
group  = "g03"
master = "AOI22"
pins   = { A1 = "cell:read_phase", A2 = "cell:control", B1 = "pin:u_apb_regs.apb_prdata[16]$_DFFE_PP_/D", B2 = "tiehi" }

[[cell]]
name   = "read_bit16"
group  = "g02"
master = "INV"
pins   = { A = "cell:read_bit16_n" }

[[cell]]
name   = "read_bit25_n"
group  = "g02"
master = "AOI22"
pins   = { A1 = "cell:read_phase", A2 = "cell:control", B1 = "pin:u_apb_regs.apb_prdata[25]$_DFFE_PP_/D", B2 = "tiehi" }

[[cell]]
name   = "read_bit25"
group  = "g02"
master = "INV"
pins   = { A = "cell:read_bit25_n" }

[[cell]]
name   = "read_bit0_n"
group  = "g05"
master = "AOI22"
pins   = { A1 = "cell:read_phase", A2 = "cell:control_lock", B1 = "pin:u_apb_regs.apb_prdata[0]$_DFFE_PP_/D", B2 = "tiehi" }

[[cell]]
name   = "read_bit0"
group  = "g05"
master = "INV"
pins   = { A = "cell:read_bit0_n" }

[[cell]]
name   = "error_old_n"
group  = "g03"
master = "INV"
pins   = { A = "pin:u_apb_regs.apb_pslverr$_DFFE_PP_/D" }

[[cell]]
name   = "error"
group  = "g02"
master = "NOR2"
pins   = { A = "cell:error_old_n", B = "cell:control_access" }

[[rewire]]
start = "u_apb_regs.apb_prdata[16]$_DFFE_PP_/D"
net   = "cell:read_bit16"

[[rewire]]
start = "u_apb_regs.apb_prdata[25]$_DFFE_PP_/D"
net   = "cell:read_bit25"

[[rewire]]
start = "u_apb_regs.apb_prdata[0]$_DFFE_PP_/D"
net   = "cell:read_bit0"

[[rewire]]
start = "u_apb_regs.apb_pslverr$_DFFE_PP_/D"
net   = "cell:error"

# ----------------------------------------------------------------------------
# Lock register and its set term
# ----------------------------------------------------------------------------

[[cell]]
name   = "set_data_n"
group  = "g05"
master = "NAND2"
pins   = { A = "tap:strobe0", B = "tap:wdata0" }

[[cell]]
name   = "set_write_n"
group  = "g05"
master = "NAND2"
pins   = { A = "cell:control_access", B = "tap:write" }

[[cell]]
name   = "set"
group  = "g05"
master = "NOR2"
pins   = { A = "cell:set_data_n", B = "cell:set_write_n" }

[[cell]]
name   = "lock_true"
group  = "g05"
master = "INV"
pins   = { A = "cell:lock" }

[[cell]]
name   = "lock_next_n"
group  = "g05"
master = "OAI22"
pins   = { A1 = "cell:lock_true", A2 = "cell:set", B1 = "tap:handshake", B2 = "tap:handshake" }

[[cell]]
name   = "lock_next"
group  = "g05"
master = "XOR2"
pins   = { A = "cell:lock_next_n", B = "tiehi" }

[[cell]]
name   = "lock"
group  = "g04"
slot   = "dff0"
master = "SDFH"
role   = "u_apb_regs.lock"
pins   = { D = "cell:lock_next" }

# ----------------------------------------------------------------------------
# Lock refusal, joined to the command check
# ----------------------------------------------------------------------------

[[cell]]
name   = "command_fault"
group  = "g04"
master = "OAI22"
pins   = { A1 = "cell:lock", A2 = "tap:wdata0", B1 = "tap:command_ok", B2 = "tap:command_ok" }

[[rewire]]
start   = "u_apb_regs.command_select$_DFFE_PP_/D"
through = ["A2", "A", "A"]
pin     = "C"
net     = "cell:command_fault"

# ----------------------------------------------------------------------------
# Status synchronizers beside the log, on chain neighbours
# ----------------------------------------------------------------------------
# Each first stage drives the second's scan input directly, so it feeds
# nothing but the second stage.

[[cell]]
name   = "corrected_meta"
group  = "g25"
slot   = "dff0"
master = "SDFH"
role   = "u_apb_regs.u_corrected_sync.meta_n"
pins   = { D = "pin:u_error_log.corrected_seen$_DFF_P_/QN" }

[[cell]]
name   = "corrected_sync"
group  = "g24"
slot   = "dff0"
master = "SDFH"
role   = "u_apb_regs.u_corrected_sync.sync"
pins   = { D = "cell:corrected_meta" }

[[cell]]
name   = "uncorrectable_meta"
group  = "g22"
slot   = "dff0"
master = "SDFH"
role   = "u_apb_regs.u_uncorrectable_sync.meta_n"
pins   = { D = "pin:u_error_log.uncorrectable_seen$_DFF_P_/QN" }

[[cell]]
name   = "uncorrectable_sync"
group  = "g21"
slot   = "dff0"
master = "SDFH"
role   = "u_apb_regs.u_uncorrectable_sync.sync"
pins   = { D = "cell:uncorrectable_meta" }

# ----------------------------------------------------------------------------
# Synchronized flags carried west along the spine
# ----------------------------------------------------------------------------
# The second stages give the flags inverted, and the last repeater of each
# line turns them true again. The first repeater stands within 45 um of
# its flop, whose x1 output also drives the scan chain, and the others at
# most 87 um apart.

[[cell]]
name   = "corrected_west1"
group  = "g23"
master = "BUF"
pins   = { A = "cell:corrected_sync" }

[[cell]]
name   = "corrected_west2"
group  = "g20"
master = "BUF"
pins   = { A = "cell:corrected_west1" }

[[cell]]
name   = "corrected_west3"
group  = "g16"
master = "BUF"
pins   = { A = "cell:corrected_west2" }

[[cell]]
name   = "corrected_west4"
group  = "g12"
master = "BUF"
pins   = { A = "cell:corrected_west3" }

[[cell]]
name   = "corrected_west5"
group  = "g08"
master = "INV"
pins   = { A = "cell:corrected_west4" }

[[cell]]
name   = "uncorrectable_west1"
group  = "g19"
master = "BUF"
pins   = { A = "cell:uncorrectable_sync" }

[[cell]]
name   = "uncorrectable_west2"
group  = "g15"
master = "BUF"
pins   = { A = "cell:uncorrectable_west1" }

[[cell]]
name   = "uncorrectable_west3"
group  = "g11"
master = "BUF"
pins   = { A = "cell:uncorrectable_west2" }

[[cell]]
name   = "uncorrectable_west4"
group  = "g07"
master = "BUF"
pins   = { A = "cell:uncorrectable_west3" }

[[cell]]
name   = "uncorrectable_west5"
group  = "g06"
master = "INV"
pins   = { A = "cell:uncorrectable_west4" }

# ----------------------------------------------------------------------------
# STATUS read: bits 4 and 5
# ----------------------------------------------------------------------------

[[cell]]
name   = "status_select"
group  = "g06"
master = "NOR2"
pins   = { A = "cell:map_n_north", B = "cell:status_n" }

[[cell]]
name   = "read_phase_inverse"
group  = "g03"
master = "XOR2"
pins   = { A = "cell:read_phase", B = "tiehi" }

[[cell]]
name   = "status_select_inverse"
group  = "g07"
master = "INV"
pins   = { A = "cell:status_select" }

[[cell]]
name   = "status_read"
group  = "g06"
master = "NOR2"
pins   = { A = "cell:read_phase_inverse", B = "cell:status_select_inverse" }

[[cell]]
name   = "read_bit4_n"
group  = "g06"
master = "AOI22"
pins   = { A1 = "cell:status_read", A2 = "cell:corrected_west5", B1 = "pin:u_apb_regs.apb_prdata[4]$_DFFE_PP_/D", B2 = "tiehi" }

[[cell]]
name   = "read_bit4"
group  = "g07"
master = "INV"
pins   = { A = "cell:read_bit4_n" }

[[cell]]
name   = "read_bit5_n"
group  = "g04"
master = "AOI22"
pins   = { A1 = "cell:status_read", A2 = "cell:uncorrectable_west5", B1 = "pin:u_apb_regs.apb_prdata[5]$_DFFE_PP_/D", B2 = "tiehi" }

[[cell]]
name   = "read_bit5"
group  = "g04"
master = "XOR2"
pins   = { A = "cell:read_bit5_n", B = "tiehi" }

[[rewire]]
start = "u_apb_regs.apb_prdata[4]$_DFFE_PP_/D"
net   = "cell:read_bit4"

[[rewire]]
start = "u_apb_regs.apb_prdata[5]$_DFFE_PP_/D"
net   = "cell:read_bit5"
