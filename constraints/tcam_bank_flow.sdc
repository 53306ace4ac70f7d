# ============================================================================
# tcam_bank_flow.sdc : functional constraints of the bank for layout
# ============================================================================

set constraints [file dirname [info script]]
source [file join $constraints tcam_core_clock.sdc]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

source [file join $constraints tcam_bank_environment.sdc]
source [file join $constraints tcam_bank_budgets.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en and scan_mode are left free, so that shift paths get hold repair.
# scan_en is constant in functional operation and switches only between shift
# and capture, on the 10 ns test clock. A second core cycle for setup keeps
# its tree from being sized as a core-clock path, and hold stays on one edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]
