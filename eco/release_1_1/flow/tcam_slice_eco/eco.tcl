# ============================================================================
# eco.tcl : error-log ECO on release 1.0's routed top
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# BUILD_DIR is the ECO's folder, ECO_START_DIR release 1.0's top, and
# ECO_EDITS the netlist edits that scripts/eco_netlist.py derived.
set start_dir   $::env(ECO_START_DIR)
set edits       $::env(ECO_EDITS)
set log_buffer  BUFx8_ASAP7_75t_L
set eco_hold_margin 5

read_kit_corners $timing_corners $vts $macro_libs
read_db $start_dir/final.odb
read_flow_sdc
set_kit_wire_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports

# The database escapes the brackets of a flattened name
proc db_name {name} {
  return [regsub -all {(?!\\)([][])} [regsub -all {\\([][])} $name {\1}] {\\\1}]
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Every placed cell and its place, and the fill, which is taken out so that
# the new cells find the free sites and is put back where it still fits.
set start_places [dict create]
set start_status [dict create]
set start_fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_fill_master $master]} {
    lappend start_fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_places [$inst getName] [list $master {*}[$inst getLocation]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
global_route -start_incremental
puts "eco: [dict size $start_places] cells and [llength $start_fill] fill cells at the start"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# A net is named by its driver, {pin INSTANCE PIN} or {port NAME}, or is a
# new one, {net NAME}.
set new_nets [dict create]
set new_cells {}
set new_registers {}
set clock_sources [dict create]
set touched [dict create]
set ends {}
set freed_nets {}

proc eco_net {name} {
  dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
}

proc net_of {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net  { return [dict get $::new_nets [lindex $reference 1]] }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
    }
    pin {
      set net [[[inst_named [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference drives no net"
  }
  return $net
}

# New registers take the scan twin of their synthesised flop, as the flow's
# scan swap does.
proc eco_register {name master} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
    lappend ::new_registers [db_name $name]
  }
  set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] [db_name $name]]
  lappend ::new_cells $inst
}

proc eco_logic {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: $name of $master not made"
  }
  lappend ::new_cells $inst
}

proc eco_connect {name pin reference} {
  set net [net_of $reference]
  [[inst_named $name] findITerm $pin] connect $net
  dict set ::touched [$net getName] 1
}

proc eco_clock {name source} {
  lassign $source kind argument
  dict set ::clock_sources [db_name $name] [list $kind [db_name $argument]]
}

# An end point leaves its old net, whose logic is swept if nothing else
# reads it, for the new one.
proc eco_end {kind name pin reason reference} {
  set inst [inst_named $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::freed_nets $old
  }
  set net [net_of $reference]
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] 1
  lappend ::ends [list $kind $name $pin $reason]
}

source $edits
puts "eco: [llength $new_cells] cells and [dict size $new_nets] nets made, [llength $ends] end points"

# ----------------------------------------------------------------------------
# Unread logic
# ----------------------------------------------------------------------------
# A combinational cell whose outputs nothing reads is removed, and so on
# back along its inputs. Registers, clock gates, macros and ports stay.
set removed {}
set queue [lmap net $freed_nets {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { continue }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} { continue }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} { continue }
  set read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} { set read 1 }
    }
  }
  if {$read} { continue }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend queue [$input getName]
  }
}
puts "eco: [llength $removed] cells removed that nothing reads"
set kinds [dict create]
foreach item $removed {
  dict incr kinds [regsub {_ASAP7.*} [lindex $item 1] {}]
}
puts "eco: removed by kind: $kinds"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean over its nets of the placed cells across
# each net (the driver of an input, the loads of an output), repeated so
# that cells joined only to new ones follow them. The legalizer then finds
# free sites around it with every start cell locked.
proc middle_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set placed [dict create]
foreach pass {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set points {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} { continue }
        if {[dict exists $start_places [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lappend points [center $neighbour]
        }
      }
      if {[llength $points] > 0} {
        lassign [middle_of $points] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
}


proc lock_start_cells {lock} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name] || [dict get $::start_status $name] eq "FIXED"} {
      continue
    }
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $::start_status $name]}]
  }
}

# The placer then spreads the seeded cells over the free sites with every
# start cell fixed, and the legalizer puts them on the rows.
lock_start_cells 1
global_placement -incremental -density $place_density -pad_left 0 -pad_right 0
detailed_placement

