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
# An SRAM behind its own gate keeps it, and the gate's clock pin is taken
# off instead.
set sinks {}
set banks {}
set gates [dict create]
foreach inst [macro_insts] {
  set pin [$inst findITerm $sram_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  if {[[$inst getMaster] getName] eq $action_master} {
    lappend sinks $inst
    set gate [sink_gate $pin]
    if {$gate ne ""} {
      dict set gates $inst $gate
      $gate setDoNotTouch 0
      [$gate findITerm CLK] disconnect
      continue
    }
  } else {
    lappend banks $inst
  }
  $pin disconnect
}

# The tree is built without reading the data paths. Timed, the builder
# chose a tree 4 levels and 93 ps deeper for a netlist that differed by
# three registers of the reset handshake, too late for the held mean with
# no wait left (run A48), and joined its far cells in twos to fours only
# for the other.
spare_lift
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -no_timing
spare_settle

# ----------------------------------------------------------------------------
# Long tree wires split
# ----------------------------------------------------------------------------
# A wire's own delay is the same at every corner, while a buffer's scales
# by 1.65 to 1.95. The tree builder left wires up to 200 um between its
# buffers, so with the mean held at the slow corner the fast corner's came
# out 13 to 22 ps late (runs A19 to A24), the top's registers up to 35 ps
# after the banks' there in flat timing (run A33). Each tree net whose
# farthest load lies over clock_split_length from its driver gets one more
# buffer halfway to its loads.
#
# The APB tree keeps its wires as the tree builder left them: split, it came
# 8 to 27 ps later at the slow corner than release 3.0's and up to 7 ps
# earlier at the fast one, and so broke the views' apb_pclk arcs (run A39).
set apb_tree [dict create]
set pending [list [[$block findBTerm $apb_clock] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $apb_tree [$net getName]]} { continue }
  dict set apb_tree [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUFx* $master] && ![string match ICG* $master]} { continue }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $apb_tree [$net getName]]} { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    lappend loads $iterm
  }
  if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]] || [llength $loads] == 0} { continue }
  lassign [inst_center $driver] dx dy
  set far 0
  set sx 0
  set sy 0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] lx ly
    set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  if {$far < $clock_split_length * $dbu} { continue }
  set mx [expr {($dx + $sx / [llength $loads]) / 2.0 / $dbu}]
  set my [expr {($dy + $sy / [llength $loads]) / 2.0 / $dbu}]
  set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  set held {}
  foreach iterm $loads {
    if {[[$iterm getInst] isDoNotTouch]} { lappend held [$iterm getInst] }
  }
  foreach inst $held { $inst setDoNotTouch 0 }
  insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [list $mx $my] \
    -buffer_name "clock_split_${split}_buffer" -net_name "clock_split_$split"
  foreach inst $held { $inst setDoNotTouch 1 }
  incr split
}
puts "clock: $split long tree wires split"

# ----------------------------------------------------------------------------
# Banks at the mean arrival
# ----------------------------------------------------------------------------
# The registers of both levels are to share one mean arrival. A bank's own
# mean register latency is taken as the middle of the minimum and maximum
# clock tree paths of its view at a 20 ps edge. Hung on the register tree,
# a bank far from the trunk could not come early enough when the tree came
# out shallow (run A08, banks 1 and 3 91 ps late), so each bank pin gets a
# chain of repeaters of its own from the root buffer's output instead. The
# register tree then waits behind delay buffers for the latest bank, and the
# nearer banks get delay buffers at their pins. The routed stage can only
# add delay at a bank pin, so the banks aim 3% of the mean early here.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root [[lindex [lmap iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set iterm
}] 0] getInst]
set root_net [[$root findITerm Y] getNet]
set trunk_pins [lmap iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
lassign [inst_center $root] rx ry

set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $sink_clock_buffer]
set width [$buffer_master getWidth]
set height [$buffer_master getHeight]
proc sink_buffer_point {sink pin {master ""}} {
  global offset
  if {$master eq ""} {
    set width $::width
    set height $::height
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
  }
  lassign [iterm_point $pin] px py
  set box [$sink getBBox]
  set distances [list [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}] \
    [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { return [list $px [expr {[$box yMin] - $offset - $height}]] }
    1 { return [list $px [expr {[$box yMax] + $offset}]] }
    2 { return [list [expr {[$box xMin] - $offset - $width}] $py] }
    3 { return [list [expr {[$box xMax] + $offset}] $py] }
  }
}

