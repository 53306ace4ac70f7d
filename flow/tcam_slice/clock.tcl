# ============================================================================
# clock.tcl : tcam_slice clock tree and post-tree repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage_corners place $timing_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAMs off the tree builder
# ----------------------------------------------------------------------------
# The tree builder would put the action SRAMs on a macro tree of their own,
# so their clock pins are taken off before the tree. The banks stay on it,
# and the tree balances the top's registers against each bank pin plus the
# insertion delay of the bank's view.
set sinks {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $action_master} { continue }
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend sinks $inst
    $pin disconnect
  }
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
# clock tree paths of its slow view at a 20 ps edge. The tree balances the
# banks by the view's extremes, not by that mean, so each bank pin that
# still arrives early gets delay buffers until it is within half a buffer
# of the mean less that latency.
proc view_tree_latency {lib edge} {
  set in [open $lib]
  set text [read $in]
  close $in
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\s*\("([^"]*)"\)} $text -> index
  set column 0
  set best 0
  foreach value [split $index ,] {
    if {abs($value - $edge) < abs([lindex [split $index ,] $best] - $edge)} { set best $column }
    incr column
  }
  set times {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> values]} {
      error "clock: no ${kind}_clock_tree_path in $lib"
    }
    lappend times [lindex [split $values ,] $best]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival $clock_port slow]
set targets [dict create slow $target fast [mean_clock_arrival $clock_port fast]]
set bank_latency [view_tree_latency $bank_dir/${bank_master}_slow.lib $view_edge]
set ungated [ungated_tree_nets $clock_port slow]
puts [format "clock: %d ungated tree nets, mean register arrival %.1f ps slow, %.1f ps fast, bank latency %.1f ps" \
  [llength $ungated] $target [dict get $targets fast] $bank_latency]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  set pin [get_pins [$inst getName]/$sram_clock_pin]
  lassign [iterm_point [$inst findITerm $sram_clock_pin]] px py
  set goal [expr {$target - $bank_latency}]
  set before [rise_arrival $pin slow]
  for {set count 0} {$count < $bank_delay_limit} {incr count} {
    set arrival [rise_arrival $pin slow]
    if {$goal - $arrival < $bank_delay_step / 2} { break }
    set name "clock_delay_[regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_$count"
    insert_buffer -buffer_cell $bank_delay_buffer -load_pins $pin \
      -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
      -buffer_name "${name}_buffer" -net_name $name
    estimate_parasitics -placement
  }
  puts [format "clock: %s pin from %.1f to %.1f ps with %d delay buffers, target %.1f ps" \
    [$inst getName] $before [rise_arrival $pin slow] $count $goal]
}
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# ungated tree net that brings the pin closest to the mean register arrival
# at both corners.
set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $sink_clock_buffer]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
set sink_buffers {}
foreach sink $sinks {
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
  set error [feed_sink_buffer $buffer $sink_pin $ungated $targets $sink_candidates]
  $buffer setDoNotTouch 1
  puts [format "clock: %s, %.1f ps off the means" [$sink getName] $error]
}
puts "clock: [llength $sinks] SRAMs joined to the register tree"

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
