# ============================================================================
# clock.tcl : tcam_slice clock tree and post-tree repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macros off the tree builder
# ----------------------------------------------------------------------------
# The tree builder would put the action SRAMs on a macro tree of their own.
# Given the banks with their views' insertion delay, it hung their pins
# some 400 ps down the tree and delayed every register to match, 680 to 810
# ps in all, and the deeper the tree, the more OCV every port path pays. So
# both kinds of clock pin are taken off before the tree.
set sinks {}
set banks {}
foreach inst [macro_insts] {
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  if {[[$inst getMaster] getName] eq $action_master} {
    lappend sinks $inst
  } else {
    lappend banks $inst
  }
  $pin disconnect
}

spare_lift
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
spare_settle

# ----------------------------------------------------------------------------
# Banks and SRAMs at the mean arrival
# ----------------------------------------------------------------------------
# The registers of both levels are to share one mean arrival. A bank's own
# mean register latency is taken as the middle of the minimum and maximum
# clock tree paths of its view at a 20 ps edge, so its pin aims at the
# top's mean less that. The routed stage can only add delay at a bank pin,
# and placement estimates read the routed tree 9% late, so the pin aims a
# little early here.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets [dict create slow [mean_clock_arrival $clock_port slow] fast [mean_clock_arrival $clock_port fast]]
set bank_targets [dict create]
foreach view {slow fast} {
  set latency [view_tree_latency $bank_dir/${bank_master}_$view.lib $view_edge]
  set mean [dict get $targets $view]
  dict set bank_targets $view [expr {$mean - $latency - $bank_early_share * $mean}]
}
set ungated [ungated_tree_nets $clock_port slow]
puts [format "clock: %d ungated tree nets, mean register arrival %.1f ps slow, %.1f ps fast, bank pins aimed at %.1f and %.1f ps" \
  [llength $ungated] [dict get $targets slow] [dict get $targets fast] \
  [dict get $bank_targets slow] [dict get $bank_targets fast]]

# Each macro gets a buffer of its own beside its clock pin, fed from the
# ungated tree net that brings the pin closest to its target at both
# corners: the mean register arrival for an SRAM, the bank's aim for a bank.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $sink_clock_buffer]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set sink_buffers {}
foreach sink [concat $sinks $banks] {
  set pin [$sink findITerm $sram_clock_pin]
  lassign [iterm_point $pin] px py
  set box [$sink getBBox]
  set distances [list [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}] \
    [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x $px; set y [expr {[$box yMin] - $offset - $height}] }
    1 { set x $px; set y [expr {[$box yMax] + $offset}] }
    2 { set x [expr {[$box xMin] - $offset - $width}]; set y $py }
    3 { set x [expr {[$box xMax] + $offset}]; set y $py }
  }
  set name "clock_[regsub -all {[^A-Za-z0-9_]+} [$sink getName] _]"
  lappend sink_buffers $sink [create_sink_buffer $name $sink_clock_buffer $x $y $pin]
}

# The buffers are legalized and then held, so that the arrivals measured
# here stand through repair.
adopt_region_cells
detailed_placement
foreach {sink buffer} $sink_buffers {
  $buffer setPlacementStatus FIRM
}
foreach {sink buffer} $sink_buffers {
  set sink_pin [get_pins [$sink getName]/$sram_clock_pin]
  set aims [expr {[lsearch -exact $banks $sink] >= 0 ? $bank_targets : $targets}]
  set error [feed_sink_buffer $buffer $sink_pin $ungated $aims $sink_candidates]
  $buffer setDoNotTouch 1
  puts [format "clock: %s at %.1f ps slow, %.1f ps off its aims" [$sink getName] \
    [rise_arrival $sink_pin slow] $error]
}
puts "clock: [llength $sinks] SRAMs and [llength $banks] banks joined to the register tree"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again,
# after the parasitics, since the mean arrival that the budgets count from
# is taken when the constraints are read.
estimate_parasitics -placement
read_flow_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
check_constrained
check_supplies
report_stage clock
save_stage clock
