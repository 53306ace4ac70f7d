# ============================================================================
# tcam_bank_shift.sdc : scan shift sign-off mode of the bank
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Chains shift in test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints tcam_bank_environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs  [get_ports {req_op[*] req_data[*] req_table[*] req_subword[*] req_row[*] req_word[*]
                        rst_n scan_en scan_mode scan_in[*]}]
set outputs [get_ports {rsp_hit rsp_rule[*] rsp_rdata[*] scan_out[*]}]
set_input_delay  {*}$core -max 4000 $inputs
set_input_delay  {*}$core -min    0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min    0 $outputs
