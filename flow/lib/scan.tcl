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
# Chain order
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into slices along x, one slice a chain. Each slice is walked
# up its west half and down its east half, in bands, so that neighbours in
# the chain stand close and both ends lie at the edge of the scan ports.
proc scan_slices {insts count band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list {*}[inst_center $inst] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set slices {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set slice [lrange $keyed $first $last]
    set half [expr {[llength $slice] / 2}]
    set up [scan_walk [lrange $slice 0 [expr {$half - 1}]] $band -increasing]
    set down [scan_walk [lrange $slice $half end] $band -decreasing]
    lappend slices [concat $up $down]
  }
  return $slices
}

proc scan_walk {items band order} {
  set items [lsort -integer $order -index 1 $items]
  set ordered {}
  set row {}
  set row_index 0
  set edge [lindex $items 0 1]
  foreach item $items {
    if {abs([lindex $item 1] - $edge) >= $band} {
      lappend ordered {*}[scan_band $row $row_index]
      set row {}
      incr row_index
      set edge [lindex $item 1]
    }
    lappend row $item
  }
  lappend ordered {*}[scan_band $row $row_index]
  return $ordered
}

proc scan_band {row index} {
  set order [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  set insts {}
  foreach item [lsort -integer $order -index 0 $row] {
    lappend insts [lindex $item 2]
  }
  return $insts
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A chain enters each flop at SI and leaves at QN, so it inverts there. It ends at an output port, whose tie cell from the
# RTL is removed and replaced by a buffer from the last link, or at an input
# pin of a hardened block (INST/PIN), where the RTL's own chain through the
# blocks goes on.
proc scan_stitch {chain_in chain_out flops buffer_master} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $chain_in]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [scan_net_name $chain_in]]
    $in_bterm connect $net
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

  if {[string first / $chain_out] > 0} {
    set end_pin [[$block findInst [file dirname $chain_out]] findITerm [file tail $chain_out]]
    scan_disconnect $end_pin
    $end_pin connect $net
    return
  }

  set out_bterm [$block findBTerm $chain_out]
  set out_net [$out_bterm getNet]
  set readers [llength [$out_net getBTerms]]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} { incr readers }
  }
  if {$readers > 1} {
    $out_bterm disconnect
    set out_net [odb::dbNet_create $block [scan_net_name "scan_port_$chain_out"]]
    $out_bterm connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [scan_net_name "scan_buffer_$chain_out"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last [lindex $flops end]
  $buffer setLocation {*}[inst_center $last]
  $buffer setPlacementStatus PLACED
}

proc scan_net_name {text} {
  return [regsub -all {[^A-Za-z0-9_]+} $text _]
}

# A pin tied in the RTL (a bank's scan_in) leaves its tie cell when the tie
# drives nothing else.
proc scan_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set readers 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
        lappend ties [$other getInst]
      }
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

proc write_scan_chains {file chains} {
  set out [open $file w]
  puts $out "# chain SCAN_IN END FLOPS, then the flops from scan_in on; each inverts"
  foreach chain $chains {
    lassign $chain chain_in chain_out flops
    puts $out "chain $chain_in $chain_out [llength $flops]"
    foreach inst $flops {
      puts $out "  [$inst getName]"
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------
# Each entry of the spec is {clock count first end}: the scan flops of that
# clock make count chains, numbered from first, and chain k ends at the port
# or block pin that the format end gives for k.
proc build_scan_chains {spec band buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains {}
  foreach entry $spec {
    lassign $entry clock count first end
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] < $count} {
      error "scan: $clock has [llength $flops] scan flops for $count chains"
    }
    set slices [scan_slices $flops $count [expr {int($band * $dbu)}]]
    for {set k 0} {$k < $count} {incr k} {
      set index [expr {$first + $k}]
      lappend chains [list "scan_in\[$index\]" [format $end $index] [lindex $slices $k]]
    }
  }
  foreach chain $chains {
    scan_stitch {*}$chain $buffer_master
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
      -location [list $x $y] -buffer_name $buffer_name -net_name $buffer_name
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
