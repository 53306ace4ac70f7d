# ============================================================================
# droute.tcl : tcam_bank detailed route and antenna check
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage groute
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router follows the guides of the global route saved in the database.
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/droute_drc.rpt \
  -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build_dir/reports/droute_check.rpt
set in [open $build_dir/reports/droute_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "droute: $markers violations"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/reports/droute_antenna.rpt]
puts "droute: $antennas antenna violations"

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
check_placement
check_supplies
save_stage droute

# Extraction drops the router's patches, so it follows the saved database.
read_extracted_parasitics $build_dir/droute.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage droute
set out [open $build_dir/reports/droute.rpt a]
puts $out [format "%-14s %s" violations $markers]
puts $out [format "%-14s %s" antennas $antennas]
close $out
if {$markers > 0} {
  error "droute: $markers violations left"
}
