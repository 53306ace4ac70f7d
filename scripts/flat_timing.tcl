# ============================================================================
# flat_timing.tcl : flat timing of tcam_slice with its four banks
# ============================================================================

source [file normalize [file dirname [info script]]/../flow/lib/kit.tcl]

set mode          $::env(FLAT_MODE)
set view          $::env(FLAT_CORNER)
set corner        [dict get {slow SS fast FF} $view]
set top_netlist   $::env(FLAT_TOP_NETLIST)
set bank_netlist  $::env(FLAT_BANK_NETLIST)
set top_spef      $::env(FLAT_TOP_SPEF)
set bank_spef     $::env(FLAT_BANK_SPEF)
set spef_banks    $::env(FLAT_SPEF_BANKS)
set sdc_file      $::env(FLAT_SDC)
set report_file   $::env(FLAT_REPORT)
set banks         {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_tables   {fakeram_256x128 fakeram_32x46}
set top_tables    {fakeram_256x64}
set skew_share    0.05
set path_limit    32
set_thread_count  $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Report and faults
# ----------------------------------------------------------------------------
set paths_file [file rootname $report_file].paths.rpt
set summary_file [file rootname $report_file].sum
file mkdir [file dirname $report_file]
file delete -force $report_file $paths_file $summary_file
set report [open $report_file w]
set faults {}

proc line {text} {
  puts $::report $text
  puts $text
}

proc section {name} {
  line ""
  line "\[$name\]"
}

proc fault {text} {
  lappend ::faults $text
  line "FAIL  $text"
}

proc finish {} {
  section result
  if {[llength $::faults] == 0} {
    line "result pass"
  } else {
    line "result fail, [llength $::faults] faults"
  }
  close $::report
  set out [open $::summary_file w]
  puts $out $::summary
  close $out
  if {[llength $::faults] > 0} {
    error "flat timing: $::mode $::view fails: [join $::faults {; }]"
  }
}

proc ps {value} {
  return [format %.1f $value]
}

line [format "%-16s %s" design "tcam_slice, every bank slot linked to its routed netlist"]
line [format "%-16s %s" mode $mode]
line [format "%-16s %s (%s)" corner $view $corner]
set summary "$mode $view: not timed"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
section inputs
foreach {label file} [list "top netlist" $top_netlist "bank netlist" $bank_netlist \
    "top SPEF" $top_spef "bank SPEF" $bank_spef SDC $sdc_file] {
  if {$file eq "" || ![file isfile $file]} {
    line [format "%-16s %s" $label $file]
    fault "$label '$file' is missing"
  } else {
    line [format "%-16s %s (written %s)" $label $file \
      [clock format [file mtime $file] -format "%Y-%m-%d %H:%M UTC" -gmt 1]]
  }
}
line [format "%-16s %s" "bank SPEF on" $spef_banks]
if {![file isfile $top_netlist] || ![file isfile $bank_netlist] || ![file isfile $sdc_file]} {
  finish
}

set macro_libs {}
foreach master [concat $bank_tables $top_tables] {
  lappend macro_libs [kit_macro_lib $master]
}
read_kit_liberty $corner {LVT RVT SLVT} $macro_libs
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier tcam_slice

# Every slot must hold the whole bank netlist, not a box
foreach bank $banks {
  set cells [get_cells -quiet $bank/*]
  line [format "%-16s %d cells" $bank [llength $cells]]
  if {[llength $cells] < 1000} {
    fault "$bank is not linked to the bank netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
section annotation
proc read_parasitics {} {
  if {[file isfile $::top_spef]} {
    read_spef $::top_spef
  }
  if {[file isfile $::bank_spef]} {
    foreach bank $::spef_banks {
      read_spef -path $bank $::bank_spef
    }
  }
}
# A SPEF of another netlist shows only in the reader's warnings (a net or
# pin it has no match for, another design), so each of those is a fault.
utl::teeStringBegin
set read_error [catch {read_parasitics} message]
set text [utl::teeStringEnd]
if {$read_error} {
  fault "SPEF read stopped: $message"
}
set mismatches [regexp -all -line -inline {^.*(has no pin|has no node|not found|is for design|no net).*$} $text]
foreach {row detail} [lrange $mismatches 0 19] {
  line "FAIL  $row"
}
if {[llength $mismatches] > 0} {
  fault "[expr {[llength $mismatches] / 2}] SPEF lines match nothing in the netlist"
} else {
  line "every net and pin of the SPEF files matches the netlist"
}

# The report lists the unannotated drivers, then those annotated in part.
# Every driver is counted against the bank it lies in, or the top. A driver
# whose net has no load (a spare adder output, an unused port) has no wire
# to extract and is counted apart.
proc dangling {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $object] == 0} { return 0 }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] == 0} { return 1 }
  set pins [llength [get_pins -quiet -of_objects $net]]
  set ends [expr {$pins + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends <= 1}]
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set counts [dict create]
foreach scope [concat top $banks] {
  dict set counts $scope {none 0 part 0 dangling 0}
}
set kind ""
set unparsed 0
foreach row [split $text "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $row -> total]} {
    set kind none
    dict set totals none $total
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $row -> total]} {
    set kind part
    dict set totals part $total
  } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $row -> pin]} {
    set scope top
    regexp {^(u_bank[0-3])/} $pin -> scope
    if {$kind eq "none" && [dangling $pin]} {
      dict with counts $scope { incr dangling }
    } else {
      dict with counts $scope { incr $kind }
    }
  } elseif {[string trim $row] ne ""} {
    incr unparsed
  }
}
set listed [dict create none 0 part 0]
dict for {scope count} $counts {
  dict incr listed none [expr {[dict get $count none] + [dict get $count dangling]}]
  dict incr listed part [dict get $count part]
}
if {$unparsed > 0 || ![info exists totals] || $totals ne $listed} {
  fault "annotation report: $unparsed lines unparsed or a count missing"
} else {
  line [format "%-16s %12s %12s %12s" scope unannotated "in part" "no load"]
  dict for {scope count} $counts {
    line [format "%-16s %12d %12d %12d" $scope [dict get $count none] [dict get $count part] \
      [dict get $count dangling]]
    if {[dict get $count none] > 0 || [dict get $count part] > 0} {
      fault "$scope has [dict get $count none] drivers without parasitics and [dict get $count part] in part"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The timer only warns where a name in the SDC fits nothing, so its text is
# held and every such line is a fault. The port budgets count from the mean
# arrival over the registers of both levels, once the tree is built.
section constraints
set ::clock_tree_built 1
utl::teeStringBegin
set read_error [catch {read_sdc $sdc_file} message]
set text [utl::teeStringEnd]
if {$read_error} {
  fault "SDC read stopped: $message"
  finish
}
set misses 0
foreach row [split $text "\n"] {
  if {[regexp {not found|does nothing|has the other direction} $row]} {
    fault "SDC matches nothing: $row"
    incr misses
  } elseif {[regexp {WARNING|ERROR} $row]} {
    line "note  $row"
  }
}
if {$misses == 0} {
  line "every name and list of the SDC matches an object"
}
if {[info exists ::core] && [lindex $::core 2] eq "-reference_pin"} {
  line "core port budgets count from the arrival at [get_full_name [lindex $::core 3]]"
} else {
  fault "the core port budgets have no reference pin at the mean arrival"
}
set_propagated_clock [all_clocks]

# The SDC sets port loads, which the timer takes into the wires of those
# nets only when the parasitics are read again
read_parasitics

utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints]
set text [utl::teeStringEnd]
if {$clean && ![regexp {unconstrained endpoints} $text]} {
  line "check_setup clean, no unconstrained endpoint"
} else {
  fault "check_setup: [lindex [split [string trim $text] "\n"] 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc report_value {command pattern} {
  with_output_to_variable text { {*}$command }
  if {![regexp $pattern $text -> value]} {
    fault "no figure in '$command': [string trim $text]"
    return NaN
  }
  return $value
}

proc table_slack {side delay} {
  set ends [sta::find_timing_paths $side $::table_insts -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fault "no path $side a bank table"
    return NaN
  }
  return [ps [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc slack_figures {} {
  set figures [dict create]
  foreach side {from to} {
    dict set figures setup_$side [table_slack -$side max]
    dict set figures hold_$side [table_slack -$side min]
  }
  dict set figures setup_wns [report_value {report_worst_slack -max -digits 2} {worst slack max (\S+)}]
  dict set figures setup_tns [report_value {report_tns -max -digits 2} {tns max (\S+)}]
  dict set figures setup_failing [sta::endpoint_violation_count max]
  dict set figures hold_wns [report_value {report_worst_slack -min -digits 2} {worst slack min (\S+)}]
  dict set figures hold_tns [report_value {report_tns -min -digits 2} {tns min (\S+)}]
  dict set figures hold_failing [sta::endpoint_violation_count min]
  return $figures
}

proc check_slack {label figures} {
  line [format "%-34s %10s %10s %8s" $label "WNS ps" "TNS ps" failing]
  foreach check {setup hold} {
    set wns [dict get $figures ${check}_wns]
    set tns [dict get $figures ${check}_tns]
    set failing [dict get $figures ${check}_failing]
    line [format "  %-32s %10s %10s %8d" $check $wns $tns $failing]
    if {![string is double -strict $wns] || $wns < 0 || $failing > 0} {
      fault "$label: $check slack $wns ps, $failing failing endpoints"
    }
  }
  foreach check {setup hold} {
    foreach side {from to} {
      line [format "  %-32s %10s" "$check, $side a bank table" [dict get $figures ${check}_$side]]
    }
  }
}

section slack
set table_insts {}
foreach bank $banks {
  foreach cell [get_cells $bank/*] {
    if {[get_property $cell ref_name] in $bank_tables} { lappend table_insts $cell }
  }
}
line "[llength $table_insts] bank tables"
set figures [slack_figures]
check_slack "as constrained" $figures

# The tables have a typical view only. The top's SDC derates its own SRAM
# by 10% but not the bank tables, which the bank's SDC does, so the check
# is repeated with that derate on the tables in every slot.
set table_cells [get_lib_cells [lmap master $bank_tables {string cat */ $master}]]
set_timing_derate -cell_delay -early 0.90 $table_cells
set_timing_derate -cell_delay -late  1.10 $table_cells
set derated [slack_figures]
check_slack "bank tables derated by 10%" $derated
if {[dict get $derated setup_from] != [dict get $figures setup_from]} {
  line "note  the SDC leaves the bank tables at the derate of the cells"
}
set_timing_derate -cell_delay -early 0.95 $table_cells
set_timing_derate -cell_delay -late  1.05 $table_cells

