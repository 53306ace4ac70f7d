# ============================================================================
# tcam_bank_flow.sdc : functional constraints of the bank for layout
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 833.33 [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

source [file join $constraints tcam_bank_environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Request, reset and scan, driven from the spine
set request_inputs [get_ports {req_op[*] req_data[*] req_table[*] req_subword[*] req_row[*] req_word[*]
                               rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 458.3 $request_inputs
set_input_delay {*}$core -min   0   $request_inputs

# Response, to the merge at the spine centre
set response_outputs [get_ports {rsp_hit rsp_rule[*] rsp_rdata[*] scan_out[*]}]
set_output_delay {*}$core -max 375 $response_outputs
set_output_delay {*}$core -min   0 $response_outputs
