# ============================================================================
# endpoints.tcl : slack of every endpoint class, by stage
# ============================================================================

# The classes are the register D pins, the macros' input pins (SRAM address,
# data and control, and at the top the banks' request pins), the clock-gate
# enables and the output ports. A group is a register, macro pin bus or
# port bus with its bit indices taken off, and its pipeline cycle comes from
# the stage table of the level (flow/LEVEL/stages.tsv), whose first matching
# pattern wins. A group that no pattern matches fails the report, so that
# every endpoint is counted in some cycle.

proc endpoint_group_name {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc read_stage_table {file} {
  set table {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lassign [split $line "\t"] pattern cycle stage
    if {$stage eq ""} { error "endpoints: $file: line '$line' has no stage" }
    lappend table [list $pattern $cycle $stage]
  }
  close $in
  if {[llength $table] == 0} { error "endpoints: no stage in $file" }
  return $table
}

proc stage_of {table class group} {
  foreach entry $table {
    lassign $entry pattern cycle stage
    if {[string match $pattern "$class:$group"]} { return [list $cycle $stage] }
  }
  return ""
}

# The pin's slack for the check named by field (slack_max or slack_min), or
# "" for an unconstrained pin
proc pin_slack {pin field} {
  set slack [get_property $pin $field]
  if {$slack eq "" || abs($slack) > 1e20} { return "" }
  return $slack
}

proc add_endpoint {groups_var class group slack} {
  upvar 1 $groups_var groups
  if {$slack eq ""} { return }
  set key [list $class $group]
  if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack 0] }
  lassign [dict get $groups $key] count worst failing
  incr count
  if {$slack < 0} { incr failing }
  dict set groups $key [list $count [expr {min($worst, $slack)}] $failing]
}

# endpoint_report FILE STAGE_TABLE FIELD TITLE: writes one line per group,
# then one per cycle and class, and returns the number of failing endpoints
proc endpoint_report {file table_file field title} {
  set table [read_stage_table $table_file]
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} { continue }
    set master [$inst getMaster]
    set mname [$master getName]
    if {[$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} { continue }
        set pin_name [$mterm getName]
        set pin [get_pins -quiet "$name/$pin_name"]
        if {$pin eq "" || [get_property $pin is_clock]} { continue }
        add_endpoint groups macro "[endpoint_group_name $name]/[endpoint_group_name $pin_name]" \
          [pin_slack $pin $field]
      }
    } elseif {[regexp {^ICG} $mname]} {
      foreach pin_name {ENA SE} {
        set pin [get_pins -quiet "$name/$pin_name"]
        if {$pin eq ""} { continue }
        add_endpoint groups gate "[endpoint_group_name $name]/$pin_name" [pin_slack $pin $field]
      }
    } elseif {[regexp {^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)} $mname]} {
      set pin [get_pins -quiet "$name/D"]
      if {$pin eq ""} { continue }
      add_endpoint groups flop [endpoint_group_name $name] [pin_slack $pin $field]
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} { continue }
    add_endpoint groups output [endpoint_group_name [get_full_name $port]] [pin_slack $port $field]
  }

  set cycles [dict create]
  set unmapped {}
  set out [open $file w]
  puts $out "# $title"
  puts $out "# written by flow/lib/endpoints.tcl; slack in ps, from the pins' $field"
  puts $out "\[groups\]"
  puts $out "# cycle\tstage\tclass\tgroup\tendpoints\tfailing\tworst_ps"
  set lines {}
  foreach key [dict keys $groups] {
    lassign $key class group
    lassign [dict get $groups $key] count worst failing
    set where [stage_of $table $class $group]
    if {$where eq ""} {
      lappend unmapped "$class:$group"
      continue
    }
    lassign $where cycle stage
    lappend lines [list $cycle $stage $class $group $count $failing $worst]
    set ckey [list $cycle $stage $class]
    if {![dict exists $cycles $ckey]} { dict set cycles $ckey [list 0 0 $worst] }
    lassign [dict get $cycles $ckey] ccount cfail cworst
    dict set cycles $ckey [list [expr {$ccount + $count}] [expr {$cfail + $failing}] \
      [expr {min($cworst, $worst)}]]
  }
  foreach line [lsort -real -index 6 $lines] {
    lassign $line cycle stage class group count failing worst
    puts $out [format "%s\t%s\t%s\t%s\t%d\t%d\t%.1f" $cycle $stage $class $group $count $failing $worst]
  }
  puts $out "\[cycles\]"
  puts $out "# cycle\tstage\tclass\tendpoints\tfailing\tworst_ps"
  set total_fail 0
  foreach key [lsort -index 0 -dictionary [dict keys $cycles]] {
    lassign $key cycle stage class
    lassign [dict get $cycles $key] count failing worst
    incr total_fail $failing
    puts $out [format "%s\t%s\t%s\t%d\t%d\t%.1f" $cycle $stage $class $count $failing $worst]
  }
  if {[llength $unmapped] > 0} {
    puts $out "\[unmapped\]"
    foreach group [lsort $unmapped] { puts $out $group }
    close $out
    error "endpoints: [llength $unmapped] groups match no stage of $table_file, such as [lindex $unmapped 0]"
  }
  puts $out "\[result\]"
  puts $out "failing $total_fail"
  close $out
  return $total_fail
}