# ----------------------------------------------------------------------------
# Bank boundaries
# ----------------------------------------------------------------------------
# The worst path into, out of and inside each slot, with the full path in
# the paths report.
proc bank_pins {bank direction} {
  set found {}
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] eq $direction && [get_property $pin name] ne "clk"} {
      lappend found $pin
    }
  }
  return $found
}

proc worst_path {label check args} {
  set delay [dict get {setup max hold min} $check]
  set ends [sta::find_timing_paths {*}$args -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fault "$label $check: no path found"
    return
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  line [format "  %-12s %-6s %8s  %s -> %s" $label $check [ps $slack] \
    [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  if {$slack < 0} {
    fault "$label $check slack [ps $slack] ps"
  }
  set out [open $::paths_file a]
  puts $out "# $label, $check"
  close $out
  report_checks {*}$args -path_delay $delay -format full_clock_expanded -digits 1 >> $::paths_file
}

section boundary
line [format "  %-12s %-6s %8s  %s" path check "slack ps" "start -> end"]
foreach check {setup hold} {
  worst_path "any" $check
}
foreach bank $banks {
  set inputs [bank_pins $bank input]
  set outputs [bank_pins $bank output]
  set sequential {}
  foreach cell [get_cells $bank/*] {
    if {[get_property $cell is_sequential] || [get_property $cell is_memory]} { lappend sequential $cell }
  }
  dict set bank_inputs $bank $inputs
  dict set bank_outputs $bank $outputs
  foreach check {setup hold} {
    worst_path "$bank in" $check -through $inputs
    worst_path "$bank out" $check -through $outputs
    worst_path "$bank inside" $check -from $sequential -to $sequential
  }
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# A register's arrival is the mean of the early and late rise at its clock
# pin. Macros and clock gates are no registers here, as at each level, and
# the SRAM clock pins are given apart.
section arrival
set registers [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  set level top
  regexp {^(u_bank[0-3])/} [get_full_name $pin] -> level
  dict set registers [get_full_name $cell] [list [get_name $clocks] $level \
    [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {$unclocked > 0} {
  fault "$unclocked register clock pins carry no single clock"
}

proc arrival_stats {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $count $mean $low $high [expr {$high - $low}]]
}

set clock_means [dict create]
line [format "  %-10s %-10s %7s %8s %8s %8s %8s" clock level count "mean ps" "min ps" "max ps" "skew ps"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set by_level [dict create]
  set all {}
  dict for {cell entry} $registers {
    lassign $entry register_clock level time
    if {$register_clock ne $clock} { continue }
    dict lappend by_level $level $time
    lappend all $time
  }
  if {[llength $all] == 0} {
    fault "no register clock pin is clocked by $clock"
    continue
  }
  dict set by_level all $all
  foreach level [concat top $banks all] {
    if {![dict exists $by_level $level]} { continue }
    lassign [arrival_stats [dict get $by_level $level]] count mean low high spread
    line [format "  %-10s %-10s %7d %8s %8s %8s %8s" $clock $level $count [ps $mean] [ps $low] \
      [ps $high] [ps $spread]]
  }
  dict set clock_means $clock [lindex [arrival_stats $all] 1]
}
set sram_times [dict create]
foreach cell [concat $table_insts [get_cells -filter "ref_name == [lindex $top_tables 0]" *]] {
  set pin [get_pins [get_full_name $cell]/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fault "SRAM clock pin [get_full_name $pin] has no arrival"
    continue
  }
  set level top
  regexp {^(u_bank[0-3])/} [get_full_name $pin] -> level
  dict lappend sram_times $level [expr {($early + $late) / 2.0}]
}
foreach level [concat top $banks] {
  if {![dict exists $sram_times $level]} { continue }
  lassign [arrival_stats [dict get $sram_times $level]] count mean low high spread
  line [format "  %-10s %-10s %7d %8s %8s %8s %8s" "SRAM clk" $level $count [ps $mean] [ps $low] \
    [ps $high] [ps $spread]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port registers are the ends of the paths from and to the top's ports and
# of the paths through every bank pin. Where the launching registers count,
# each end keeps up to path_limit distinct paths, so that every register
# launching into it is seen. An end that fills the limit may hide more,
# which is a fault.
proc path_registers {label limit args} {
  set ends [sta::find_timing_paths {*}$args -path_delay max -group_path_count 1000000 \
    -endpoint_path_count $limit -unique_paths_to_endpoint]
  set found [dict create]
  set per_end [dict create]
  foreach end $ends {
    dict incr per_end [get_full_name [$end pin]]
    foreach pin [list [$end startpoint] [$end pin]] {
      if {[get_property $pin is_port]} { continue }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::registers $cell]} {
        dict set found $cell 1
      }
    }
  }
  dict for {pin count} $per_end {
    if {$limit > 1 && $count >= $limit} {
      fault "$label: $pin holds $count paths, the search limit"
      break
    }
  }
  return [dict keys $found]
}

section port-registers
set inputs {}
foreach port [all_inputs] {
  if {![get_property $port is_clock]} { lappend inputs $port }
}
set found [concat [path_registers "top inputs" 1 -from $inputs] \
  [path_registers "top outputs" $path_limit -to [all_outputs]]]
foreach bank $banks {
  lappend found {*}[path_registers "$bank in" $path_limit -through [dict get $bank_inputs $bank]]
  lappend found {*}[path_registers "$bank out" $path_limit -through [dict get $bank_outputs $bank]]
}
set port_registers [dict create]
foreach cell $found {
  dict set port_registers $cell 1
}

set worst_offset 0.0
line [format "  %-10s %-10s %7s %8s %8s %8s %10s  %s" clock level count "mean ps" "min ps" "max ps" \
  "offset ps" "furthest register"]
foreach clock [dict keys $clock_means] {
  set mean [dict get $clock_means $clock]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$skew_share * $period}]
  set over 0
  set checked 0
  foreach level [concat top $banks] {
    set times {}
    set worst_gap -1
    set worst_pin ""
    dict for {cell flag} $port_registers {
      lassign [dict get $registers $cell] register_clock register_level time pin
      if {$register_clock ne $clock || $register_level ne $level} { continue }
      lappend times $time
      incr checked
      set gap [expr {abs($time - $mean)}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_pin $pin
        set worst_time $time
      }
      if {$gap > $limit} {
        incr over
        if {$over <= 10} {
          line [format "FAIL  %s at %s ps, %s ps from the %s mean of %s ps, over %s ps" \
            $pin [ps $time] [ps [expr {$time - $mean}]] $clock [ps $mean] [ps $limit]]
        }
      }
    }
    if {[llength $times] == 0} { continue }
    lassign [arrival_stats $times] count average low high spread
    line [format "  %-10s %-10s %7d %8s %8s %8s %10s  %s" $clock $level $count [ps $average] [ps $low] \
      [ps $high] [ps [expr {$worst_time - $mean}]] $worst_pin]
    if {$clock eq "clk" && $worst_gap > $worst_offset} { set worst_offset $worst_gap }
  }
  line [format "  %-10s limit %s ps (%.0f%% of %s ps) around the mean of %s ps" $clock [ps $limit] \
    [expr {100 * $skew_share}] [ps $period] [ps $mean]]
  if {$checked == 0} {
    fault "no port register on $clock"
  } elseif {$over > 0} {
    fault "$over port registers of $clock lie more than [ps $limit] ps from the mean"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set clk_all {}
dict for {cell entry} $registers {
  if {[lindex $entry 0] eq "clk"} { lappend clk_all [lindex $entry 2] }
}
lassign [arrival_stats $clk_all] count mean low high spread
set summary [format [join {"%s %s: setup %s ps (TNS %s, %d failing), hold %s ps (%d failing),"
  "tables at 10%%: setup %s hold %s, clk arrival %s ps (%s to %s),"
  "port registers within %s ps of the mean, %s"}] \
  $mode $view [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_failing] \
  [dict get $figures hold_wns] [dict get $figures hold_failing] [dict get $derated setup_wns] \
  [dict get $derated hold_wns] [ps $mean] [ps $low] [ps $high] [ps $worst_offset] \
  [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]]
line ""
line $summary
finish
