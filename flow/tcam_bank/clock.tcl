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
# A gated table keeps its gate, whose clock pin is taken off instead.
set tables {}
foreach inst [macro_insts] {
  set pin [$inst findITerm $apt_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  set gate [sink_gate $pin]
  lappend tables $inst $gate
  if {$gate eq ""} {
    $pin disconnect
  } else {
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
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
# Root at the clock pin
# ----------------------------------------------------------------------------
# The parent's tree drives the clock pin's wire, so a root buffer that the
# tree builder sets down away from the pin slows every register. In run A14
# it stood 113 um off, and its input edge took 105 ps. The root is moved
# beside the pin, leaves its old region for the one there, and is legalized
# with the table buffers below.
set clock_bterm [$block findBTerm $clock_port]
set root [[lindex [[$clock_bterm getNet] getITerms] 0] getInst]
if {[$root getGroup] ne "NULL"} {
  [$root getGroup] removeInst $root
}
set pin_box [$clock_bterm getBBox]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [[$root getMaster] getWidth]) / 2}] \
  [$pin_box yMax]
puts [format "clock: root %s moved beside the clock pin" [$root getName]]

# ----------------------------------------------------------------------------
# Tables onto the register tree
# ----------------------------------------------------------------------------
# Most flops sit behind clock gates, and the few ungated ones stand in the
# strip, so a table hung on the leaf net of its nearest flop was clocked some
# 300 ps late, or gated. Each table gets a buffer of its own beside its clock
# pin instead, or has its own gate moved there, fed from the ungated tree net
# that brings the pin closest to the mean register arrival at both corners.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets [dict create slow [mean_clock_arrival $clock_port slow] \
  fast [mean_clock_arrival $clock_port fast]]
set ungated [ungated_tree_nets $clock_port slow]
puts [format "clock: %d ungated tree nets, mean register arrival %.1f ps slow, %.1f ps fast" \
  [llength $ungated] [dict get $targets slow] [dict get $targets fast]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set table_buffers {}
foreach {table gate} $tables {
  set master [expr {$gate eq "" ? [[ord::get_db] findMaster $table_clock_buffer] : [$gate getMaster]}]
  set pin [$table findITerm $apt_clock_pin]
  lassign [iterm_point $pin] px py
  lassign [inst_center $table] cx cy
  set side [expr {$px < $cx ? -1 : 1}]
  set x [expr {$px + $side * round(($macro_halo_x + 0.5) * $dbu) - ($side < 0 ? [$master getWidth] : 0)}]
  set y [expr {$py - [$master getHeight] / 2}]
  if {$gate eq ""} {
    set name "clock_[regsub -all {[^A-Za-z0-9_]+} [$table getName] _]"
    lappend table_buffers $table [create_sink_buffer $name $table_clock_buffer $x $y $pin]
  } else {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend table_buffers $table $gate
  }
}

# The buffers are legalized and then held, so that the arrivals measured
# here stand through repair.
release_stray_cells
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
puts [format "clock: %d tables joined to the register tree, %d of them through their own gates" \
  [expr {[llength $tables] / 2}] [llength [lsearch -all -not -exact [dict values $tables] ""]]]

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
