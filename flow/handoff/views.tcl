# ============================================================================
# views.tcl : tcam_slice LEF abstract and one corner's timing view
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# Each view is written in a session with its corner alone, the banks read
# as their view of the same corner, and from the constraints without the
# port drivers, which the view writer would add to every arc.
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set macro_libs [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_$view.lib]
set work_dir $::env(HANDOFF_WORK)
set out_dir $::env(HANDOFF_DIR)
set ::writing_timing_views 1
load_stage final

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_extracted_parasitics $work_dir/views_$view.spef
read_flow_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# The chip's bumps land on the M9 straps, so the supply pins keep those
# alone. The abstract would also give them the lower rails and stacks,
# which the chip can never reach under the obstruction.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef

  set in [open $work_dir/$design.lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set supply 0
  set keep 1
  set shapes [dict create VDD 0 VSS 0]
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s*LAYER (\S+)} $line -> layer]} { set keep [expr {$layer eq "M9"}] }
    if {$supply && [regexp {^\s*(PORT|END)\s*$} $line]} { set keep 1 }
    if {$supply && [regexp {^\s*RECT\s} $line]} {
      if {$keep} { dict incr shapes $net } else { incr dropped }
    }
    if {$keep} { lappend kept $line }
  }
  dict for {net count} $shapes {
    if {$count == 0} {
      error "abstract: $net keeps no M9 shape"
    }
  }
  puts "abstract: supply pins keep [dict get $shapes VDD] VDD and [dict get $shapes VSS] VSS\
    shapes on M9, $dropped lower shapes left out"
  set out [open $out_dir/$design.lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
