# ============================================================================
# skew.tcl : tcam_slice post-route clock tree ECO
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
# Leaves to the mean arrival
# ----------------------------------------------------------------------------
# The routed tree's leaf means spread from 17 ps to 40 ps either side of the
# mean on placements that differ only by the banks' views (runs A04, A05),
# the early end at the north station and key port, the late end below the
# gates of the broadcast station.
foreach name [leaf_skew_repair $clock_port $skew_early_limit $skew_late_limit $skew_slew_limit \
    $skew_delay_buffer $skew_gate_size $skew_buffer_size] {
  dict set touched $name 1
}

# Leaves behind a clock gate with a subtree of its own came up to 54 ps
# after the mean (the action table's row registers in run A41), with edges
# too sharp for the sizing above, so their gates are fed earlier.
foreach name [gated_leaf_repair $clock_port $skew_late_limit $sink_candidates] {
  dict set touched $name 1
}

# The APB tree's earliest leaves came 55 ps before its mean (run S37,
# against 39 ps in release 3.0), which set the views' earliest apb_pclk
# arcs, so its early leaves are delayed alone.
foreach name [leaf_skew_repair $apb_clock $apb_early_limit 1e9 $skew_slew_limit \
    $skew_delay_buffer $skew_gate_size $skew_buffer_size] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Held mean arrival
# ----------------------------------------------------------------------------
# The tree step's estimate of the mean came out 40 to 63 ps above the routed
# one on trees that differ only by placement (runs A13, A17), so the routed
# mean is brought to the held goal here by the delay buffers ahead of the
# register tree.
foreach name [hold_register_mean $clock_port $register_mean_routed_goal \
    $register_delay_sizes clock_wait_ $register_mean_routed_fast_goal] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# North station before the mean
# ----------------------------------------------------------------------------
foreach name [hold_branch_mean $clock_port $north_station_pattern [station_root] $station_early \
    $register_delay_buffer $register_delay_sizes clock_station_delay] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Bank clock pins to the top's mean arrival
# ----------------------------------------------------------------------------
# The tree step sets each bank pin's delay from placement estimates. Here,
# on the routed tree, each pin is brought to the top's mean register
# arrival less the bank's view latency and bank_routed_early, by delay
# buffers added or taken off. A pin that cannot come that early sets the
# goal of the other three.
foreach name [bank_clock_balance $bank_routed_early clock_late $bank_even_limit] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Port registers to the mean arrival
# ----------------------------------------------------------------------------
# The tree clocks the east column's port registers, the result registers
# above all, up to 36 ps after the mean that the port budgets count from.
# The goal follows the period of the constraints' clock
set port_skew_goal [expr {$port_skew_share * [get_property [get_clocks $clock_port] period] - $port_skew_room}]
puts [format "fix: port registers aimed within %.1f ps of the mean" $port_skew_goal]
foreach name [port_skew_repair $clock_port $port_skew_goal $port_move_reach $branch_slew_limit \
    $clock_root_buffer] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Spare flops to the mean arrival
# ----------------------------------------------------------------------------
foreach name [spare_skew_repair $clock_port $spare_skew_goal $spare_skew_reach] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Held mean arrival, once more
# ----------------------------------------------------------------------------
# The bank pins' delay buffers and the port registers' and spare flops'
# moves shift the mean by a few picoseconds (2.6 ps in run A23, 2.7 ps at
# the fast corner in run A44), which the wait buffers take back.
foreach name [hold_register_mean $clock_port $register_mean_routed_goal \
    $register_delay_sizes clock_wait_ $register_mean_routed_fast_goal] {
  dict set touched $name 1
}
foreach name [hold_branch_mean $clock_port $north_station_pattern [station_root] $station_early \
    $register_delay_buffer $register_delay_sizes clock_station_delay] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# APB tree at release 3.0's mean
# ----------------------------------------------------------------------------
foreach name [hold_register_mean $apb_clock $apb_mean_routed_goal \
    $register_delay_sizes apb_wait_ $apb_mean_routed_fast_goal] {
  dict set touched $name 1
}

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
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "skew: [llength $changed] cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/skew_drc.rpt \
  -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build_dir/reports/skew_check.rpt
set in [open $build_dir/reports/skew_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "skew: $markers violations"

check_placement
check_supplies
save_stage skew

# Extraction drops the router's patches, so it follows the saved database.
read_extracted_parasitics $build_dir/skew.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage skew
set out [open $build_dir/reports/skew.rpt a]
puts $out [format "%-14s %s" changed [llength $changed]]
puts $out [format "%-14s %s" violations $markers]
close $out
if {$markers > 0} {
  error "skew: $markers violations left"
}
