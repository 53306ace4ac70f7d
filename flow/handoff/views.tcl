# ============================================================================
# views.tcl : tcam_slice LEF abstract and one corner's timing view
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# Each view is written in a session with its corner alone, the banks read
# as their view of the same corner, and from the constraints without the
# port drivers, which the view writer would add to every arc.
set view $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $view]
set macro_libs [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_$view.lib]
set work_dir $::env(HANDOFF_WORK)
set out_dir $::env(HANDOFF_DIR)
set ::writing_timing_views 1
load_stage final

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_extracted_parasitics $work_dir/views_$view.spef
read_flow_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view $work_dir/views_$view.lib

# ----------------------------------------------------------------------------
# Derates of the output arcs
# ----------------------------------------------------------------------------
# The writer takes the constraints' derates into the setup and hold arcs,
# but writes clock-to-output and combinational delays plain. Each of those
# tables is scaled by its path's derated delay over its plain one, late in
# the arc without sdf_cond and early in the arc with it, so that the view
# times its outputs as sign-off does. The typical view is scaled too, as the
# constraints derate every corner, and no view then needs a derate where it
# is read. The writer's own view stays in the work folder for the view
# check's bad case.
set in [open $work_dir/views_$view.lib]
set lines [split [read $in] "\n"]
close $in

# Value lines of each output table, with its pin, related pin, edge and side
proc output_tables {lines} {
  set tables {}
  set output 0
  set start -1
  set index -1
  foreach line $lines {
    incr index
    if {$start >= 0} {
      if {[string first ");" $line] >= 0} {
        lappend tables [list $start $index $key]
        set start -1
      }
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^\s*pin\("([^"]+)"\)} {
        set pin [lindex $match 1]
        set output 0
      }
      {^\s*direction : (\w+);} {
        set output [expr {[lindex $match 1] eq "output"}]
      }
      {^\s*timing\(\)} {
        set related ""
        set type ""
        set side max
      }
      {^\s*related_pin : "([^"]+)";} { set related [lindex $match 1] }
      {^\s*timing_type : (\w+);}     { set type [lindex $match 1] }
      {^\s*sdf_cond :}                { set side min }
      {^\s*cell_(rise|fall)\(} {
        if {!$output} { continue }
        if {$type ni {rising_edge falling_edge combinational} || $related eq ""} {
          error "views: no derate for the $type arc of $pin"
        }
        set key [list $pin $related [lindex $match 1] $side]
        set start [expr {$index + 1}]
      }
    }
  }
  return $tables
}
set tables [output_tables $lines]
if {[llength $tables] == 0} {
  error "views: no output arcs in $work_dir/views_$view.lib"
}

# Derated and plain delays of each table's path
# Clock-to-output delays count from the launching edge, at time 0 for both
# clocks, and combinational ones from the input port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [all_registers -clock $clock -clock_pins]
  }
}
proc path_delay {pin related edge side} {
  if {[dict exists $::clock_ports $related]} {
    set from [dict get $::clock_ports $related]
  } else {
    set from [get_ports $related]
  }
  set path [find_timing_paths -from $from -${edge}_to [get_ports $pin] -path_delay $side]
  if {$path eq ""} {
    error "views: no $side $edge path from $related to $pin"
  }
  set delay [get_property $path arrival]
  if {![dict exists $::clock_ports $related]} {
    set delay [expr {$delay - [get_property [lindex [get_property $path points] 0] arrival]}]
  }
  return $delay
}

set derated {}
foreach table $tables {
  set key [lindex $table 2]
  if {![dict exists $derated $key]} {
    dict set derated $key [path_delay {*}$key]
  }
}
unset_timing_derate
set factors {}
dict for {key delay} $derated {
  set plain [path_delay {*}$key]
  if {$plain <= 0} {
    error "views: plain delay $plain from [lindex $key 1] to [lindex $key 0]"
  }
  dict set factors $key [expr {$delay / $plain}]
}

# Scaled view
proc scale_numbers {line factor} {
  set scaled ""
  set start 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line] {
    append scaled [string range $line $start [expr {[lindex $range 0] - 1}]]
    append scaled [format %.2f [expr {$factor * [string range $line {*}$range]}]]
    set start [expr {[lindex $range 1] + 1}]
  }
  append scaled [string range $line $start end]
}

foreach table $tables {
  lassign $table first last key
  set factor [dict get $factors $key]
  for {set index $first} {$index <= $last} {incr index} {
    lset lines $index [scale_numbers [lindex $lines $index] $factor]
  }
}
set lines [linsert $lines 1 "/* Clock-to-output and combinational delays carry the constraints' derates. */"]
set out [open $out_dir/${design}_$view.lib w]
puts -nonewline $out [join $lines "\n"]
close $out

foreach {side name} {max late min early} {
  set count [llength [lsearch -all -index {2 3} $tables $side]]
  set values [lsort -real [dict values [dict filter $factors script {key factor} {
    expr {[lindex $key 3] eq $side}
  }]]]
  puts [format "views: %d %s tables derated by %.4f to %.4f" $count $name [lindex $values 0] [lindex $values end]]
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# The chip's bumps land on the M9 straps, so the supply pins keep those
# alone. The abstract would also give them the lower rails and stacks,
# which the chip can never reach under the obstruction.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef

  set in [open $work_dir/$design.lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set supply 0
  set keep 1
  set shapes [dict create VDD 0 VSS 0]
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net]} { set supply 1 }
    if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s*LAYER (\S+)} $line -> layer]} { set keep [expr {$layer eq "M9"}] }
    if {$supply && [regexp {^\s*(PORT|END)\s*$} $line]} { set keep 1 }
    if {$supply && [regexp {^\s*RECT\s} $line]} {
      if {$keep} { dict incr shapes $net } else { incr dropped }
    }
    if {$keep} { lappend kept $line }
  }
  dict for {net count} $shapes {
    if {$count == 0} {
      error "abstract: $net keeps no M9 shape"
    }
  }
  puts "abstract: supply pins keep [dict get $shapes VDD] VDD and [dict get $shapes VSS] VSS\
    shapes on M9, $dropped lower shapes left out"
  set out [open $out_dir/$design.lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
