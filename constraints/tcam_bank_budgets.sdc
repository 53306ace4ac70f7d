# ============================================================================
# tcam_bank_budgets.sdc : functional port budgets of the bank
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The budgets are derived from release 2.1's routed top and bank timed at
# 769.23 ps, each port group's split moved toward equal slack on both sides
# (Haleakala-TCAM timing budgets, section 3.1). One set serves all four slots.

# Request data and the scan chains, driven from the spine: the top's side of
# req_data to the banks of the far row is its longest run
set data_inputs [get_ports {req_data[*] scan_in[*]}]
set_input_delay {*}$core -max 458 $data_inputs
set_input_delay {*}$core -min   0 $data_inputs

# Request controls and the reset, driven from the same station over shorter
# and lighter nets, which give the bank's decode more of the period
set control_inputs [get_ports {req_op[*] req_table[*] req_subword[*] req_row[*] req_word[*]
                               rst_n scan_en scan_mode}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min   0 $control_inputs

# Response, to the merge at the spine centre
set response_outputs [get_ports {rsp_hit rsp_rule[*] rsp_rdata[*] scan_out[*]}]
set_output_delay {*}$core -max 385 $response_outputs
set_output_delay {*}$core -min   0 $response_outputs
