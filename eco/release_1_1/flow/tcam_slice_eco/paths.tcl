# ============================================================================
# paths.tcl : slack of the paths that the error-log ECO touches
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# PATHS_STAGE names a routed stage of BUILD_DIR, VIEW_CORNER its corner, and
# PATHS_REPORT the report. Each group is timed on the stage's extracted SPEF.
set stage $::env(PATHS_STAGE)
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS fast FF} $view]
set macro_libs [dict get $macro_corner_libs $view]
load_stage $stage
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.$view.spef
read_flow_sdc
set_propagated_clock [all_clocks]

set delay [dict get {slow max fast min} $view]
set out [open $::env(PATHS_REPORT) w]
puts $out [format "%-28s %-6s %10s  %s" group check slack_ps endpoint]

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
# A group is a list of start cells and a list of end pins. An empty start
# list takes every start point.
proc pins_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_pins -quiet $pattern]]
  }
  return $found
}

proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set found [concat $found [get_ports -quiet $pattern]]
  }
  return $found
}

proc report_group {out name delay from to} {
  if {[llength $to] == 0 || $from eq "none"} {
    puts $out [format "%-28s %-6s %10s  %s" $name $delay - "not in this design"]
    return
  }
  if {[llength $from] > 0} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $to -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts $out [format "%-28s %-6s %10s  %s" $name $delay - "no path"]
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-28s %-6s %10.1f  %s" $name $delay $slack $end]
}

set stage13 [get_cells -quiet {u_action_table.hit_e13* u_action_table.rule_e13* u_action_table.row_e13* u_action_table.syndrome_e13*}]
report_group $out result_stage $delay $stage13 [pins_of {u_result.res_*/D}]
report_group $out result_outputs $delay {} [ports_of {res_*}]
report_group $out readback_word $delay {} [pins_of {u_command_core.readback*/D}]
report_group $out readback_enable $delay {} [pins_of {u_command_core.u_readback_gate.u_icg/ENA}]
report_group $out command_acknowledge $delay {} [pins_of {u_command_core.ack_toggle*/D u_command_core.launched*/D}]
report_group $out broadcast_decode $delay {} [pins_of {u_broadcast.req_op*/D u_broadcast.op_*/D}]
report_group $out apb_field_check $delay {} [pins_of {u_apb_regs.command_select*/D u_apb_regs.apb_pslverr*/D u_apb_regs.command_*/D}]
report_group $out error_log_update $delay {} [pins_of {u_error_log.*/D u_error_log.u_log_gate.u_icg/ENA}]
set log_cells [get_cells -quiet u_error_log.*]
if {[llength $log_cells] == 0} {
  set log_cells none
}
report_group $out error_log_read $delay $log_cells [pins_of {u_command_core.readback*/D}]

# ----------------------------------------------------------------------------
# Free sites beside the result stage
# ----------------------------------------------------------------------------
# Sites within PATHS_RADIUS of the result registers' bounding box that no
# cell but fill and decap holds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {int($::env(PATHS_RADIUS) * $dbu)}]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst [$block getInsts] {
  if {[string match {u_result.res_*} [$inst getName]]} {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set window [list [expr {$x0 - $radius}] [expr {$y0 - $radius}] [expr {$x1 + $radius}] [expr {$y1 + $radius}]]
lassign $window wx0 wy0 wx1 wy1

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([overlap [$box xMin] [$box xMax] $wx0 $wx1]) * \
    [overlap [$box yMin] [$box yMax] $wy0 $wy1]}]
}
set used 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set box [$inst getBBox]
  set area [expr {double([overlap [$box xMin] [$box xMax] $wx0 $wx1]) * \
    [overlap [$box yMin] [$box yMax] $wy0 $wy1]}]
  if {[is_fill_master [$master getName]]} {
    set fill [expr {$fill + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set um2 [expr {double($dbu) * $dbu}]
set site_area [expr {0.054 * 0.27}]
puts $out ""
puts $out [format "free sites within %s um of the result registers (%.1f %.1f %.1f %.1f um)" \
  $::env(PATHS_RADIUS) [expr {$wx0 / double($dbu)}] [expr {$wy0 / double($dbu)}] \
  [expr {$wx1 / double($dbu)}] [expr {$wy1 / double($dbu)}]]
puts $out [format "%-28s %10.1f um2" row_area [expr {$row_area / $um2}]]
puts $out [format "%-28s %10.1f um2" cells [expr {$used / $um2}]]
puts $out [format "%-28s %10.1f um2" fill_and_decap [expr {$fill / $um2}]]
puts $out [format "%-28s %10d" free_sites [expr {int(($row_area - $used) / $um2 / $site_area)}]]
puts $out [format "%-28s %10.1f %%" utilization [expr {100.0 * $used / $row_area}]]
close $out