set sink_buffers {}
set chain_cells {}
foreach bank $banks {
  set pin [$bank findITerm $sram_clock_pin]
  lassign [sink_buffer_point $bank $pin] x y
  set label [regsub -all {[^A-Za-z0-9_]+} [$bank getName] _]
  set buffer [create_sink_buffer "clock_$label" $sink_clock_buffer $x $y $pin]
  lappend sink_buffers $bank $buffer

  # Repeaters along x, then y, from the root to the pin's buffer
  set length [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
  set count [expr {max(0, int(ceil($length / $bank_feed_step)) - 1)}]
  set net $root_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * ($length / ($count + 1)) * $dbu}]
    set dx [expr {abs($x - $rx)}]
    if {$along <= $dx} {
      set cx [expr {round($rx + ($x > $rx ? 1 : -1) * $along)}]
      set cy $ry
    } else {
      set cx $x
      set cy [expr {round($ry + ($y > $ry ? 1 : -1) * ($along - $dx))}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $bank_feed_buffer] "clock_feed_${label}_${index}_buffer"]
    $repeater setLocation $cx $cy
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_feed_${label}_$index"]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend chain_cells $repeater
  }
  [$buffer findITerm A] connect $net
}

# SRAMs get a buffer of their own beside the clock pin, or have their gate
# moved there, fed later from the ungated register tree net that brings the
# pin closest to the mean.
foreach sink $sinks {
  set pin [$sink findITerm $sram_clock_pin]
  if {[dict exists $gates $sink]} {
    set gate [dict get $gates $sink]
    lassign [sink_buffer_point $sink $pin [$gate getMaster]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend sink_buffers $sink $gate
    continue
  }
  lassign [sink_buffer_point $sink $pin] x y
  set name "clock_[regsub -all {[^A-Za-z0-9_]+} [$sink getName] _]"
  lappend sink_buffers $sink [create_sink_buffer $name $sink_clock_buffer $x $y $pin]
}

# ----------------------------------------------------------------------------
# North station branch
# ----------------------------------------------------------------------------
# The tree builder hung the north station's east leaves one level deeper
# than the rest, 17 to 30 ps after the mean at sign-off (run S37), and the
# hold padding that the port window then needs at the fast corner cost the
# station its setup. The station gets leaves of its own, a balanced branch
# along the north edge, and a feed from the root up the column gap between
# the banks, and is held a little before the mean at both corners. Fed up
# the west margin, 650 um in all, the routed branch came 6 ps after the
# mean at the fast corner with no delay left to take out (run A39).
set gap_x 0.0
foreach bank $banks {
  set box [$bank getBBox]
  set gap_x [expr {$gap_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set gap_x [expr {$gap_x / [llength $banks]}]
set station_cells [station_branch $north_station_pattern $station_leaf_size $station_leaf_buffer \
  $station_branch_buffer $station_wire_step $root_net \
  [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] \
        $gap_x [expr {double($ry) / $dbu}] $gap_x $station_feed_y]]
set station_root [[lindex $station_cells 0] getName]
lappend chain_cells {*}$station_cells

# The buffers are legalized and then held, so that the arrivals measured
# here stand through repair.
adopt_region_cells
detailed_placement
foreach cell [concat $chain_cells [dict values $sink_buffers]] {
  $cell setPlacementStatus FIRM
}
estimate_parasitics -placement

set latencies [dict create]
foreach view {slow fast} {
  dict set latencies $view [view_tree_latency $bank_dir/${bank_master}_$view.lib $view_edge]
}
set mean [mean_clock_arrival $clock_port slow]
set late 0.0
foreach bank $banks {
  set arrival [rise_arrival [get_pins [$bank getName]/$sram_clock_pin] slow]
  set late [expr {max($late, $arrival + [dict get $latencies slow] - $mean)}]
}
set wait [expr {$register_mean_goal - $mean}]
puts [format "clock: mean register arrival %.1f ps slow, latest bank %.1f ps after it, the registers wait %.1f ps" \
  $mean $late $wait]
if {$late + $bank_early_share * $mean > $wait} {
  puts [format "clock: the latest bank stands %.1f ps past the registers' goal less the early share" \
    [expr {$late + $bank_early_share * $mean - $wait}]]
}

# Delay buffers between the root and the register tree, one at a time,
# while the next one brings the mean nearer its goal
set goal $register_mean_goal
set step 0.0
set count 0
while {$count < $register_delay_limit} {
  if {$goal - $mean <= 0 || ($step > 0 && $goal - $mean < $step / 2)} { break }
  set name "clock_wait_$count"
  insert_buffer -buffer_cell $register_delay_buffer -load_pins $trunk_pins \
    -location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]] \
    -buffer_name "${name}_buffer" -net_name $name
  set loads [lmap pin $trunk_pins { get_full_name $pin }]
  set first [$block findITerm [lindex $loads 0]]
  set driver [lindex [lmap iterm [[$first getNet] getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    $iterm getInst
  }] 0]
  lappend chain_cells $driver
  set trunk_pins [list [get_pins [$driver getName]/A]]
  estimate_parasitics -placement
  set now [mean_clock_arrival $clock_port slow]
  set step [expr {$now - $mean}]
  set mean $now
  incr count
}

# The last buffer's size sets the mean to within a few picoseconds
if {$count > 0} {
  set best ""
  foreach size $register_delay_sizes {
    replace_cell [get_cells [$driver getName]] $size
    estimate_parasitics -placement
    set error [expr {abs([mean_clock_arrival $clock_port slow] - $goal)}]
    if {$best eq "" || $error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell [get_cells [$driver getName]] $best
  estimate_parasitics -placement
}

# The APB tree waits for release 3.0's mean too. Left as the tree builder
# made it, its views' arcs came 19 to 38 ps early at every corner, minimum
# and maximum alike (run A41), so delay buffers go between its root and its
# trunk.
set apb_root [[lindex [[[$block findBTerm $apb_clock] getNet] getITerms] 0] getInst]
set apb_trunk [lmap iterm [[[$apb_root findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
lassign [inst_center $apb_root] ax ay
set apb_mean [mean_clock_arrival $apb_clock slow]
set apb_step 0.0
set apb_count 0
while {$apb_count < $register_delay_limit} {
  set gap [expr {$apb_mean_goal - $apb_mean}]
  if {$gap <= 0 || ($apb_step > 0 && $gap < $apb_step / 2)} { break }
  insert_buffer -buffer_cell $register_delay_buffer -load_pins $apb_trunk \
    -location [list [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]] \
    -buffer_name "apb_wait_${apb_count}_buffer" -net_name "apb_wait_$apb_count"
  set apb_trunk [lindex [lmap iterm [[[$block findITerm [get_full_name [lindex $apb_trunk 0]]] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    get_pins [[$iterm getInst] getName]/A
  }] 0]
  lappend chain_cells [[$block findITerm [get_full_name $apb_trunk]] getInst]
  estimate_parasitics -placement
  set now [mean_clock_arrival $apb_clock slow]
  set apb_step [expr {$now - $apb_mean}]
  set apb_mean $now
  incr apb_count
}
puts [format "clock: %d delay buffers ahead of the APB tree, its mean %.1f ps slow" $apb_count $apb_mean]

foreach cell $chain_cells {
  $cell setDoNotTouch 1
}
set targets [dict create slow [mean_clock_arrival $clock_port slow] fast [mean_clock_arrival $clock_port fast]]
puts [format "clock: %d delay buffers ahead of the register tree, mean register arrival %.1f ps slow, %.1f ps fast" \
  $count [dict get $targets slow] [dict get $targets fast]]

bank_clock_balance [expr {$bank_early_share * [dict get $targets slow]}] clock_delay
hold_branch_mean $clock_port $north_station_pattern $station_root $station_tree_early \
  $register_delay_buffer $register_delay_sizes clock_station_delay
set targets [dict create slow [mean_clock_arrival $clock_port slow] fast [mean_clock_arrival $clock_port fast]]

# The action SRAMs' clock pins stand sram_clock_early before the mean at
# both corners, as in release 3.0, where they set the views' earliest clk
# arcs: fed at the mean, they took those arcs 8 to 12 ps later (run A39).
# An early SRAM clock also gives the read path its time.
set sram_targets [dict map {scene mean} $targets { expr {$mean - $sram_clock_early} }]
set ungated [ungated_tree_nets $clock_port slow]
foreach {sink buffer} $sink_buffers {
  if {[lsearch -exact $sinks $sink] < 0} { continue }
  set sink_pin [get_pins [$sink getName]/$sram_clock_pin]
  set error [feed_sink_buffer $buffer $sink_pin $ungated $sram_targets $sink_candidates]
  puts [format "clock: %s at %.1f ps slow, %.1f ps off the means" [$sink getName] \
    [rise_arrival $sink_pin slow] $error]
}
foreach gate [dict values $gates] {
  $gate setDoNotTouch 1
}
puts "clock: [llength $sinks] SRAMs, [dict size $gates] of them through their own gates, and [llength $banks] banks joined to the tree"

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
