# ============================================================================
# endpoint_slack.tcl : slack of every endpoint class of one stage database
# ============================================================================

source [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/setup.tcl
source [file dirname [info script]]/../lib/endpoints.tcl

# ENDPOINT_STAGE names the stage database and VIEW_CORNER the corner; setup
# is read at the slow corner and hold at the fast one. The mode's sign-off
# constraints (MODE_SDC) are read after the parasitics, so that the port
# budgets follow the built tree. Placed stages are timed on estimated wires,
# global-routed ones on their routes and routed ones on the wires that the
# stage's timing extracted.
set stage $::env(ENDPOINT_STAGE)
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set field [dict get {slow slack_max fast slack_min} $view]
set sdc_file $::env(MODE_SDC)
if {[info exists macro_corner_libs]} { set macro_libs [dict get $macro_corner_libs $view] }
load_stage $stage
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_flow_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$stage in {droute skew fix final}} {
  read_spef $build_dir/$stage.$view.spef
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_flow_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set failing [endpoint_report $::env(ENDPOINT_REPORT) \
  [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/stages.tsv $field \
  "$design, stage $stage, corner $view, [file tail $sdc_file], period [get_property [get_clocks clk] period] ps"]
puts "endpoints: $failing failing at $stage, $view"
