# ============================================================================
# abstract.tcl : tcam_bank LEF abstract and one corner's timing view
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each view is written in a session with its corner alone, and from the
# constraints without the port drivers, which the view writer would add to
# every arc. VIEW_CORNER names the corner (slow, typical or fast).
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set ::writing_timing_views 1
load_stage place

estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
