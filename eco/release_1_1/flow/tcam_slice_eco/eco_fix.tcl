# ============================================================================
# eco_fix.tcl : repair of the ECO's touched nets on extracted wires
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# The routed ECO database is timed at both corners on its extracted wires.
# Only the nets that the ECO made or rewired, and only cells that it added,
# may be sized or buffered, and no start cell moves.
set eco_hold_margin 5
set eco_setup_margin 10
read_kit_corners $timing_corners $vts $macro_libs
read_db $build_dir/eco_route.odb
read_flow_sdc
set_kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/eco_route.spef
read_spef -corner fast $build_dir/eco_route.spef
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
set start_places [dict create]
set start_status [dict create]
set start_fill [dict create]
set touched [dict create]
set clock_cells [dict create]
set start_removed {}
set in [open $build_dir/eco_start.txt]
foreach line [split [read $in] "\n"] {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master x y status
      dict set start_places $name [list $master $x $y]
      dict set start_status $name $status
    }
    fill    { dict set start_fill [lindex $line 1] 1 }
    removed { lappend start_removed [lindex $line 1] }
    net   { dict set touched [lindex $line 1] 1 }
    clock { dict set clock_cells [lindex $line 1] 1 }
  }
}
close $in

proc lock_start_cells {lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name] || [dict get $::start_status $name] eq "FIXED"} {
      continue
    }
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $::start_status $name]}]
  }
}

proc placements {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill_master [[$inst getMaster] getName]]} { continue }
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $found
}

# Each round repairs on the last extraction, legalizes, puts the fill back
# and routes the nets of every new, resized or moved cell. The second round
# works on the wires that the first routed.
set all_changed [dict create]
set all_rerouted [dict create]
set moved {}
foreach round {1 2} {
  if {$round > 1} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/eco_round$round.spef
    read_spef -corner slow $build_dir/eco_round$round.spef
    read_spef -corner fast $build_dir/eco_round$round.spef
    read_flow_sdc
    set_propagated_clock [all_clocks]
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && ![is_fill_master [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set fill {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_fill_master $master]} {
      lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  set before [placements]
  global_route -start_incremental

  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------
  set held_nets {}
  set held_cells {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([dict exists $start_places $name] || [dict exists $clock_cells $name]) && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  lock_start_cells 1
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }

  proc moved_cells {} {
    set moved {}
    dict for {name place} $::start_places {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        lappend moved $name
        puts "eco: $name was $place, is gone"
      } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $place} {
        lappend moved $name
        puts "eco: $name was $place, is [[$inst getMaster] getName] [$inst getLocation]"
      }
    }
    return $moved
  }

  puts "eco: [llength [moved_cells]] start cells changed by the repair"
  detailed_placement
  lock_start_cells 0
  set moved [moved_cells]

  # Repair's cells take the ECO's prefix, so that they can be told from the
  # start cells by name
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && ![is_fill_master [[$inst getMaster] getName]] && \
        ![regexp {^(eco_|clkbuf_eco_|u_error_log\.|u_broadcast\.op_log|u_apb_regs\.command_raw)} $name]} {
      $inst rename "eco_$name"
    }
  }
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] start cells moved or changed, [lrange $moved 0 9]"
  }

  # ----------------------------------------------------------------------------
  # Fill and routing
  # ----------------------------------------------------------------------------
  set after [placements]
  set changed {}
  dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      lappend changed [$block findInst $name]
    }
  }
  proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
  }
  set restored 0
  foreach item $fill {
    lassign $item name master x y orient
    set master_object [$db findMaster $master]
    set x1 [expr {$x + [$master_object getWidth]}]
    set y1 [expr {$y + [$master_object getHeight]}]
    set clash 0
    foreach inst $changed {
      if {[overlaps [$inst getBBox] $x $y $x1 $y1]} {
        set clash 1
        break
      }
    }
    if {$clash} { continue }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement $fill_cells
  puts "eco: [llength $changed] cells new, resized or moved, $restored fill cells back in place"

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set rerouted [$net getName] 1
      }
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  set_thread_count $route_threads
  detailed_route -output_drc $build_dir/reports/eco_fix_drc.rpt \
    -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
  drt::check_drc -output_file $build_dir/reports/eco_fix_check.rpt
  set in [open $build_dir/reports/eco_fix_check.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $in]]
  close $in


  foreach inst $changed {
    dict set all_changed [$inst getName] 1
  }
  foreach name [dict keys $rerouted] {
    dict set all_rerouted $name 1
  }
  puts "eco: round $round done"
}

check_placement
check_constrained
check_macros $macro_orients
check_supplies
save_stage final

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Cells by name against release 1.0: added, removed (logic that nothing
# reads, and fill that gave way) and moved.
set final_names [dict create]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $start_places $name] && ![dict exists $start_fill $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  }
}
set removed $start_removed
foreach name [concat [dict keys $start_places] [dict keys $start_fill]] {
  if {![dict exists $final_names $name]} {
    lappend removed $name
  }
}
set out [open $build_dir/reports/eco_cells.rpt w]
puts $out "# Cells of the ECO's top against release 1.0's, by name"
foreach item [lsort -index 0 $added] {
  puts $out [format "added     %-64s %s" {*}$item]
}
foreach name [lsort $removed] {
  puts $out [format "removed   %s" $name]
}
close $out
set fill_added 0
foreach item $added {
  if {[is_fill_master [lindex $item 1]]} { incr fill_added }
}
set out [open $build_dir/reports/eco.rpt w]
puts $out [format "%-20s %s" cells_added [expr {[llength $added] - $fill_added}]]
puts $out [format "%-20s %s" fill_added $fill_added]
puts $out [format "%-20s %s" cells_removed [llength $removed]]
puts $out [format "%-20s %s" cells_moved [llength $moved]]
puts $out [format "%-20s %s" nets_rerouted [dict size $all_rerouted]]
puts $out [format "%-20s %s" violations $markers]
close $out

read_extracted_parasitics $build_dir/final.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage final
if {$markers > 0} {
  error "eco: $markers violations left"
}
