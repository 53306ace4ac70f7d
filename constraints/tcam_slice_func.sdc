# ============================================================================
# tcam_slice_func.sdc : functional sign-off mode of the top
# ============================================================================

set constraints [file dirname [info script]]
source [file join $constraints tcam_core_clock.sdc]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000.00 [get_ports apb_pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk apb_pclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints tcam_slice_environment.sdc]
source [file join $constraints tcam_slice_budgets.sdc]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through reset
# synchronizers beside their pins, which hold the only flops with an
# asynchronous reset. One core period bounds each pin's path to them, and no
# removal check applies because release is retimed. The bypass multiplexers
# keep arcs from the pins that no value sensitizes while scan_mode is 0, and
# those stay untimed.
set reset_synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to $reset_synchronizers
set_false_path -hold -from [get_ports {rst_n apb_presetn}] -to $reset_synchronizers

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# One period of the faster clock bounds every crossing
set crossing_bound $core_period
source [file join $constraints tcam_slice_crossings.sdc]
