# ============================================================================
# tcam_slice_budgets.sdc : functional port budgets of the top
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# Key, from the parser
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$core -max 333 $key_inputs
set_input_delay {*}$core -min   0 $key_inputs

# Result, to the consumer across the pipe
set result_outputs [get_ports {res_valid res_hit res_rule[*] res_action[*] res_tag[*] res_error}]
set_output_delay {*}$core -max 417 $result_outputs
set_output_delay {*}$core -min   0 $result_outputs

# Header vector
set_input_delay  {*}$core -max 375 [get_ports {hv_in[*]}]
set_input_delay  {*}$core -min   0 [get_ports {hv_in[*]}]
set_output_delay {*}$core -max 375 [get_ports {hv_out[*]}]
set_output_delay {*}$core -min   0 [get_ports {hv_out[*]}]

# Scan enable and chains 0 to 7
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 417 $core_scan_inputs
set_input_delay  {*}$core -min   0 $core_scan_inputs
set_output_delay {*}$core -max 417 $core_scan_outputs
set_output_delay {*}$core -min   0 $core_scan_outputs

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

# APB completer
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min    0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min    0 $apb_outputs

# Scan chain 8, through the APB registers
set_input_delay  {*}$apb -max 417 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb -min   0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 417 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min   0 [get_ports {scan_out[8]}]

# Scan mode selects the reset bypass, which drives apb_pready directly, so it
# is timed on this clock rather than as a crossing into an output
set_input_delay  {*}$apb -max 417 [get_ports scan_mode]
set_input_delay  {*}$apb -min   0 [get_ports scan_mode]
