# ============================================================================
# fix.tcl : tcam_bank post-route ECO on extracted parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners droute $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/droute.slow.spef
read_spef -corner fast $build_dir/droute.fast.spef
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc placements {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill_master [[$inst getMaster] getName]]} { continue }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

remove_fillers
set before [placements]
global_route -start_incremental
set touched [dict create]

# ----------------------------------------------------------------------------
# Port registers to the mean arrival
# ----------------------------------------------------------------------------
# Placement estimates put the ungated port registers within 13 ps of the
# mean, but the routed tree clocks some of them 40 ps late, mostly gated
# flops set the mean. Each ungated port register further than the goal from
# the mean at the slow corner moves to the ungated leaf net within reach
# whose own registers arrive closest to the mean at both corners.
set means [dict create slow [mean_clock_arrival $clock_port slow] \
  fast [mean_clock_arrival $clock_port fast]]
set leaves {}
foreach entry [ungated_tree_nets $clock_port slow] {
  set net [lindex $entry 0]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $net $sinks]
  }
}

# A register only moves where it gains, and looks twice as far where no
# leaf within reach gains.
proc best_leaf {inst leaves means reach} {
  set home [[$inst findITerm CLK] getNet]
  lassign [inst_center $inst] x y
  set best ""
  set best_error 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {$net eq $home} { continue }
    foreach sink $sinks {
      lassign [inst_center [$sink getInst]] sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} { continue }
      set sink_pin [get_pins [[$sink getInst] getName]/CLK]
      set error 0.0
      dict for {scene mean} $means {
        set error [expr {$error + abs([rise_arrival $sink_pin $scene] - $mean)}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  return [list $best $best_error]
}

# A late port register mostly sits below a tree buffer that drives a long
# wire with a slow edge. Such buffers on the way from the port register to
# the root are sized up first, which moves every register of the branch.
set upsized [dict create]
foreach inst [port_registers $clock_port] {
  set offset [expr {[rise_arrival [get_pins [$inst getName]/CLK] slow] - [dict get $means slow]}]
  if {$offset <= $port_skew_goal} { continue }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { break }
    set slew [get_property [get_pins [$driver getName]/Y] slew_max]
    if {$slew > $branch_slew_limit && [[$driver getMaster] getName] ne $clock_root_buffer
        && ![dict exists $upsized [$driver getName]]} {
      dict set upsized [$driver getName] [format %.1f $slew]
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name slew} $upsized {
  puts "fix: tree buffer $name with a $slew ps edge sized up to $clock_root_buffer"
  replace_cell [get_cells $name] $clock_root_buffer
}
puts "fix: [dict size $upsized] tree buffers sized up"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($port_move_reach * $dbu)}]
set moved 0
foreach inst [port_registers $clock_port] {
  set clock_iterm [$inst findITerm CLK]
  set pin [get_pins [$inst getName]/CLK]
  set offset [expr {[rise_arrival $pin slow] - [dict get $means slow]}]
  if {abs($offset) <= $port_skew_goal} { continue }
  set error 0.0
  dict for {scene mean} $means {
    set error [expr {$error + abs([rise_arrival $pin $scene] - $mean)}]
  }
  lassign [best_leaf $inst $leaves $means $reach] best best_error
  if {$best eq "" || $best_error >= $error} {
    lassign [best_leaf $inst $leaves $means [expr {2 * $reach}]] best best_error
  }
  if {$best eq "" || $best_error >= $error} {
    puts [format "fix: %s %.1f ps off the mean, no ungated leaf in reach gains" [$inst getName] $offset]
    continue
  }
  set home [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $best
  dict set touched [$home getName] 1
  dict set touched [$best getName] 1
  incr moved
  puts [format "fix: %s %.1f ps off the mean, moved from %s to %s (%.1f ps off the means there, %.1f before)" \
    [$inst getName] $offset [$home getName] [$best getName] $best_error $error]
}
puts "fix: $moved port registers moved"

# ----------------------------------------------------------------------------
# Slew, load and hold
# ----------------------------------------------------------------------------
# Detailed routes detour a few long nets beyond what global routing gave
# repair to work on, and take a few picoseconds of hold at the fast corner.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $fix_hold_margin

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
# Every cell that was there stays where it is, and the nets of each new,
# resized or moved cell are routed again.
set after [placements]
set changed {}
dict for {name place} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $place} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "fix: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/fix_drc.rpt \
  -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build_dir/reports/fix_check.rpt
set in [open $build_dir/reports/fix_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "fix: $markers violations"

check_placement
check_supplies
save_stage fix

# Extraction drops the router's patches, so it follows the saved database.
read_extracted_parasitics $build_dir/fix.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage fix
set out [open $build_dir/reports/fix.rpt a]
puts $out [format "%-14s %s" moved $moved]
puts $out [format "%-14s %s" changed [llength $changed]]
puts $out [format "%-14s %s" violations $markers]
close $out
if {$markers > 0} {
  error "fix: $markers violations left"
}
