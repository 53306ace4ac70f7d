# ============================================================================
# clock.tcl : tree arrivals and sink buffers on the register tree
# ============================================================================

proc rise_arrival {pin {scene ""}} {
  if {$scene eq ""} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
  } else {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Ungated tree nets
# ----------------------------------------------------------------------------
# Nets reached from the clock port through buffers alone, each as
# {net x y arrival} with the driver's place and its arrival in one scene.
proc ungated_tree_nets {port {scene ""}} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
    if {$driver ne ""} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      lappend found [list $net {*}[iterm_point $driver] [rise_arrival $pin $scene]]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Sink buffers
# ----------------------------------------------------------------------------
# A buffer of its own drives one clock pin. It is created at X Y (database
# units) and left for the legalizer.
proc create_sink_buffer {name master_name x y iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# A clock gate that drives one clock pin alone (an SRAM's own gate) stands
# in for the sink buffer. Returns the gate, or nothing.
proc sink_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set gate ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {[string match ICG* [[[$other getInst] getMaster] getName]]} { set gate [$other getInst] }
    } else {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $gate : ""}]
}

proc sink_input {cell} {
  return [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
}

# The legalized buffer is fed from the ungated net that brings the sink pin
# closest to the target arrivals, summed over the scenes of TARGETS (a dict
# of scene and arrival), since a lone buffer and its wire scale apart from
# the tree. The nearest few nets that arrive early enough are tried in turn.
# Returns the error of the best choice, in ps.
proc feed_sink_buffer {buffer sink_pin nets targets candidates} {
  set input [sink_input $buffer]
  lassign [inst_center $buffer] px py
  set first [lindex [dict keys $targets] 0]
  set goal [dict get $targets $first]
  set nearest {}
  foreach entry $nets {
    lassign $entry source dx dy arrival
    if {$arrival < $goal - 20} {
      lappend nearest [list [expr {abs($dx - $px) + abs($dy - $py)}] $source]
    }
  }
  set best ""
  set best_error 0
  foreach entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$candidates - 1}]] {
    set source [lindex $entry 1]
    [$buffer findITerm $input] connect $source
    estimate_parasitics -placement
    set error 0.0
    dict for {scene target} $targets {
      set error [expr {$error + abs([rise_arrival $sink_pin $scene] - $target)}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $source
      set best_error $error
    }
    [$buffer findITerm $input] disconnect
  }
  if {$best eq ""} {
    error "clock: no ungated tree net arrives early enough for [get_full_name $sink_pin]"
  }
  [$buffer findITerm $input] connect $best
  return $best_error
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers of one clock that an input port reaches or that reach an
# output port, by instance, leaving out the scan ports, whose paths count
# only in shift.
proc port_registers {clock_port} {
  set found [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name eq $clock_port || [string match scan_* $name]} { continue }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[catch {get_cells -of_objects $pin} cell]} { continue }
      dict set found [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} { continue }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[catch {get_cells -of_objects $pin} cell]} { continue }
      dict set found [get_full_name $cell] 1
    }
  }
  set block [ord::get_db_block]
  set registers {}
  foreach name [dict keys $found] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    if {[$inst findITerm CLK] eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_full_name $clock }]
    if {$clock_port in $clocks} {
      lappend registers $inst
    }
  }
  return $registers
}

# ----------------------------------------------------------------------------
# Port registers to the mean arrival
# ----------------------------------------------------------------------------
# Each ungated port register further than the goal from the mean at the
# slow corner first has the tree buffers with a slow edge on its way to the
# root sized up, and then moves to the ungated leaf net within reach whose
# own registers arrive closest to the mean at both corners. The names of
# the nets whose pins changed are returned, and the count of registers
# moved is left in port_registers_moved.

