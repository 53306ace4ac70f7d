# ============================================================================
# tcam_bank_budgets.sdc : functional port budgets of the bank
# ============================================================================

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
