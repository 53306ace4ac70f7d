# ============================================================================
# tcam_slice_crossings.sdc : bounds between the APB and core clocks
# ============================================================================

# ----------------------------------------------------------------------------
# APB to core
# ----------------------------------------------------------------------------

# The clocks are asynchronous. The command toggle and the APB reset copy pass
# two-flop synchronizers, and the command register is held until the toggle
# has passed them. One period of the faster clock, set by the mode, bounds
# every such path, so the command is stable for a full period before the core
# selects it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]

# The clocks share no edge, so hold is not checked across them
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Core to APB
# ----------------------------------------------------------------------------

# The acknowledge toggle and the core reset copy pass two-flop synchronizers,
# and the readback word is held until the acknowledge has passed them. The
# same bound keeps these paths far inside the APB period that samples them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]

# The clocks share no edge, so hold is not checked across them
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
