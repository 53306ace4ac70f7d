# ============================================================================
# wider_uncertainty.sdc : setup uncertainty raised to 40 ps
# ============================================================================

set_clock_uncertainty -setup 40 [get_clocks clk]
