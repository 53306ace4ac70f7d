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

# The legalized buffer is fed from the ungated net that brings the sink pin
# closest to the target arrivals, summed over the scenes of TARGETS (a dict
# of scene and arrival), since a lone buffer and its wire scale apart from
# the tree. The nearest few nets that arrive early enough are tried in turn.
# Returns the error of the best choice, in ps.
proc feed_sink_buffer {buffer sink_pin nets targets candidates} {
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
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set error 0.0
    dict for {scene target} $targets {
      set error [expr {$error + abs([rise_arrival $sink_pin $scene] - $target)}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $source
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "clock: no ungated tree net arrives early enough for [get_full_name $sink_pin]"
  }
  [$buffer findITerm A] connect $best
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