# A register only moves where it gains, and looks twice as far where no
# leaf within reach gains.
proc best_leaf {inst leaves means reach} {
  set home [[$inst findITerm CLK] getNet]
  lassign [inst_center $inst] x y
  set best ""
  set best_error 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {$net eq $home} { continue }
    foreach sink $sinks {
      lassign [inst_center [$sink getInst]] sx sy
      if {abs($sx - $x) + abs($sy - $y) > $reach} { continue }
      set sink_pin [get_pins [[$sink getInst] getName]/CLK]
      set error 0.0
      dict for {scene mean} $means {
        set error [expr {$error + abs([rise_arrival $sink_pin $scene] - $mean)}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival [rise_arrival $sink_pin slow]
      }
    }
  }
  if {$best eq ""} {
    return [list "" 0 0]
  }
  return [list $best $best_error $best_arrival]
}

# D pins of the registers below a tree buffer, and their worst setup
proc tree_register_pins {inst} {
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUFx* $master]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[regexp {^(SDF|DFF)} $master] && [$load findITerm D] ne "NULL"} {
        lappend pins [get_pins [$load getName]/D]
      }
    }
  }
  return $pins
}

proc worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Ungated tree nets that clock registers, each with its register clock pins
proc ungated_register_leaves {clock_port} {
  set leaves {}
  foreach entry [ungated_tree_nets $clock_port slow] {
    set net [lindex $entry 0]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc port_skew_repair {clock_port goal reach_um slew_limit root_buffer} {
  set touched [dict create]
  set means [dict create slow [mean_clock_arrival $clock_port slow] \
    fast [mean_clock_arrival $clock_port fast]]
  set leaves [ungated_register_leaves $clock_port]

  # A late port register mostly sits below a tree buffer that drives a long
  # wire with a slow edge. Such buffers on the way from the port register to
  # the root are sized up first, which moves every register of the branch.
  # The wait buffers, which hold the mean, are left as they are.
  set upsized [dict create]
  foreach inst [port_registers $clock_port] {
    set offset [expr {[rise_arrival [get_pins [$inst getName]/CLK] slow] - [dict get $means slow]}]
    if {$offset <= $goal} { continue }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { break }
      set slew [get_property [get_pins [$driver getName]/Y] slew_max]
      if {$slew > $slew_limit && [[$driver getMaster] getName] ne $root_buffer
          && ![$driver isDoNotTouch] && ![dict exists $upsized [$driver getName]]} {
        dict set upsized [$driver getName] [format %.1f $slew]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  # A buffer stays as it was where sizing it up would take the setup of a
  # register below it under port_move_slack
  set sized 0
  dict for {name slew} $upsized {
    set pins [tree_register_pins [[ord::get_db_block] findInst $name]]
    set before [worst_setup $pins]
    set master [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] $root_buffer
    set after [worst_setup $pins]
    if {$after < $::port_move_slack && $after < $before} {
      replace_cell [get_cells $name] $master
      puts [format "fix: tree buffer %s with a %s ps edge stays, a larger one leaves %.1f ps of setup below it" \
        $name $slew $after]
      continue
    }
    puts "fix: tree buffer $name with a $slew ps edge sized up to $root_buffer"
    incr sized
  }
  puts "fix: $sized tree buffers sized up"

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set moved 0
  foreach inst [port_registers $clock_port] {
    set clock_iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    set offset [expr {[rise_arrival $pin slow] - [dict get $means slow]}]
    if {abs($offset) <= $goal} { continue }
    set error 0.0
    dict for {scene mean} $means {
      set error [expr {$error + abs([rise_arrival $pin $scene] - $mean)}]
    }
    lassign [best_leaf $inst $leaves $means $reach] best best_error best_arrival
    if {$best eq "" || $best_error >= $error} {
      lassign [best_leaf $inst $leaves $means [expr {2 * $reach}]] best best_error best_arrival
    }
    if {$best eq "" || $best_error >= $error} {
      puts [format "fix: %s %.1f ps off the mean, no ungated leaf in reach gains" [$inst getName] $offset]
      continue
    }
    # A register that an input path reaches with little setup to spare, or
    # whose own paths have little, stays where the move would eat it. A move
    # that gives a side setup is never held back by it.
    set shift [expr {$best_arrival - [rise_arrival $pin slow]}]
    set capture [get_property [get_pins [$inst getName]/D] slack_max]
    set launch [get_property [get_pins [$inst getName]/QN] slack_max]
    if {($shift < 0 && $capture + $shift < $::port_move_slack)
        || ($shift > 0 && $launch - $shift < $::port_move_slack)} {
      puts [format "fix: %s %.1f ps off the mean, stays: a move of %.1f ps leaves %.1f ps of setup in and %.1f ps out" \
        [$inst getName] $offset $shift [expr {$capture + $shift}] [expr {$launch - $shift}]]
      continue
    }
    set home [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $best
    dict set touched [$home getName] 1
    dict set touched [$best getName] 1
    incr moved
    puts [format "fix: %s %.1f ps off the mean, moved from %s to %s (%.1f ps off the means there, %.1f before)" \
      [$inst getName] $offset [$home getName] [$best getName] $best_error $error]
  }
  puts "fix: $moved port registers moved"
  set ::port_registers_moved $moved

  # A leaf that clocks mostly port registers (spare flops aside) and clocks
  # them early on average gets one delay buffer (leaf_delay_buffer) ahead of
  # its own buffer, which moves the whole leaf later: on the top's routed
  # tree the south station and the core reset synchronizer came 20 to 45
  # ps early, with no later leaf in reach. A level enables it by setting
  # leaf_early_limit.
  if {![info exists ::leaf_early_limit]} {
    return [dict keys $touched]
  }
  set ports [dict create]
  foreach inst [port_registers $clock_port] {
    dict set ports [$inst getName] 1
  }
  set delayed 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    if {[info exists ::leaf_repair_skip] && [string match $::leaf_repair_skip [$net getName]]} { continue }
    set offsets {}
    set others 0
    foreach sink $sinks {
      if {[$sink getNet] ne $net} { continue }
      set name [[$sink getInst] getName]
      if {[string match spare_* $name]} { continue }
      if {![dict exists $ports $name]} { incr others; continue }
      lappend offsets [expr {[rise_arrival [get_pins $name/CLK] slow] - [dict get $means slow]}]
    }
    if {[llength $offsets] == 0 || $others > [llength $offsets]} { continue }
    set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$average > -$::leaf_early_limit} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUFx* [[$driver getMaster] getName]]} { continue }
    set input [[$driver findITerm A] getNet]
    lassign [inst_center $driver] dx dy
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set name "clock_late_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]"
    dict set touched [$input getName] 1
    insert_buffer -buffer_cell $::leaf_delay_buffer -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
      -buffer_name ${name}_buffer -net_name $name
    dict set touched $name 1
    incr delayed
    puts [format "fix: leaf %s of %d port registers, %.1f ps early on average, delayed" \
      [$net getName] [llength $offsets] [expr {-$average}]]
  }
  puts "fix: $delayed early leaves delayed"
  return [dict keys $touched]
}

# A hardened block's mean register latency, taken as the middle of the
# minimum and maximum clock tree paths of its view at the given clock edge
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

# ----------------------------------------------------------------------------
# Leaf skew
# ----------------------------------------------------------------------------
# Every clock net that drives register clock pins, behind clock gates too,
# with its driver and the registers' mean offset from the clock's mean
# arrival at the slow corner
proc register_leaves {clock_port} {
  set mean [mean_clock_arrival $clock_port slow]
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver ""
    set offsets {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { continue }
      if {[string match spare_* [$inst getName]]} { continue }
      set pin [get_pins [$inst getName]/CLK]
      if {$clock_port ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} { continue }
      lappend offsets [expr {[rise_arrival $pin slow] - $mean}]
    }
    if {$driver eq "" || [llength $offsets] == 0} { continue }
    lappend leaves [list $net $driver [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [llength $offsets]]
  }
  return $leaves
}

# Leaves whose registers come early by more than early_limit on average get
# one delay buffer ahead of their driver. Leaves late by more than
# late_limit mostly hang below a clock gate with a slow edge (ICGx1 driving
# its subtree's first buffer, 80 to 100 ps on the bank's routed tree): the
# gates and buffers above such a leaf whose edge is slower than slew_limit
# are sized up (ICG* to gate_size, BUFx* to buffer_size), each kept only
# where the leaf then comes earlier. Returns the nets to route again.
proc leaf_skew_repair {clock_port early_limit late_limit slew_limit delay_buffer gate_size buffer_size} {
  set touched {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set delayed 0
  set sized 0
  set tried [dict create]
  foreach leaf [lsort -real -index 2 [register_leaves $clock_port]] {
    lassign $leaf net driver offset count
    if {[info exists ::leaf_repair_skip] && [string match $::leaf_repair_skip [$net getName]]} { continue }
    set master [[$driver getMaster] getName]
    if {$offset < -$early_limit} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set source [[$driver findITerm $input] getNet]
      if {$source eq "NULL"} { continue }
      lassign [inst_center $driver] dx dy
      set name "clock_even_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]"
      lappend touched [$source getName] $name
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$driver getName]/$input] \
        -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
        -buffer_name ${name}_buffer -net_name $name
      $driver setDoNotTouch $held
      incr delayed
      puts [format "clock: leaf %s of %d registers %.1f ps early, delayed" [$net getName] $count [expr {-$offset}]]
      continue
    }
    if {$offset <= $late_limit} { continue }
    set sink [get_pins [$driver getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set cell $driver
    for {set level 0} {$level < 4 && $cell ne ""} {incr level} {
      set name [$cell getName]
      set old [[$cell getMaster] getName]
      set gate [string match ICG* $old]
      set out [expr {$gate ? "GCLK" : "Y"}]
      set in [expr {$gate ? "CLK" : "A"}]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $old -> vt]} { break }
      set new [expr {$gate ? "${gate_size}_ASAP7_75t_$vt" : "${buffer_size}_ASAP7_75t_$vt"}]
      if {($gate || [string match BUFx* $old]) && $old ne $new && ![dict exists $tried $name]
          && [get_property [get_pins $name/$out] slew_max] > $slew_limit} {
        dict set tried $name 1
        set before [rise_arrival $sink slow]
        set held [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        replace_cell [get_cells $name] $new
        $cell setDoNotTouch $held
        if {[rise_arrival $sink slow] < $before - 1.0} {
          lappend touched [[[$cell findITerm $out] getNet] getName] [[[$cell findITerm $in] getNet] getName]
          incr sized
          puts [format "clock: leaf %s of %d registers %.1f ps late, %s sized up to %s" \
            [$net getName] $count $offset $name $new]
        } else {
          $cell setDoNotTouch 0
          replace_cell [get_cells $name] $old
          $cell setDoNotTouch $held
        }
      }
      set up [[$cell findITerm $in] getNet]
      set cell ""
      foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
      }
    }
  }
  puts "clock: $delayed early leaves delayed, $sized tree cells sized up for late leaves"
  return $touched
}

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# Each bank pin is brought to the top's mean register arrival less the
# bank's view latency and less EARLY: an early one gets delay buffers beside
# it, named from PREFIX, and a late one loses those of an earlier step.
# Returns the nets to route again.
proc bank_clock_balance {early prefix {even 0}} {
  global bank_dir bank_master view_edge clock_port sram_clock_pin bank_delay_buffer bank_delay_limit
  set block [ord::get_db_block]
  set arrivals {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set latency [view_tree_latency $bank_dir/${bank_master}_slow.lib $view_edge]
  set mean [mean_clock_arrival $clock_port slow]
  set goal [expr {$mean - $latency - $early}]
  set touched {}
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ne $bank_master} { continue }
    set bank [$inst getName]
    set label [regsub -all {[^A-Za-z0-9_]+} $bank _]
    set pin [get_pins $bank/$sram_clock_pin]
    set arrival [rise_arrival $pin slow]
    set before $arrival
    set step 0.0
    set count 0
    lassign [iterm_point [$inst findITerm $sram_clock_pin]] px py
    # A late pin loses delay buffers of an earlier step, the one nearest the
    # pin first, each worth its own measured delay, while that brings the
    # pin nearer the goal
    set removed 0
    while {1} {
      set driver [lindex [lmap iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        $iterm getInst
      }] 0]
      if {![string match "clock_*_${label}_*" [$driver getName]] || [string match "clock_${label}_*" [$driver getName]]} { break }
      set delay [expr {[rise_arrival [get_pins [$driver getName]/Y] slow] - [rise_arrival [get_pins [$driver getName]/A] slow]}]
      if {$arrival - $goal < $delay / 2} { break }
      lappend touched [[[$driver findITerm A] getNet] getName]
      $driver setDoNotTouch 0
      remove_buffers [$driver getName]
      set arrival [expr {$arrival - $delay}]
      incr removed
    }
    # An early pin gets one buffer at a time, each measured, while the next
    # one brings the pin nearer the goal
    while {$removed == 0 && $count < $bank_delay_limit} {
      set gap [expr {$goal - $arrival}]
      if {$gap <= 0 || ($step > 0 && $gap < $step / 2)} { break }
      set name "${prefix}_${label}_$count"
      insert_buffer -buffer_cell $bank_delay_buffer -load_pins $pin \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name "${name}_buffer" -net_name $name
      foreach iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1 }
      }
      set now [rise_arrival $pin slow]
      set step [expr {$now - $arrival}]
      set arrival $now
      incr count
      if {$goal - $arrival < -$step / 2} {
        # One too many: the last buffer goes again
        set driver [lindex [lmap iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
          if {![$iterm isOutputSignal]} { continue }
          $iterm getInst
        }] 0]
        $driver setDoNotTouch 0
        remove_buffers [$driver getName]
        set arrival [expr {$arrival - $step}]
        incr count -1
        break
      }
    }
    # The delay buffer nearest the pin is resized among SIZES to the one that
    # brings the pin nearest the goal, since a whole buffer is some 20 ps
    set sized ""
    if {[info exists ::bank_delay_sizes]} {
      set driver [lindex [lmap iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        $iterm getInst
      }] 0]
      if {[string match "*_${label}_*" [$driver getName]] && ![string match "clock_${label}_*" [$driver getName]]} {
        set old [[$driver getMaster] getName]
        set best $old
        set best_error [expr {abs($arrival - $goal)}]
        $driver setDoNotTouch 0
        foreach size $::bank_delay_sizes {
          replace_cell [get_cells [$driver getName]] $size
          set error [expr {abs([rise_arrival $pin slow] - $goal)}]
          if {$error < $best_error - 0.5} {
            set best $size
            set best_error $error
          }
        }
        replace_cell [get_cells [$driver getName]] $best
        $driver setDoNotTouch 1
        set arrival [rise_arrival $pin slow]
        if {$best ne $old} {
          set sized ", [$driver getName] resized to $best"
          lappend touched [[[$driver findITerm A] getNet] getName]
        }
      }
    }
    lappend touched [[[$inst findITerm $sram_clock_pin] getNet] getName] "clock_$label"
    puts [format "clock: %s pin from %.1f to %.1f ps, goal %.1f ps (mean %.1f less view latency %.1f and %.1f), %d delay buffers added, %d taken off%s" \
      $bank $before $arrival $goal $mean $latency $early $count $removed $sized]
    lappend arrivals $arrival
  }

  # With EVEN, a bank pin that stays more than EVEN after the goal, having
  # no delay buffer left to lose, sets the goal of the others, so that the
  # banks keep one arrival
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$even > 0 && $latest - $goal > $even} {
    puts [format "clock: the latest bank pin stands %.1f ps after the goal, which the others follow" \
      [expr {$latest - $goal}]]
    lappend touched {*}[bank_clock_balance [expr {$mean - $latency - $latest}] ${prefix}_even]
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Held mean arrival
# ----------------------------------------------------------------------------
# The delay buffers named PREFIX*_buffer* ahead of the register tree and the
# root buffer are resized, and the delay buffer nearest the tree taken out
# where a whole buffer is too much, one change at a time while it brings
# the slow corner's mean register arrival nearer GOAL, or, with FAST_GOAL,
# while it brings the worse of the two corners' means nearer its goal.
# Returns the nets to route again.
proc mean_error {clock_port goal fast_goal} {
  set error [expr {abs([mean_clock_arrival $clock_port slow] - $goal)}]
  if {$fast_goal ne ""} {
    set error [expr {max($error, abs([mean_clock_arrival $clock_port fast] - $fast_goal))}]
  }
  return $error
}

proc hold_register_mean {clock_port goal sizes prefix {fast_goal ""}} {
  set block [ord::get_db_block]
  set touched {}
  for {set round 0} {$round < 20} {incr round} {
    set error [mean_error $clock_port $goal $fast_goal]
    if {$error <= 1.0} { break }
    set buffers [lsort -dictionary [lmap inst [$block getInsts] {
      if {![string match ${prefix}*_buffer* [$inst getName]]} { continue }
      $inst getName
    }]]
    if {[llength $buffers] == 0} { break }
    set root [[lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0] getInst]

    # One buffer fewer, by its own delay at each corner
    set best ""
    set best_error $error
    set first [lindex $buffers 0]
    set trial [expr {abs([mean_clock_arrival $clock_port slow] - $goal
      - ([rise_arrival [get_pins $first/Y] slow] - [rise_arrival [get_pins $first/A] slow]))}]
    if {$fast_goal ne ""} {
      set trial [expr {max($trial, abs([mean_clock_arrival $clock_port fast] - $fast_goal
        - ([rise_arrival [get_pins $first/Y] fast] - [rise_arrival [get_pins $first/A] fast])))}]
    }
    if {$trial < $best_error - 0.5} {
      set best [list remove $first]
      set best_error $trial
    }

    # One buffer resized, the root among them
    foreach name [concat $buffers [list [$root getName]]] {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      foreach size $sizes {
        if {$size eq $old} { continue }
        replace_cell [get_cells $name] $size
        set trial [mean_error $clock_port $goal $fast_goal]
        if {$trial < $best_error - 0.5} {
          set best [list resize $name $size]
          set best_error $trial
        }
      }
      replace_cell [get_cells $name] $old
      $inst setDoNotTouch 1
    }
    if {$best eq ""} { break }

    lassign $best action name size
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    lappend touched [$input getName] [$output getName]
    if {$action eq "resize"} {
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] $size
      $inst setDoNotTouch 1
      puts [format "clock: %s resized to %s, mean %.1f ps slow and %.1f ps fast" $name $size \
        [mean_clock_arrival $clock_port slow] [mean_clock_arrival $clock_port fast]]
    } else {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        $iterm disconnect
        $iterm connect $input
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set touched [lrange $touched 0 end-1]
      puts [format "clock: %s taken out, mean %.1f ps slow and %.1f ps fast" $name \
        [mean_clock_arrival $clock_port slow] [mean_clock_arrival $clock_port fast]]
    }
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# The leaf repair leaves spare flops out, and on the bank's routed tree the
# spares at the channels' ends came 17 ps after the latest register (run
# S34). A spare flop further than GOAL from the mean is moved to the
# ungated leaf within reach, or within twice that, that brings it nearest
# the means. Returns the nets to route again.
proc spare_skew_repair {clock_port goal reach_um} {
  set touched {}
  set means [dict create slow [mean_clock_arrival $clock_port slow] \
    fast [mean_clock_arrival $clock_port fast]]
  set leaves [ungated_register_leaves $clock_port]
  set reach [expr {round($reach_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set pin [get_pins [$inst getName]/CLK]
    # A spare of another clock, such as the APB area's, keeps its domain
    if {$clock_port ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} { continue }
    set offset [expr {[rise_arrival $pin slow] - [dict get $means slow]}]
    if {abs($offset) <= $goal} { continue }
    set error 0.0
    dict for {scene mean} $means {
      set error [expr {$error + abs([rise_arrival $pin $scene] - $mean)}]
    }
    lassign [best_leaf $inst $leaves $means $reach] best best_error best_arrival
    if {$best eq "" || $best_error >= $error} {
      lassign [best_leaf $inst $leaves $means [expr {2 * $reach}]] best best_error best_arrival
    }
    if {$best eq "" || $best_error >= $error} {
      puts [format "clock: %s %.1f ps off the mean, no ungated leaf in reach gains" [$inst getName] $offset]
      continue
    }
    lappend touched [[$clock_iterm getNet] getName] [$best getName]
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
    puts [format "clock: %s %.1f ps off the mean, moved to %s (%.1f ps off the means there, %.1f before)" \
      [$inst getName] $offset [$best getName] $best_error $error]
  }
  puts "clock: $moved spare flops moved"
  return $touched
}
