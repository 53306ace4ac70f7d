# ============================================================================
# check_floorplan.tcl : floorplan, scan and Vt targets of a level
# ============================================================================

# Reads the level's floorplan DEF, the DEF of the stage checked, its scan
# chain file and its flow settings, and fails on the first run that misses
# any target. The environment gives CHECK_BLOCK, CHECK_DIR (the stage files)
# and CHECK_LEFS, and CHECK_STAGE names the stage (place or final).
set root [file normalize [file dirname [info script]]/..]
set block_name $::env(CHECK_BLOCK)
set check_dir $::env(CHECK_DIR)
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$check_stage ni {place final}} {
  error "check: stage $check_stage is neither place nor final"
}

# Flow settings, read as the flow reads them
set ::env(BUILD_DIR) $check_dir
set ::env(BANK_DIR) [file dirname $check_dir]/tcam_bank
set ::env(FLOW_SDC) ""
set ::env(FLOW_THREADS) 1
source $root/flow/$block_name/setup.tcl

set faults {}
set passes 0
proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}
proc pass {text} {
  incr ::passes
  puts "pass  $text"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc read_stage {stage} {
  global check_dir
  set file $check_dir/$stage.def
  if {![file exists $file]} {
    error "check: $file is missing"
  }
  ord::clear
  read_kit_lef {LVT RVT SLVT} $::env(CHECK_LEFS)
  read_def $file
  # A DEF keeps no core box, and the core read back is the span of the
  # rows, which stop short of the margins. Both levels make the core the
  # whole die.
  set block [ord::get_db_block]
  $block setCoreArea [$block getDieArea]
}

proc insts_by_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_x $found]
}

proc compare_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# ----------------------------------------------------------------------------
# Start utilization
# ----------------------------------------------------------------------------
# Standard cells and macros over the core, from the scan-inserted netlist of
# the floorplan stage, before the clock tree and repair.
read_stage floorplan
set figures [design_figures]
set start [dict get $figures utilization]
if {$block_name eq "tcam_bank"} {
  if {abs($start - $start_utilization) <= 1.0 && $start_utilization == 52.0} {
    pass [format "start utilization %.2f%% (target 52%%)" $start]
  } else {
    fault [format "start utilization %.2f%%, target 52%% within 1 point" $start]
  }
} else {
  set aspect [expr {[dict get $figures die_width] / [dict get $figures die_height]}]
  if {$aspect >= 2.0 && $aspect <= 2.3} {
    pass [format "aspect %.3f (2.0 to 2.3)" $aspect]
  } else {
    fault [format "aspect %.3f outside 2.0 to 2.3" $aspect]
  }
}

# ----------------------------------------------------------------------------
# Placed or routed design
# ----------------------------------------------------------------------------
read_stage $check_stage
puts "stage $check_stage"
set block [ord::get_db_block]
set die [$block getDieArea]

# Routing layers, from the flow settings and the pins
set top_allowed [dict get {tcam_bank M5 tcam_slice M7} $block_name]
set top_signal [lindex [split $signal_layers -] 1]
if {$top_signal eq $top_allowed && $top_layer eq $top_allowed} {
  pass "signal layers $signal_layers, top $top_layer"
} else {
  fault "signal layers $signal_layers reach above $top_allowed"
}
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_allowed] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr high_pins }
    }
  }
}
if {$high_pins == 0} {
  pass "every signal pin at or below $top_allowed"
} else {
  fault "$high_pins signal pins above $top_allowed"
}

# Keep-outs: no standard cell within the halo of a macro
set halo_x [expr {[info exists macro_halo_x] ? $macro_halo_x : $macro_halo}]
set halo_y [expr {[info exists macro_halo_y] ? $macro_halo_y : $macro_halo}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x * $dbu + 1}] \
      [expr {[$box yMin] - $halo_y * $dbu + 1}] [expr {[$box xMax] + $halo_x * $dbu - 1}] \
      [expr {[$box yMax] + $halo_y * $dbu - 1}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $kit_tap_master} { continue }
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders == 0} {
  pass [format "keep-outs of %.2f x %.2f um around every macro are free of cells" $halo_x $halo_y]
} else {
  fault "$intruders cells stand in the keep-out of a macro"
}

