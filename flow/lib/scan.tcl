# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A flop keeps its name and nets but changes master, so it is made again:
# the scan twin has two pins more, which swapMaster refuses. Flops of the
# excluded modules (synchronizers) stay as they are.
proc scan_swap {scan_enable exclude_modules} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      continue
    }
    set module [[$inst getModule] getName]
    set excluded 0
    foreach pattern $exclude_modules {
      if {[string match $pattern $module]} { set excluded 1 }
    }
    if {$excluded} {
      incr kept
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left in synchronizers"
  return $swapped
}

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin is a port (NAME) or a pin of an instance (INST/PIN).
proc scan_pin_term {name} {
  set block [ord::get_db_block]
  if {[string first / $name] > 0} {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      error "scan: no instance [file dirname $name]"
    }
    set term [$inst findITerm [file tail $name]]
  } else {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    error "scan: no pin $name"
  }
  return $term
}

proc scan_pin_center {name} {
  set box [[scan_pin_term $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_items {insts} {
  set items {}
  foreach inst $insts {
    lappend items [list {*}[inst_center $inst] $inst]
  }
  return $items
}

proc scan_insts {items} {
  return [lmap item $items {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Walks
# ----------------------------------------------------------------------------
# Items {x y inst} are taken in bands across the axis of travel (y for a
# walk up or down, x for a walk along), and each band is crossed the other
# way from the one before, so that neighbours in the chain stand close.
proc scan_walk {items band order {axis 1}} {
  set across [expr {1 - $axis}]
  set items [lsort -integer $order -index $axis $items]
  set ordered {}
  set row {}
  set row_index 0
  set edge [lindex $items 0 $axis]
  foreach item $items {
    if {abs([lindex $item $axis] - $edge) >= $band} {
      lappend ordered {*}[scan_band $row $row_index $across]
      set row {}
      incr row_index
      set edge [lindex $item $axis]
    }
    lappend row $item
  }
  lappend ordered {*}[scan_band $row $row_index $across]
  return $ordered
}

proc scan_band {row index axis} {
  set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  return [lsort -integer $order -index $axis $row]
}

# Up the west half and down the east half, so that the walk starts and ends
# at the bottom of the items.
proc scan_loop {items band split} {
  set west {}
  set east {}
  foreach item $items {
    if {[lindex $item 0] < $split} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  return [concat [scan_walk $west $band -increasing] [scan_walk $east $band -decreasing]]
}

# The input port that feeds a flop's D pin, directly or through one buffer
# or inverter, or empty.
proc scan_port_of {inst} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} { continue }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          lappend next [[$driver findITerm A] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# The item nearest a point. Port registers are judged by their port, which
# is fixed, since the flops still move in the placement that follows; other
# flops count only where no port register is left.
proc scan_nearest {items point} {
  lassign $point px py
  set best -1
  set best_distance 0
  set best_port 0
  set index 0
  foreach item $items {
    set port [scan_port_of [lindex $item 2]]
    if {$port ne ""} {
      lassign [scan_pin_center $port] x y
    } else {
      lassign $item x y
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set is_port [expr {$port ne ""}]
    if {$best < 0 || $is_port > $best_port || ($is_port == $best_port && $distance < $best_distance)} {
      set best $index
      set best_distance $distance
      set best_port $is_port
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Loops from the scan ports
# ----------------------------------------------------------------------------
# Each channel (a region whose group name fits the pattern) makes one chain
# with strip flops to fill it, so a chain climbs and leaves a channel
# through its mouth and never joins two channels across the tables. The
# chains left over take the strip in the middle. A chain starts at the
# register of the port nearest its scan input and ends at the register of
# the port nearest its scan output, and all chains are one flop apart in
# length at most.
proc scan_order_loops {flops count inputs outputs pattern band} {
  set channels [dict create]
  set strip {}
  foreach item [scan_items $flops] {
    set group [[lindex $item 2] getGroup]
    if {$group ne "NULL" && [string match $pattern [$group getName]]} {
      dict lappend channels [$group getName] $item
    } else {
      lappend strip $item
    }
  }
  if {[dict size $channels] > $count} {
    error "scan: [dict size $channels] channels for $count chains"
  }

  set total [llength $flops]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    lappend lengths [expr {$total / $count + ($k < $total % $count)}]
  }

  # Ends first, each from the strip flops that are still free
  set starts {}
  set ends {}
  for {set k 0} {$k < $count} {incr k} {
    set index [scan_nearest $strip [scan_pin_center [lindex $outputs $k]]]
    lappend ends [lindex $strip $index]
    set strip [lreplace $strip $index $index]
    set index [scan_nearest $strip [scan_pin_center [lindex $inputs $k]]]
    lappend starts [lindex $strip $index]
    set strip [lreplace $strip $index $index]
  }

  # Slots along x: the west channels, the strip-only chains, the east
  # channels. Chains take them in the order of their output pins.
  set by_x {}
  dict for {name items} $channels {
    set sum 0
    foreach item $items { incr sum [lindex $item 0] }
    lappend by_x [list [expr {$sum / [llength $items]}] $name]
  }
  set names [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
  set west_count [expr {[llength $names] / 2}]
  set slots [concat [lrange $names 0 [expr {$west_count - 1}]] \
    [lrepeat [expr {$count - [llength $names]}] ""] [lrange $names $west_count end]]
  set pin_x {}
  for {set k 0} {$k < $count} {incr k} {
    lappend pin_x [list [lindex [scan_pin_center [lindex $outputs $k]] 0] $k]
  }
  set chain_of_slot [lmap entry [lsort -integer -index 0 $pin_x] {lindex $entry 1}]

  # Strip flops are dealt out along x in runs, one run a slot
  set strip [lsort -integer -index 0 $strip]
  set orders [lrepeat $count {}]
  set first 0
  foreach slot $slots k $chain_of_slot {
    set column [expr {$slot eq "" ? {} : [dict get $channels $slot]}]
    set need [expr {[lindex $lengths $k] - 2 - [llength $column]}]
    if {$need < 0} {
      error "scan: $slot holds more flops than a chain"
    }
    set run [lrange $strip $first [expr {$first + $need - 1}]]
    incr first $need
    set items [concat $run $column]
    if {[llength $items] == 0} {
      set order {}
    } elseif {[llength $column] > 0} {
      set xs [lsort -integer [lmap item $column {lindex $item 0}]]
      set split [lindex $xs [expr {[llength $xs] / 2}]]
      set west {}
      set east {}
      foreach item $run {
        if {[lindex $item 0] < $split} { lappend west $item } else { lappend east $item }
      }
      set order [concat [scan_walk $west $band -increasing] [scan_loop $column $band $split] \
        [scan_walk $east $band -decreasing]]
    } else {
      set xs [lsort -integer [lmap item $run {lindex $item 0}]]
      set order [scan_loop $run $band [lindex $xs [expr {[llength $xs] / 2}]]]
    }
    lset orders $k [scan_insts [concat [list [lindex $starts $k]] $order [list [lindex $ends $k]]]]
  }
  return $orders
}

# ----------------------------------------------------------------------------
# Heads and tails through the stations
# ----------------------------------------------------------------------------
# The fixed flops of the header-vector stations run along the north and
# south edges, and fixed flops within scan_station_reach of those edges
# (the bands' spare flops) run with them, except those west of the scan
# outputs, which the heads take on their way from the scan inputs, so that
# every tail still ends beside its scan output. Chain k takes every count-th of them, and of the other flops,
# so that all chains run side by side. Its head leaves its scan input along
# the spine west of the first block, runs the north station west to east
# and comes back along the spine from the east, to end beside the first
# block's scan input. Its tail takes the south station from east to west,
# so it ends at the south-west corner beside the scan outputs.
proc scan_order_stations {flops count split_x band {extra {}} {exit_x ""}} {
  set block [ord::get_db_block]
  set north {}
  set south {}
  set west {}
  set east {}
  set die [$block getDieArea]
  set reach [expr {round($::scan_station_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach item [scan_items $flops] {
    set inst [lindex $item 2]
    set y [lindex $item 1]
    if {[$inst getPlacementStatus] eq "FIRM" && $y > [$die yMax] - $reach} {
      lappend north $item
    } elseif {[$inst getPlacementStatus] eq "FIRM" && $y < [$die yMin] + $reach
              && ($exit_x eq "" || [lindex $item 0] >= $exit_x)} {
      lappend south $item
    } elseif {[lindex $item 0] < $split_x} {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set head [concat [scan_walk $west $band -increasing 0] [lsort -integer -index 0 $north] \
    [scan_walk $east $band -decreasing 0]]
  set south [lsort -integer -decreasing -index 0 $south]
  # Whole chains, counting the flops that each passes inside the blocks,
  # end within one flop of each other: each chain's share of the flops here
  # is set first, and a chain with a smaller share joins the rounds later,
  # so that every chain still ends at the west end of the south station
  set heads [lrepeat $count {}]
  set tails [lrepeat $count {}]
  set extra [expr {[llength $extra] == $count ? $extra : [lrepeat $count 0]}]
  set items [concat [lmap item $head {list head $item}] [lmap item $south {list tail $item}]]
  set total [expr {[llength $items] + [tcl::mathop::+ {*}$extra]}]
  set shares {}
  for {set k 0} {$k < $count} {incr k} {
    set whole [expr {$total / $count + ($k < $total % $count)}]
    lappend shares [expr {$whole - [lindex $extra $k]}]
  }
  set most [tcl::mathfunc::max {*}$shares]
  set given [lrepeat $count 0]
  set next 0
  for {set round 0} {$next < [llength $items]} {incr round} {
    for {set k 0} {$k < $count && $next < [llength $items]} {incr k} {
      if {$round < $most - [lindex $shares $k] || [lindex $given $k] >= [lindex $shares $k]} { continue }
      lassign [lindex $items $next] part item
      if {$part eq "head"} {
        lset heads $k end+1 [lindex $item 2]
      } else {
        lset tails $k end+1 [lindex $item 2]
      }
      lset given $k [expr {[lindex $given $k] + 1}]
      incr next
    }
    if {$round > [llength $items]} { error "scan: shares of the station chains do not add up" }
  }
  # No chain starts at a spare flop, which would then stand as the scan
  # input's port register with no function to time it by
  for {set k 0} {$k < $count} {incr k} {
    set head [lindex $heads $k]
    if {[llength $head] == 0 || ![string match spare_* [[lindex $head 0] getName]]} { continue }
    for {set i 1} {$i < [llength $head]} {incr i} {
      if {![string match spare_* [[lindex $head $i] getName]]} {
        set first [lindex $head 0]
        lset head 0 [lindex $head $i]
        lset head $i $first
        lset heads $k $head
        break
      }
    }
  }
  return [list $heads $tails]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A chain enters each flop at SI and leaves at QN, so it inverts there. It
# starts at an input port or at an output pin of a block, and ends at an
# output port or at an input pin of a block. An output port loses what the
# RTL drove it with (a tie, or a block pin that the chain now passes) and is
# driven by a buffer from the last link.
proc scan_stitch {source sink flops buffer_master} {
  set block [ord::get_db_block]
  if {[string first / $sink] < 0} {
    scan_release_port $sink
  }
  set source_term [scan_pin_term $source]
  set net [$source_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [scan_net_name $source]]
    $source_term connect $net
  }
  foreach inst $flops {
    set in_pin [$inst findITerm SI]
    scan_disconnect $in_pin
    $in_pin connect $net
    set out_pin [$inst findITerm QN]
    set net [$out_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [scan_net_name "scan_link_[$inst getName]"]]
      $out_pin connect $net
    }
  }

  if {[string first / $sink] > 0} {
    set end_pin [scan_pin_term $sink]
    scan_disconnect $end_pin
    $end_pin connect $net
    return
  }
  set out_net [odb::dbNet_create $block $sink]
  [$block findBTerm $sink] connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] \
    [scan_net_name "scan_buffer_$sink"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  if {[llength $flops] > 0} {
    $buffer setLocation {*}[inst_center [lindex $flops end]]
  } else {
    $buffer setLocation {*}[scan_pin_center $source]
  }
  $buffer setPlacementStatus PLACED
}

proc scan_net_name {text} {
  return [regsub -all {[^A-Za-z0-9_]+} $text _]
}

# Buffers, inverters and ties left with no load are removed back to the
# first cell that still drives something else.
proc scan_prune {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      set driver $iterm
    }
    if {[llength [$net getBTerms]] > 0} { return }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} { return }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# A net that keeps its driver (a block pin) also loses the port's name,
# which the port's new net takes.
proc scan_release_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set name [$net getName]
  $bterm disconnect
  scan_prune $net
  set kept [$block findNet $name]
  if {$kept ne "NULL" && $name eq $port} {
    $kept rename [scan_net_name "scan_from_$port"]
  }
}

# A pin tied in the RTL (a bank's scan_in) leaves its tie cell when the tie
# drives nothing else.
proc scan_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    scan_prune $net
  }
}

# Each chain is {SCAN_IN SCAN_OUT LINKS}, where a link is a flop of this
# level or a block that the chain passes, {through INST IN OUT}.
proc write_scan_chains {file chains} {
  set out [open $file w]
  puts $out "# chain SCAN_IN SCAN_OUT FLOPS, then its links from SCAN_IN on: a flop of this"
  puts $out "# level, which inverts, or 'through INST IN OUT' for a block that it passes"
  foreach chain $chains {
    lassign $chain chain_in chain_out links
    set flops 0
    foreach link $links {
      if {[lindex $link 0] ne "through"} { incr flops }
    }
    puts $out "chain $chain_in $chain_out $flops"
    foreach link $links {
      if {[lindex $link 0] eq "through"} {
        puts $out "  [join $link]"
      } else {
        puts $out "  [$link getName]"
      }
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Each entry of the spec is {clock count first style argument}: the scan
# flops of that clock make count chains, numbered from first, between
# scan_in[k] and scan_out[k]. Style loops takes the pattern of the channel
# groups as its argument, empty where there are none. Style stations takes
# the blocks that every chain passes, in order, joined to each other by the
# RTL.
# Flops that each chain passes inside the blocks it runs through, from the
# block's own chain file (scan_block_chains), or none where there is none
proc scan_block_lengths {first count blocks} {
  if {![info exists ::scan_block_chains]} {
    return {}
  }
  set lengths [lrepeat $count 0]
  set in [open $::scan_block_chains]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^chain scan_in\[([0-9]+)\] \S+ ([0-9]+)$} $line -> k flops]
        && $k >= $first && $k < $first + $count} {
      lset lengths [expr {$k - $first}] [expr {$blocks * $flops}]
    }
  }
  close $in
  puts "scan: the blocks add [join $lengths /] flops to the chains"
  return $lengths
}

proc build_scan_chains {spec band buffer_master} {
  set chains {}
  foreach entry $spec {
    lassign $entry clock count first style argument
    set flops [scan_flops $clock]
    if {[llength $flops] < 2 * $count} {
      error "scan: $clock has [llength $flops] scan flops for $count chains"
    }
    set inputs {}
    set outputs {}
    for {set k $first} {$k < $first + $count} {incr k} {
      lappend inputs "scan_in\[$k\]"
      lappend outputs "scan_out\[$k\]"
    }
    switch $style {
      loops {
        set orders [scan_order_loops $flops $count $inputs $outputs $argument $band]
        foreach chain_in $inputs chain_out $outputs order $orders {
          scan_stitch $chain_in $chain_out $order $buffer_master
          lappend chains [list $chain_in $chain_out $order]
        }
      }
      stations {
        set entry_pin [scan_pin_center "[lindex $argument 0]/[lindex $inputs 0]"]
        set extra [scan_block_lengths $first $count [llength $argument]]
        set exit_x [tcl::mathfunc::min {*}[lmap port $outputs {lindex [scan_pin_center $port] 0}]]
        lassign [scan_order_stations $flops $count [lindex $entry_pin 0] $band $extra $exit_x] heads tails
        foreach chain_in $inputs chain_out $outputs head $heads tail $tails {
          set head_end "[lindex $argument 0]/$chain_in"
          set tail_start "[lindex $argument end]/$chain_out"
          scan_stitch $chain_in $head_end $head $buffer_master
          scan_stitch $tail_start $chain_out $tail $buffer_master
          set passages [lmap name $argument {list through $name $chain_in $chain_out}]
          lappend chains [list $chain_in $chain_out [concat $head $passages $tail]]
        }
      }
      default {
        error "scan: unknown chain style $style"
      }
    }
  }
  puts "scan: [llength $chains] chains stitched"
  return $chains
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Repair grows the scan enable into a long chain of repeaters across the
# die. Each tile of the die (and each region within it) gets a buffer of its
# own at the middle of the SE pins it holds, kept from removal, so that
# repair only drives a short trunk to the tiles and each tile's pins
# locally.
proc scan_enable_tree {scan_enable tile buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {int($tile * $dbu)}]
  set net [[$block findBTerm $scan_enable] getNet]
  set tiles [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [inst_center $inst] x y
    set group [$inst getGroup]
    set name [expr {$group eq "NULL" ? "free" : [$group getName]}]
    dict lappend tiles "$name [expr {$x / $step}] [expr {$y / $step}]" [list $iterm $x $y]
  }
  set count 0
  dict for {key pins} $tiles {
    lassign $key name column row
    set x 0
    set y 0
    set loads {}
    foreach pin $pins {
      lassign $pin iterm px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend loads "[[$iterm getInst] getName]/SE"
    }
    set x [expr {double($x) / [llength $pins] / $dbu}]
    set y [expr {double($y) / [llength $pins] / $dbu}]
    set buffer_name [scan_net_name "scan_enable_${name}_${column}_$row"]
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name "${buffer_name}_buffer" -net_name $buffer_name
    incr count
  }
  foreach inst [$block getInsts] {
    if {![regexp {^scan_enable_(.*)_[0-9]+_[0-9]+} [$inst getName] -> name]} { continue }
    $inst setDoNotTouch 1
    set group [$block findGroup $name]
    if {$group ne "NULL"} { $group addInst $inst }
  }
  puts "scan: $count scan enable buffers, one a tile"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The last flop of a chain that ends at a port is moved beside that port
# and fixed there, since the timing-driven placement that follows would
# otherwise pull it towards its functional loads. Flops that are fixed
# already (the stations) stay where they are.
proc scan_fix_ends {chains} {
  set block [ord::get_db_block]
  set moved {}
  foreach chain $chains {
    lassign $chain chain_in chain_out links
    set last [lindex $links end]
    if {[string first / $chain_out] > 0 || [lindex $last 0] eq "through" || [$last isFixed]} {
      continue
    }
    lassign [scan_pin_center $chain_out] x y
    $last setLocation $x $y
    set buffer [$block findInst [scan_net_name "scan_buffer_$chain_out"]]
    if {$buffer ne "NULL"} {
      $buffer setLocation $x $y
    }
    lappend moved $last
  }
  adopt_region_cells
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus FIRM
  }
  puts "scan: [llength $moved] chain ends fixed beside their ports"
}

# ----------------------------------------------------------------------------
# Hold on the stitch
# ----------------------------------------------------------------------------
# A stitch from QN to the next SI is a bare wire, and one that lands below a
# later leaf of the tree keeps only a few picoseconds of hold, which the
# parent's flat timing takes again. Each SI pin below the goal at the fast
# corner gets a buffer of its own in front of it.
proc scan_stitch_hold {goal buffer_master} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins [$inst getName]/SI]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $goal} {
      lappend pins [list $pin [$inst getName] $slack]
    }
  }
  set count 0
  foreach entry $pins {
    lassign $entry pin name slack
    set net_name [scan_net_name "scan_hold_$name"]
    insert_buffer -buffer_cell $buffer_master -load_pins $pin \
      -buffer_name "${net_name}_buffer" -net_name $net_name
    incr count
  }
  puts "scan: $count stitches under $goal ps of hold got a buffer"
}
