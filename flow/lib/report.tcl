# ============================================================================
# report.tcl : stage figures and timing reports
# ============================================================================

proc dbu_area {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}

# Standard cells exclude taps, which the kit places at fixed spacing, and
# the fill and decap cells that close the rows.
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set figures [dict create \
    core_width  [expr {double([$core getDX]) / $dbu}] \
    core_height [expr {double([$core getDY]) / $dbu}] \
    core_area   [dbu_area $core] \
    die_width   [expr {double([[$block getDieArea] getDX]) / $dbu}] \
    die_height  [expr {double([[$block getDieArea] getDY]) / $dbu}] \
    cells 0 cell_area 0.0 macros 0 macro_area 0.0 taps 0 fills 0 \
    cells_L 0 cells_R 0 cells_SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[$master getName] eq $::kit_tap_master} {
      dict incr figures taps
    } elseif {[is_fill_master [$master getName]]} {
      dict incr figures fills
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr figures cells_$vt
      }
    }
  }
  dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + \
    [dict get $figures macro_area]) / [dict get $figures core_area]}]
  return $figures
}

proc report_figures {figures} {
  set lines {}
  foreach key {die_width die_height core_width core_height core_area cells cell_area \
      macros macro_area taps fills utilization cells_L cells_R cells_SL} {
    set value [dict get $figures $key]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    lappend lines [format "%-14s %s" $key $value]
  }
  set cells [dict get $figures cells]
  if {$cells > 0} {
    lappend lines [format "%-14s %.1f" slvt_pct [expr {100.0 * [dict get $figures cells_SL] / $cells}]]
  }
  return [join $lines "\n"]
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  set dir $::build_dir/reports
  file mkdir $dir
  set figures [design_figures]
  set out [open $dir/$stage.rpt w]
  puts $out "stage          $stage"
  puts $out [report_figures $figures]
  close $out
  puts [report_figures $figures]

  if {$stage ne "floorplan"} {
    report_worst_slack -max -digits 1 >> $dir/$stage.rpt
    report_tns -max -digits 1 >> $dir/$stage.rpt
    report_worst_slack -min -digits 1 >> $dir/$stage.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
      -digits 1 > $dir/$stage.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
      > $dir/$stage.limits.rpt
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
  }
}

# The router's summary table ends with a Total row whose last column is the
# overflow summed over layers.
proc route_overflow {text} {
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+} $line]} {
      return [lindex $line end]
    }
  }
  error "route: no overflow total in the router's summary"
}

# ----------------------------------------------------------------------------
# One corner's timing and clock tree
# ----------------------------------------------------------------------------
# Written in a session with that corner alone, as sign-off times it.
proc report_corner {stage view} {
  set file $::build_dir/reports/$stage.$view.rpt
  set out [open $file w]
  puts $out [format "%-22s %s" stage $stage]
  puts $out [format "%-22s %s" corner $view]
  close $out
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  set clock [get_clocks $::clock_port]
  set mean [mean_clock_arrival $clock]
  set worst 0.0
  set worst_name ""
  foreach inst [port_registers [get_full_name $clock]] {
    set offset [expr {[rise_arrival [get_pins [$inst getName]/CLK]] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name [$inst getName]
    }
  }
  set out [open $file a]
  puts $out [format "%-22s %.1f" "mean clock arrival" $mean]
  puts $out [format "%-22s %.1f %s" "worst port register" $worst $worst_name]
  close $out
  report_clock_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 \
    > $::build_dir/reports/$stage.$view.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 \
    > $::build_dir/reports/$stage.$view.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::build_dir/reports/$stage.$view.limits.rpt
  set in [open $file]
  puts [read $in]
  close $in
}