# Routed signal wires, read from the NETS section of the DEF, since the
# settings alone do not show where the router went
if {$check_stage eq "final"} {
  set wire_layers [dict create]
  set handle [open $check_dir/$check_stage.def]
  set in_nets 0
  while {[gets $handle row] >= 0} {
    if {[regexp {^NETS } $row]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $row]} {
      break
    } elseif {$in_nets} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $row] {
        dict incr wire_layers $layer
      }
    }
  }
  close $handle
  set high_wires 0
  set used {}
  dict for {layer count} $wire_layers {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fault "routed wires on $layer, which the technology lacks"
      continue
    }
    lappend used [list [$tech_layer getRoutingLevel] $layer]
    if {[$tech_layer getRoutingLevel] > $limit} { incr high_wires $count }
  }
  set used [lmap entry [lsort -integer -index 0 $used] {lindex $entry 1}]
  if {[dict size $wire_layers] == 0} {
    fault "no routed signal wire in $check_stage.def"
  } elseif {$high_wires == 0} {
    pass "routed signal wires on [join $used {, }], none above $top_allowed"
  } else {
    fault "$high_wires routed signal wire segments above $top_allowed"
  }
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------
# Standard cells are counted as in the stage reports, without the taps and
# the fill and decap cells, which do no logic.
set slvt_limit 25.0
set figures [design_figures]
set cells [dict get $figures cells]
set flavours [expr {[dict get $figures cells_L] + [dict get $figures cells_R] + [dict get $figures cells_SL]}]
if {$cells == 0 || $flavours != $cells} {
  fault "Vt mix: [expr {$cells - $flavours}] of $cells standard cells have no Vt suffix"
} else {
  set shares {}
  foreach {vt suffix} {LVT L RVT R SLVT SL} {
    set share [expr {100.0 * [dict get $figures cells_$suffix] / $cells}]
    dict set shares $vt $share
    puts [format "vt    %-5s %7d cells %6.1f%%" $vt [dict get $figures cells_$suffix] $share]
  }
  puts [format "vt    %d standard cells, %d taps and %d fill and decap cells left out" \
    $cells [dict get $figures taps] [dict get $figures fills]]
  set slvt [dict get $shares SLVT]
  set mix [format "LVT %.1f%%, RVT %.1f%%" [dict get $shares LVT] [dict get $shares RVT]]
  if {$slvt <= $slvt_limit} {
    pass [format "SLVT share %.1f%% of %d standard cells (at most %.0f%%), %s" $slvt $cells $slvt_limit $mix]
  } else {
    fault [format "SLVT share %.1f%% of %d standard cells, over %.0f%%, %s" $slvt $cells $slvt_limit $mix]
  }
}

