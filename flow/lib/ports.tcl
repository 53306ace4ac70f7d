# ============================================================================
# ports.tcl : input port buffers after repair
# ============================================================================

# An input that still reaches logic straight from its pin after repair gets
# a buffer 1 um inside the pin, so that every port drives a buffer, an
# inverter or a flop. The buffers are held from then on.
proc buffer_input_ports {clock_ports buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set inset [expr {1.0 * $dbu}]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports
        || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMin] <= [$die yMin]} {
      set y [expr {[$box yMax] + $inset}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set y [expr {[$box yMin] - $inset}]
    } elseif {[$box xMin] <= [$die xMin]} {
      set x [expr {[$box xMax] + $inset}]
    } else {
      set x [expr {[$box xMin] - $inset}]
    }
    set name [regsub -all {[^A-Za-z0-9_]+} "port_[$bterm getName]" _]
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name
    incr count
  }
  foreach inst [$block getInsts] {
    if {[string match port_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $count
}
