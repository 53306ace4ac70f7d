# ============================================================================
# tcam_slice_flow.sdc : functional constraints of the top for layout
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

source [file join $constraints tcam_slice_environment.sdc]
source [file join $constraints tcam_slice_budgets.sdc]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# scan_en and scan_mode are left free, so that shift paths get hold repair.
# With scan_mode free the reset pins also bypass their synchronizers, and
# they are timed like the other test controls to repair that path too.
set_input_delay {*}$core -max 417 [get_ports rst_n]
set_input_delay {*}$core -min   0 [get_ports rst_n]
set_input_delay {*}$apb  -max 417 [get_ports apb_presetn]
set_input_delay {*}$apb  -min   0 [get_ports apb_presetn]

# The reset synchronizers hold the only flops with an asynchronous reset.
# Their release is retimed, so no removal check applies at them.
set reset_synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
set_false_path -hold -from [get_ports {rst_n apb_presetn}] -to $reset_synchronizers

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is constant in functional operation and switches only between shift
# and capture, on the 10 ns test clock. A second core cycle for setup keeps
# its tree from being sized as a core-clock path, and hold stays on one edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# One period of the faster clock bounds every crossing
set crossing_bound $core_period
source [file join $constraints tcam_slice_crossings.sdc]

# scan_en reaches the APB flops' scan enables as a core-clock input, which the
# crossing bound above would hold to one core period. It switches only in
# test, where both clocks run at 10 ns, so it gets the shift-mode bound here.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]

# The raw APB reset and scan_mode reach the core domain only through the
# reset synchronizers' scan bypass, which opens only in test, at 10 ns on
# both clocks. The flow leaves scan_mode free, so it holds those paths to the
# shift-mode bound.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_mode apb_presetn}] -to [get_clocks clk]
