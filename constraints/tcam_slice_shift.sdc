# ============================================================================
# tcam_slice_shift.sdc : scan shift sign-off mode of the top
# ============================================================================

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk apb_pclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Chains shift, and the reset synchronizers pass their pins straight through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints tcam_slice_environment.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_pclk]

set core_inputs  [get_ports {rst_n key_valid key_data[*] key_tag[*] hv_in[*] scan_en scan_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {res_valid res_hit res_rule[*] res_action[*] res_tag[*] res_error hv_out[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs   [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
                             scan_in[8]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs
set_input_delay  {*}$apb  -max 4000 $apb_inputs
set_input_delay  {*}$apb  -min    0 $apb_inputs
set_output_delay {*}$apb  -max 4000 $apb_outputs
set_output_delay {*}$apb  -min    0 $apb_outputs

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# In scan mode the reset pins bypass their synchronizers, which are off the
# chains and have no effect on the bypass, so no removal check applies there
set reset_synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
set_false_path -hold -from [get_ports {rst_n apb_presetn}] -to $reset_synchronizers

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# One period of the faster clock bounds every crossing. Both clocks run at
# 10 ns here, and the 4 ns input delay of apb_presetn, which reaches the
# core's copy of the APB reset through the bypass, counts inside the bound.
set crossing_bound 10000
source [file join $constraints tcam_slice_crossings.sdc]
