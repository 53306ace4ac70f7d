# ============================================================================
# port_timing.tcl : tcam_slice port paths for the timing view check
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# The routed top is timed as its view was written: one corner, the banks'
# views of that corner, extracted wires, no port drivers and the
# constraints' derates, which the view carries too. VIEW_CORNER names the
# corner and CHECK_PORTS the ports whose paths are reported.
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set macro_libs [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_$view.lib]
set report_file $::env(CHECK_REPORT)
set ::writing_timing_views 1
load_stage final

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.$view.spef
read_flow_sdc
set_propagated_clock [all_clocks]

# The view leaves clock uncertainty to the level that reads it, so the
# paths here are timed without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
proc report_port {out name} {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set clocks [lmap clock [get_property $port clock_domains] { get_full_name $clock }]
  if {[llength $clocks] == 0} {
    error "port timing: $name has no clock"
  }
  foreach clock $clocks {
    # Outputs are timed from registers alone, because a path from an input
    # port through to the output is an arc of its own in the view.
    set launch [all_registers -clock $clock -clock_pins]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {check delay} {setup max hold min} {
          puts $out "### input $name $clock $check $edge"
          with_output_to_variable text {
            report_checks -${edge}_from $port -to [get_clocks $clock] -path_delay $delay -digits 3
          }
          puts $out $text
        }
      } else {
        foreach {check delay} {late max early min} {
          puts $out "### output $name $clock $check $edge"
          with_output_to_variable text {
            report_checks -from $launch -${edge}_to $port -path_delay $delay -digits 3
          }
          puts $out $text
        }
      }
    }
  }
  if {$direction eq "output"} {
    puts $out "### load $name"
    with_output_to_variable text { report_net $name }
    puts $out $text
  }
}

set out [open $report_file w]
puts $out "corner $view"
foreach name $::env(CHECK_PORTS) {
  report_port $out $name
}
close $out
