# ============================================================================
# clock.tcl : tcam_bank clock tree and post-tree repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tables off the tree builder
# ----------------------------------------------------------------------------
# The tree builder would put the tables on a macro tree of their own, clocked
# well before the flops, so their clock pins are taken off before the tree.
set tables {}
foreach inst [macro_insts] {
  set pin [$inst findITerm $apt_clock_pin]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend tables $inst
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Tables onto the register tree
# ----------------------------------------------------------------------------
# Most flops sit behind clock gates, and the few ungated ones stand in the
# strip, so a table hung on the leaf net of its nearest flop was clocked some
# 300 ps late, or gated. Each table gets a buffer of its own beside its clock
# pin instead, fed from the
# ungated net of the tree that brings the pin closest to the mean register
# arrival, summed over the slow and the fast corner, since a lone buffer and
# its long wire scale apart from the tree. The nearest few nets that arrive
# early enough are tried in turn.
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival $clock_port slow]
set target_fast [mean_clock_arrival $clock_port fast]

# Ungated nets are those reached from the clock port through buffers alone.
set root [[$block findBTerm $clock_port] getNet]
set ungated {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  if {$driver ne ""} {
    set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    lappend ungated [list $net {*}[iterm_point $driver] $arrival]
  }
}
puts [format "clock: %d ungated tree nets, mean register arrival %.1f ps slow, %.1f ps fast" \
  [llength $ungated] $target $target_fast]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $table_clock_buffer]
set table_buffers {}
foreach table $tables {
  set pin [$table findITerm $apt_clock_pin]
  lassign [iterm_point $pin] px py
  lassign [inst_center $table] cx cy
  set side [expr {$px < $cx ? -1 : 1}]
  set x [expr {$px + $side * round(($macro_halo_x + 0.5) * $dbu) - ($side < 0 ? [$buffer_master getWidth] : 0)}]
  set name "clock_[regsub -all {[^A-Za-z0-9_]+} [$table getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  $buffer setLocation $x [expr {$py - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend table_buffers $table $buffer
}

# The buffers are legalized and then held, so that the arrivals measured
# here stand through repair.
adopt_region_cells
detailed_placement
foreach {table buffer} $table_buffers {
  $buffer setPlacementStatus FIRM
}

foreach {table buffer} $table_buffers {
  lassign [inst_center $buffer] px py
  set nearest {}
  foreach entry $ungated {
    lassign $entry source dx dy arrival
    if {$arrival < $target - 20} {
      lappend nearest [list [expr {abs($dx - $px) + abs($dy - $py)}] $source]
    }
  }
  set best ""
  set best_error 0
  set sram_pin [get_pins [$table getName]/$apt_clock_pin]
  foreach entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$table_candidates - 1}]] {
    set source [lindex $entry 1]
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set error [expr {abs([rise_arrival $sram_pin slow] - $target)
                     + abs([rise_arrival $sram_pin fast] - $target_fast)}]
    if {$best eq "" || $error < $best_error} {
      set best $source
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "clock: no ungated tree net arrives early enough for [$table getName]"
  }
  [$buffer findITerm A] connect $best
  puts [format "clock: %s from %s, %.1f ps off the means" [$table getName] [$best getName] $best_error]
}
foreach {table buffer} $table_buffers {
  $buffer setDoNotTouch 1
}
puts "clock: [llength $tables] tables joined to the register tree"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
read_flow_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Hold is repaired with a few picoseconds in hand, because hold inside the
# bank reads worse in flat timing of the whole slice than in the bank alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_region_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
estimate_parasitics -placement
global_connect
check_constrained
check_supplies
report_stage clock
save_stage clock
