# ============================================================================
# sdc.tcl : one mode's constraints written out and read back
# ============================================================================

source [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/setup.tcl

# The mode's budgets are resolved on the routed level with both corners
# loaded, so the reference register is the one nearest the mean clock
# arrival at each. With CHECK_CORNER set, the written file is read alone
# in a session of that corner, as sign-off reads it, and timed again.
set mode_sdc $::env(MODE_SDC)
set written_sdc $::env(HANDOFF_SDC)
set figures_file $::env(SDC_FIGURES)
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]

proc worst_slacks {views} {
  set figures {}
  foreach view $views {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes $view -format slack_only -digits 3
      }
      set slacks {}
      foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+(-?\d+\.\d+)\s*$} $line -> slack]} {
          lappend slacks $slack
        }
      }
      if {[llength $slacks] == 0} {
        error "sdc: no $check slack at the $view corner"
      }
      lappend figures [list $view $check [tcl::mathfunc::min {*}$slacks]]
    }
  }
  return $figures
}

# ----------------------------------------------------------------------------
# Mode constraints written out
# ----------------------------------------------------------------------------
if {$check_corner eq ""} {
  read_kit_corners $timing_corners $vts $macro_libs
  read_db $build_dir/final.odb
  foreach view [dict keys $timing_corners] {
    read_spef -corner $view $build_dir/final.$view.spef
  }
  set ::clock_tree_built 1
  set sdc_file $mode_sdc
  read_flow_sdc
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $written_sdc

  # The writer names the library of each driving cell, which exists at one
  # corner only, so the name is taken off and the cell is found in the
  # library of whichever corner reads the file.
  set in [open $written_sdc]
  set text [read $in]
  close $in
  set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set out [open $written_sdc w]
  puts -nonewline $out $text
  close $out
  puts "sdc: $count driving cells named without their library"

  set out [open $figures_file w]
  foreach figure [worst_slacks [dict keys $timing_corners]] {
    puts $out $figure
  }
  close $out
}

# ----------------------------------------------------------------------------
# Written constraints read alone
# ----------------------------------------------------------------------------
if {$check_corner ne ""} {
  set corner [dict get $timing_corners $check_corner]
  if {[info exists macro_corner_libs]} {
    set macro_libs [dict get $macro_corner_libs $check_corner]
  }
  define_corners $check_corner
  read_kit_liberty $corner $vts $macro_libs
  read_db $build_dir/final.odb
  read_spef $build_dir/final.$check_corner.spef

  # Every message of the reader counts against the file, because the timer
  # only warns where a line names nothing.
  if {![file isfile $written_sdc] || [file size $written_sdc] == 0} {
    error "sdc check: $written_sdc is missing or empty"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $written_sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "sdc check: $written_sdc does not read: $message"
  }
  set messages [regexp -all -line -inline {^.*(WARNING|Warning|ERROR|Error).*$} $text]
  foreach {line word} $messages {
    puts "sdc check: $line"
  }
  if {[llength $messages] > 0} {
    error "sdc check: $written_sdc gives [expr {[llength $messages] / 2}] messages"
  }

  set in [open $figures_file]
  set expected {}
  foreach line [split [string trim [read $in]] "\n"] {
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "sdc check: unparsed figure '$line' in $figures_file"
    }
    if {[lindex $line 0] eq $check_corner} {
      lappend expected $line
    }
  }
  close $in
  set faults 0
  foreach figure [worst_slacks [list $check_corner]] reference $expected {
    lassign $figure view check slack
    if {[lrange $reference 0 1] ne [list $view $check]} {
      error "sdc check: no $view $check figure in $figures_file"
    }
    set result [expr {abs($slack - [lindex $reference 2]) <= 1.0 ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { incr faults }
    puts [format "sdc check: %-4s %-4s %-5s %9.3f ps against %9.3f ps" \
      $result $view $check $slack [lindex $reference 2]]
  }
  if {$faults > 0} {
    error "sdc check: $faults slacks of $written_sdc differ from the mode's own by more than 1 ps"
  }
}