# ----------------------------------------------------------------------------
# Macros, channels and pins by level
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc bits_of {name} {
  set bits {}
  set prefix "$name\["
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {[string first $prefix $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  set sorted {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend sorted [lindex $bit 1]
  }
  return $sorted
}

if {$block_name eq "tcam_bank"} {
  set apts [insts_by_master $apt_master]
  set bpts [insts_by_master $bpt_master]
  if {[llength $apts] != 12 || [llength $bpts] != 12} {
    fault "expected 12 APTs and 12 BPTs, found [llength $apts] and [llength $bpts]"
  } else {
    set bad_orient 0
    set widths {}
    set backs {}
    for {set pair 0} {$pair < 6} {incr pair} {
      set west [lindex $apts [expr {2 * $pair}]]
      set east [lindex $apts [expr {2 * $pair + 1}]]
      if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} { incr bad_orient }
      lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {$pair < 5} {
        set next_west [lindex $apts [expr {2 * $pair + 2}]]
        lappend backs [um [expr {[[$next_west getBBox] xMin] - [[$east getBBox] xMax]}]]
      }
    }
    foreach apt $apts bpt $bpts {
      if {[$apt getOrient] ne [$bpt getOrient]} { incr bad_orient }
    }
    if {$bad_orient == 0} {
      pass "APT pairs MY and R0, each BPT as its APT"
    } else {
      fault "$bad_orient macros or pairs in the wrong orientation"
    }
    set gutter [expr {round($gutter_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set misplaced 0
    foreach apt $apts bpt $bpts {
      set apt_box [$apt getBBox]
      set bpt_box [$bpt getBBox]
      if {[$apt getOrient] eq "MY"} {
        set flush [expr {[$bpt_box xMin] == [$apt_box xMin]}]
      } else {
        set flush [expr {[$bpt_box xMax] == [$apt_box xMax]}]
      }
      if {!$flush || [$bpt_box yMax] > [$apt_box yMin] - $gutter} { incr misplaced }
    }
    if {$misplaced == 0} {
      pass [format "each BPT under the back of its APT, below a %.1f um gutter" $gutter_height]
    } else {
      fault "$misplaced BPTs off the backs of their APTs or in the gutter"
    }
    set narrow [lsort -real $widths]
    if {[lindex $narrow 0] >= 14.0 && [lindex $narrow end] <= 16.0} {
      pass [format "channels %.2f to %.2f um (14 to 16)" [lindex $narrow 0] [lindex $narrow end]]
    } else {
      fault [format "channels %.2f to %.2f um, outside 14 to 16" [lindex $narrow 0] [lindex $narrow end]]
    }
    if {[lsort -unique $backs] eq {0.0}} {
      pass "pairs abutted back to back"
    } else {
      fault "pairs not abutted: gaps $backs um"
    }
  }

  set off_edge 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [pin_edge $bterm] ne "bottom"} { incr off_edge }
  }
  if {$off_edge == 0} {
    pass "every signal pin on the spine edge"
  } else {
    fault "$off_edge signal pins off the spine edge"
  }
} else {
  set banks [insts_by_master $bank_master]
  set bad_orient 0
  set upper {}
  set lower {}
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach bank $banks {
    if {[[$bank getBBox] yMin] > $middle} {
      lappend upper $bank
      if {[$bank getOrient] ne "R0"} { incr bad_orient }
    } else {
      lappend lower $bank
      if {[$bank getOrient] ne "MX"} { incr bad_orient }
    }
  }
  if {[llength $banks] == 4 && [llength $upper] == 2 && $bad_orient == 0} {
    pass "banks: upper row R0, lower row MX"
  } else {
    fault "banks: [llength $banks] found, $bad_orient in the wrong orientation"
  }
  set gaps {}
  foreach row [list $upper $lower] {
    if {[llength $row] == 2} {
      lassign $row west east
      lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
  }
  if {[llength $gaps] == 2 && [lindex [lsort -real $gaps] end] <= 10.0} {
    pass [format "column gaps %s um (at most 10)" $gaps]
  } else {
    fault "column gaps $gaps um, over 10 or missing"
  }

  set hv_in [bits_of hv_in]
  set hv_out [bits_of hv_out]
  set disorder 0
  set last_x -1
  foreach in $hv_in out $hv_out {
    set x [[$in getBBox] xMin]
    if {[pin_edge $in] ne "top" || [pin_edge $out] ne "bottom" || [[$out getBBox] xMin] != $x
        || $x <= $last_x} {
      incr disorder
    }
    set last_x $x
  }
  if {[llength $hv_in] == 640 && $disorder == 0} {
    pass "hv_in on the north edge from bit 0 at the west, each hv_out below its hv_in"
  } else {
    fault "$disorder header-vector pins out of side or order"
  }
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[string match key_* $name]} {
      if {$edge ne "left"} { incr misplaced }
    } elseif {[string match res_* $name]} {
      if {$edge ne "right"} { incr misplaced }
    } elseif {[regexp {^(apb_|scan_|clk$|rst_n$)} $name]} {
      if {$edge ne "bottom" || [um [[$bterm getBBox] xMax]] > $hv_first_x} { incr misplaced }
    }
  }
  if {$misplaced == 0} {
    pass "key pins west, result pins east, APB, clock, reset and scan at the south-west"
  } else {
    fault "$misplaced key, result, APB, clock or scan pins off their edge"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced in the placed netlist from its scan_in port, SI to QN
# flop by flop and through the blocks that the chain file names, and must
# match the file, end where it says and stay within one clock domain. The
# chains of a domain are one flop apart in length at most, and each ends at
# a flop beside its scan output.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# Repair may put buffers and inverters into a chain link, so a link is
# followed through them.
proc single_input {inst} {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

# The first SI pin that the net reaches, or else the named pin (a port or
# INST/PIN), as {flop INST} or {pin NAME}; empty where it reaches neither.
proc next_link {net target} {
  set reach [list $net]
  set found ""
  for {set depth 0} {$depth < 24 && [llength $reach] > 0} {incr depth} {
    set further {}
    foreach net $reach {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $target} { set found [list pin $target] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {"[$inst getName]/$pin" eq $target} {
          set found [list pin $target]
        } elseif {[single_input $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set reach $further
  }
  return $found
}

proc port_distance {inst port} {
  set box [$inst getBBox]
  set pin [[[ord::get_db_block] findBTerm $port] getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$pin xMin] + [$pin xMax])) / 2}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]
  return [um [expr {$dx + $dy}]]
}

set chain_file $check_dir/scan_chains.txt
set expected [dict get {tcam_bank {clk 8} tcam_slice {clk 8 apb_pclk 1}} $block_name]
set end_reach 25.0
if {![file exists $chain_file]} {
  fault "scan chain file $chain_file is missing"
} else {
  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\S+) (\S+) ([0-9]+)$} $line -> chain_in chain_end count]} {
      lappend chains [list $chain_in $chain_end $count {}]
    } elseif {[regexp {^\s+through (\S+) (\S+) (\S+)$} $line -> inst pin_in pin_out]} {
      lset chains end 3 end+1 [list $inst $pin_in $pin_out]
    }
  }
  close $handle
  # A chain that passes a block counts the flops of the block's own chain of
  # the same scan input, from the block's chain file (CHECK_BLOCK_CHAINS)
  set block_lengths [dict create]
  if {[info exists ::env(CHECK_BLOCK_CHAINS)]} {
    if {![file exists $::env(CHECK_BLOCK_CHAINS)]} {
      fault "block scan chain file $::env(CHECK_BLOCK_CHAINS) is missing"
    } else {
      set handle [open $::env(CHECK_BLOCK_CHAINS)]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\S+) \S+ ([0-9]+)$} $line -> block_in block_count]} {
          dict set block_lengths $block_in $block_count
        }
      }
      close $handle
    }
  }
  set domains [dict create]
  set lengths [dict create]
  set broken 0
  set far 0
  foreach chain $chains {
    lassign $chain chain_in chain_end count passages
    set bterm [$block findBTerm $chain_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "chain $chain_in has no port"
      incr broken
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set clocks {}
    set last ""
    set passed {}
    set end ""
    while {$net ne "NULL" && $flops <= 100000} {
      if {[llength $passed] < [llength $passages]} {
        lassign [lindex $passages [llength $passed]] inst pin_in pin_out
        set target "$inst/$pin_in"
      } else {
        set target $chain_end
      }
      set link [next_link $net $target]
      if {[lindex $link 0] eq "flop"} {
        set last [lindex $link 1]
        incr flops
        lappend clocks [clock_root [$last findITerm CLK]]
        set net [[$last findITerm QN] getNet]
      } elseif {[lindex $link 0] eq "pin" && $target ne $chain_end} {
        lappend passed $inst
        set net [[$block findInst $inst] findITerm $pin_out]
        set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
        set last ""
      } else {
        if {[lindex $link 0] eq "pin"} { set end $chain_end }
        break
      }
    }
    set domain [lsort -unique $clocks]
    set wanted [lmap passage $passages {lindex $passage 0}]
    if {$flops != $count || $end ne $chain_end || [llength $domain] != 1 || $passed ne $wanted} {
      fault "chain $chain_in: $flops flops traced for $count, through {$passed}, end '$end', clocks {$domain}"
      incr broken
      continue
    }
    dict incr domains $domain
    set whole $count
    foreach passage $passages {
      set block_in [lindex $passage 1]
      if {[dict size $block_lengths] > 0} {
        if {![dict exists $block_lengths $block_in]} {
          fault "chain $chain_in passes [lindex $passage 0] at $block_in, which the block's chain file lacks"
          incr broken
        } else {
          incr whole [dict get $block_lengths $block_in]
        }
      }
    }
    dict lappend lengths $domain $whole
    if {$last eq "" || [string first / $chain_end] > 0 || [port_distance $last $chain_end] > $end_reach} {
      incr far
    }
  }
  set counted {}
  foreach {clock count} $expected {
    set found [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : 0}]
    lappend counted "$clock $found"
    if {$found != $count} {
      fault "$found chains on $clock, $count expected"
      incr broken
    }
  }
  if {$broken == 0} {
    pass "scan chains traced: [join $counted {, }]"
  }
  set uneven {}
  dict for {clock counts} $lengths {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} { lappend uneven "$clock [lindex $counts 0] to [lindex $counts end]" }
  }
  if {[llength $uneven] == 0 && $broken == 0} {
    pass "chains of each clock within one flop of each other in length[expr {[dict size $block_lengths] ? {, with the flops they pass in the blocks} : {}}]"
  } elseif {[llength $uneven] > 0} {
    fault "chains uneven: [join $uneven {, }]"
  }
  if {$far == 0 && $broken == 0} {
    pass [format "every chain ends at a flop within %.0f um of its scan output" $end_reach]
  } elseif {$far > 0} {
    fault [format "%d chains end further than %.0f um from their scan output" $far $end_reach]
  }
}

puts "check_floorplan: $passes passed, [llength $faults] failed"
if {[llength $faults] > 0} {
  error "check_floorplan: $block_name misses [llength $faults] targets"
}
