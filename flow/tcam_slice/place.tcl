# ============================================================================
# place.tcl : tcam_slice placement, scan stitching and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $place_density
set chains [build_scan_chains $scan_chains $scan_band $scan_buffer]
write_scan_chains $build_dir/scan_chains.txt $chains
scan_fix_ends $chains
scan_enable_tree $scan_enable $scan_tile $scan_enable_buffer

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
adopt_region_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
adopt_region_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
estimate_parasitics -placement
global_connect
check_constrained
check_macros $macro_orients
check_supplies
report_stage place
save_stage place
