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
  #
  # Drop analysis at the top also draws each pin shape's current at its
  # centre, so a full-height strap carried its whole current along the thin
  # M5 to one point. Each strap is therefore given as the pieces under the
  # top's M8 straps, where the stacks land. The rest of the strap stays in
  # the abstract's M5 obstruction. The top's straps cross the bank at the
  # same heights from its spine edge in every slot.
  set in [open $build_dir/$design.lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set supply ""
  set keep 1
  set top_strap_pitch   8.0
  set top_strap_width   1.6
  set top_strap_centres {VDD 7.495 VSS 3.495}
  set half [expr {$top_strap_width / 2.0}]
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} { set supply $net }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply "" }
    if {$supply ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} { set keep [expr {$layer eq $pin_layer}] }
    if {$supply ne "" && [regexp {^\s*(PORT|END)\s*$} $line]} { set keep 1 }
    if {!$keep} { continue }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set centre [dict get $top_strap_centres $supply]
      while {$centre - $half < $y1} {
        set low  [expr {max($y0, $centre - $half)}]
        set high [expr {min($y1, $centre + $half)}]
        if {$high - $low >= $half} {
          lappend kept [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $high]
        }
        set centre [expr {$centre + $top_strap_pitch}]
      }
      continue
    }
    lappend kept $line
  }
  set out [open $build_dir/$design.lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
