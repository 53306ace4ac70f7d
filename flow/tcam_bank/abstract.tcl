# ============================================================================
# abstract.tcl : tcam_bank LEF abstract and one corner's timing view
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each view is written in a session with its corner alone, and from the
# constraints without the port drivers, which the view writer would add to
# every arc. VIEW_CORNER names the corner (slow, typical or fast) and
# VIEW_STAGE the database. A routed database is timed on extracted wires.
set view $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set corner [dict get {slow SS typical TT fast FF} $view]
set ::writing_timing_views 1
load_stage $stage

if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
  read_extracted_parasitics $build_dir/abstract_$view.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
