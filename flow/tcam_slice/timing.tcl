# ============================================================================
# timing.tcl : tcam_slice stage timing at one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

# TIMING_STAGE names the stage database and VIEW_CORNER the corner (slow or
# fast). Routed stages are timed on their global routes or, once detailed
# routing is done, on extracted wires.
set stage $::env(TIMING_STAGE)
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set macro_libs [dict get $macro_corner_libs $view]
load_stage $stage
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

if {$stage in {droute skew fix final}} {
  read_extracted_parasitics $build_dir/$stage.$view.spef
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_flow_sdc
set_propagated_clock [all_clocks]
report_corner $stage $view
