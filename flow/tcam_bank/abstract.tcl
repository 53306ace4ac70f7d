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
  read_flow_sdc
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view $build_dir/${design}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

  # The abstract also gives each supply pin the M1 and M2 rail ends at the
  # side edges, which the top can never reach under the obstruction. Drop
  # analysis at the top then took the bank's whole current at one node, so
  # the supply pins keep their M5 straps alone.
  set in [open $build_dir/$design.lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set supply 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s*LAYER (\S+)} $line -> layer]} { set keep [expr {$layer eq $pin_layer}] }
    if {$supply && [regexp {^\s*(PORT|END)\s*$} $line]} { set keep 1 }
    if {$keep} { lappend kept $line }
  }
  set out [open $build_dir/$design.lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