# A new register that joins an existing gated leaf stands beside the
# register it shares the leaf with, so that the leaf's wire stays short.
set beside {}
dict for {name source} $clock_sources {
  lassign $source kind argument
  if {$kind eq "sibling"} {
    [inst_named $name] setLocation {*}[[inst_named $argument] getLocation]
    lappend beside [inst_named $name]
  }
}
foreach inst $new_cells {
  if {[lsearch -exact $beside $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}
lock_start_cells 0

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------
# The log's gate takes an ungated leaf of clk near the log, not the leaf of
# the result port registers, and drives its registers through a leaf buffer
# of its own. Other new registers join the leaf of a register that shares
# their gate.
proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

set result_leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_result.res_*} [$inst getName]]} {
    dict set result_leaves [[clock_net_of $inst] getName] 1
  }
}

proc nearest_leaf {point excluded} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]] || [dict exists $excluded [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc middle {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set gate_loads [dict create]
dict for {name source} $clock_sources {
  lassign $source kind argument
  if {$kind eq "gate"} {
    dict lappend gate_loads $argument [inst_named $name]
  }
}
set clock_cells {}
dict for {name source} $clock_sources {
  lassign $source kind argument
  set inst [inst_named $name]
  switch $kind {
    sibling {
      [$inst findITerm CLK] connect [clock_net_of [inst_named $argument]]
    }
    root {
      set loads [dict get $gate_loads $name]
      set leaf [nearest_leaf [middle $loads] $result_leaves]
      [$inst findITerm CLK] connect $leaf
      set gated [odb::dbNet_create $block "${name}_gclk"]
      $gated setSigType CLOCK
      [$inst findITerm GCLK] connect $gated
      set buffer [odb::dbInst_create $block [$db findMaster $log_buffer] "clkbuf_eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
      set leaf_net [odb::dbNet_create $block "clknet_eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $leaf_net
      foreach load $loads {
        [$load findITerm CLK] connect $leaf_net
      }
      $buffer setLocation {*}[middle $loads]
      $buffer setPlacementStatus PLACED
      lappend new_cells $buffer
      lappend clock_cells $buffer
      foreach net [list $leaf $gated $leaf_net] {
        dict set touched [$net getName] 1
      }
      puts "eco: $name on [$leaf getName], its registers on [$leaf_net getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register goes into the chain of its clock that is shortest,
# ahead of that chain's nearest flop, whose scan input and scan enable it
# takes over, so that each clock's chains stay within one flop.
set chains {}
set in [open $start_dir/scan_chains.txt]
foreach line [split [read $in] "\n"] {
  if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> chain_in chain_out count]} {
    lappend chains [list $chain_in $chain_out {} {}]
  } elseif {[regexp {^  (.+)$} $line -> link]} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list $link]]
  }
}
close $in

proc chain_flops {links} {
  return [lmap link $links {if {[string match "through *" $link]} continue; set link}]
}

# The clock of each chain, from the flow's chain settings
set chain_clocks {}
foreach entry $scan_chains {
  lassign $entry clock count first
  for {set k $first} {$k < $first + $count} {incr k} {
    lset chains $k 3 $clock
  }
}

proc register_clock {name} {
  lassign [dict get $::clock_sources $name] kind argument
  if {$kind eq "gate"} {
    lassign [dict get $::clock_sources $argument] root port
    return $port
  }
  foreach chain $::chains {
    if {[lsearch -exact [lindex $chain 2] $argument] >= 0} {
      return [lindex $chain 3]
    }
  }
  error "eco: $argument is in no chain"
}

set inserted {}
foreach name [lsort $new_registers] {
  set inst [inst_named $name]
  set clock [register_clock $name]
  set best -1
  set index -1
  foreach chain $chains {
    incr index
    if {[lindex $chain 3] ne $clock} { continue }
    set length [llength [chain_flops [lindex $chain 2]]]
    if {$best < 0 || $length < $best_length} {
      set best $index
      set best_length $length
    }
  }
  if {$best < 0} {
    error "eco: no chain of $clock for $name"
  }
  lassign [center $inst] px py
  set links [lindex $chains $best 2]
  set position -1
  set best_distance 0
  foreach link $links index [lsearch -all $links *] {
    if {[string match "through *" $link] || [lsearch -exact $new_registers $link] >= 0} { continue }
    lassign [center [inst_named $link]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$position < 0 || $distance < $best_distance} {
      set position $index
      set best_distance $distance
    }
  }
  set next [inst_named [lindex $links $position]]
  set next_in [$next findITerm SI]
  set scan_net [$next_in getNet]
  $next_in disconnect
  [$inst findITerm SI] connect $scan_net
  set out_net [[$inst findITerm QN] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_link_[regsub -all {[^A-Za-z0-9]+} $name _]"]
    [$inst findITerm QN] connect $out_net
  }
  $next_in connect $out_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $scan_net $out_net [[$next findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lset chains $best 2 [linsert $links $position $name]
  lappend inserted [list $name [lindex $chains $best 0] [$next getName]]
}

# The log's gate takes its test enable from the nearest existing gate
foreach inst $new_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  lassign [center $inst] px py
  set best ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match ICG* [[$other getMaster] getName]]} { continue }
    lassign [center $other] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

set out [open $build_dir/scan_chains.txt w]
puts $out "# chain SCAN_IN SCAN_OUT FLOPS, then its links from SCAN_IN on: a flop of this"
puts $out "# level, which inverts, or 'through INST IN OUT' for a block that it passes"
foreach chain $chains {
  lassign $chain chain_in chain_out links clock
  puts $out "chain $chain_in $chain_out [llength [chain_flops $links]]"
  foreach link $links {
    puts $out "  $link"
  }
}
close $out
foreach chain $chains {
  puts "eco: chain [lindex $chain 0] holds [llength [chain_flops [lindex $chain 2]]] flops"
}

global_connect
lock_start_cells 1
detailed_placement
lock_start_cells 0

# Every start cell in its place, with its master
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend moved $name
      puts "eco: $name was [dict get $start_places $name], is [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]"
    }
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved or changed, [lrange $moved 0 9]"
}

# ----------------------------------------------------------------------------
# Fill and routing
# ----------------------------------------------------------------------------
# The start's fill goes back wherever no new cell stands, and new fill
# closes the rest. The nets of every new or rewired pin are routed again.
set taken [dict create]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend added $inst
  }
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}
set restored 0
set dropped {}
foreach fill $start_fill {
  lassign $fill name master x y orient
  set master_object [$db findMaster $master]
  set x1 [expr {$x + [$master_object getWidth]}]
  set y1 [expr {$y + [$master_object getHeight]}]
  set clash 0
  foreach inst $added {
    if {[overlaps [$inst getBBox] $x $y $x1 $y1]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement $fill_cells
puts "eco: $restored fill cells back in place, [llength $dropped] gave way to new cells"

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
global_connect
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
  -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
drt::check_drc -output_file $build_dir/reports/eco_route_check.rpt
set in [open $build_dir/reports/eco_route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in

check_placement
check_supplies
save_stage eco_route
set out [open $build_dir/eco_start.txt w]
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    puts $out [list removed $name]
  } else {
    puts $out [list cell $name {*}$place [dict get $start_status $name]]
  }
}
foreach fill $start_fill {
  puts $out [list fill {*}$fill]
}
foreach name [dict keys $touched] {
  puts $out [list net $name]
}
foreach inst $clock_cells {
  puts $out [list clock [$inst getName]]
}
close $out

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set out [open $build_dir/reports/eco_route_cells.rpt w]
puts $out "# Cells that the ECO removed, added and rewired, by name"
foreach item $removed {
  puts $out [format "removed   %-60s %s  unread after the change" {*}$item]
}
foreach item $dropped {
  puts $out [format "removed   %-60s fill  gave way to a new cell" $item]
}
foreach inst $added {
  puts $out [format "added     %-60s %s" [$inst getName] [[$inst getMaster] getName]]
}
foreach item $ends {
  lassign $item kind name pin reason
  puts $out [format "rewired   %-60s %s %s" "$name/$pin" $kind $reason]
}
foreach item $inserted {
  puts $out [format "scan      %-60s %s ahead of %s" {*}$item]
}
close $out

set out [open $build_dir/reports/eco_route.rpt w]
puts $out [format "%-20s %s" cells_added [llength $added]]
puts $out [format "%-20s %s" logic_removed [llength $removed]]
puts $out [format "%-20s %s" fill_removed [llength $dropped]]
puts $out [format "%-20s %s" cells_moved [llength $moved]]
puts $out [format "%-20s %s" nets_rerouted $rerouted]
puts $out [format "%-20s %s" violations $markers]
close $out

read_extracted_parasitics $build_dir/eco_route.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage eco_route
if {$markers > 0} {
  error "eco: $markers violations left"
}
