# ============================================================================
# final.tcl : release 2.1 final database, netlist and checks
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

read_kit_liberty $corner $vts $macro_libs
read_kit_lef $vts $macro_lefs
read_def $build_dir/splice.def
read_flow_sdc
set_kit_wire_rc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

check_placement
check_constrained
check_macros $macro_orients
check_supplies
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
puts "final: $antennas antenna violations"
if {$antennas > 0} {
  error "final: $antennas antenna violations"
}
save_stage final

# Routed length of every touched net
set routed 0
set in [open $build_dir/reports/touched_nets.txt]
set out [open $build_dir/reports/touched_nets_routed.txt w]
foreach line [split [read $in] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  set net [[ord::get_db_block] findNet [lindex $line 0]]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set routed [expr {$routed + $length}]
  puts $out [format "%s  %8.1f um after" $line [expr {$length / 1000.0}]]
}
close $in
close $out
puts "final: [format %.1f [expr {$routed / 1000.0}]] um of touched wiring after the ECO"

read_extracted_parasitics $build_dir/final.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage final
