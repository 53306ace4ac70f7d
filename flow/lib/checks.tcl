# ============================================================================
# checks.tcl : macro legality and supply connection checks
# ============================================================================

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro must be fixed, inside the core, off the other macros and in
# one of the orientations given for its master.
proc check_macros {allowed_orients} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
    if {$xl < [$core xMin] || $yl < [$core yMin] || $xh > [$core xMax] || $yh > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[dict exists $allowed_orients $master]} {
      if {[$inst getOrient] ni [dict get $allowed_orients $master]} {
        lappend faults "$name has orientation [$inst getOrient]"
      }
    }
    foreach other $boxes {
      lassign $other other_name oxl oyl oxh oyh
      if {$xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $xl $yl $xh $yh]
  }
  if {[llength $faults] > 0} {
    foreach fault $faults { puts "macro: $fault" }
    error "macros: [llength $faults] illegal macro placements"
  }
  puts "macros: [llength $boxes] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {{grid_options {}}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    foreach pin [lrange $open 0 19] { puts "supply: $pin is not connected" }
    error "supplies: [llength $open] supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$grid_options
  }
  puts "supplies: every supply pin connected"
}
