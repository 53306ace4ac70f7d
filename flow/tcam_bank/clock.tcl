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
spare_lift
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
spare_settle

# ----------------------------------------------------------------------------
# Tables onto the register tree
# ----------------------------------------------------------------------------
# Most flops sit behind clock gates, and the few ungated ones stand in the
# strip, so a table hung on the leaf net of its nearest flop was clocked some
# 300 ps late, or gated. Each table gets a buffer of its own beside its clock
# pin instead, fed from the ungated tree net that brings the pin closest to
# the mean register arrival at both corners.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets [dict create slow [mean_clock_arrival $clock_port slow] \
  fast [mean_clock_arrival $clock_port fast]]
set ungated [ungated_tree_nets $clock_port slow]
puts [format "clock: %d ungated tree nets, mean register arrival %.1f ps slow, %.1f ps fast" \
  [llength $ungated] [dict get $targets slow] [dict get $targets fast]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $table_clock_buffer]
set table_buffers {}
foreach table $tables {
  set pin [$table findITerm $apt_clock_pin]
  lassign [iterm_point $pin] px py
  lassign [inst_center $table] cx cy
  set side [expr {$px < $cx ? -1 : 1}]
  set x [expr {$px + $side * round(($macro_halo_x + 0.5) * $dbu) - ($side < 0 ? [$buffer_master getWidth] : 0)}]
  set y [expr {$py - [$buffer_master getHeight] / 2}]
  set name "clock_[regsub -all {[^A-Za-z0-9_]+} [$table getName] _]"
  lappend table_buffers $table [create_sink_buffer $name $table_clock_buffer $x $y $pin]
}

# The buffers are legalized and then held, so that the arrivals measured
# here stand through repair.
adopt_region_cells
detailed_placement
foreach {table buffer} $table_buffers {
  $buffer setPlacementStatus FIRM
}

foreach {table buffer} $table_buffers {
  set sink_pin [get_pins [$table getName]/$apt_clock_pin]
  set error [feed_sink_buffer $buffer $sink_pin $ungated $targets $table_candidates]
  puts [format "clock: %s, %.1f ps off the means" [$table getName] $error]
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
repair_hold $hold_margin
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
