# ============================================================================
# tcam_bank_func.sdc : functional sign-off mode of the bank
# ============================================================================

set constraints [file dirname [info script]]
source [file join $constraints tcam_core_clock.sdc]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints tcam_bank_environment.sdc]
source [file join $constraints tcam_bank_budgets.sdc]
