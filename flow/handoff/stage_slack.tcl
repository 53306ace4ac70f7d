# ============================================================================
# stage_slack.tcl : setup slack of each region's register stages
# ============================================================================

source [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/setup.tcl

# The routed level at the slow corner, with its extracted wires and the
# flow's constraints. A stage is a register name without its bit indices,
# and it belongs to the logic region that its registers stand in.
set out_file $::env(STAGE_SLACK)
load_stage final
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.slow.spef
read_flow_sdc
set_propagated_clock [all_clocks]

set regions {}
set in [open $build_dir/spare_regions.tsv]
foreach line [split [read $in] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  lappend regions $line
}
close $in
if {[llength $regions] == 0} {
  error "stage slack: no regions in $build_dir/spare_regions.tsv"
}

# Regions of different clocks may overlap: a register belongs to the first
# listed region of its own clock that holds it
proc region_of {x y clocks} {
  foreach entry $::regions {
    lassign $entry name clock pitch x0 y0 x1 y1
    if {$clock ni $clocks} { continue }
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  return ""
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stages [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [string match spare_* $name]} { continue }
  lassign [inst_center $inst] x y
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_full_name $clock }]
  set region [region_of [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clocks]
  if {$region eq ""} {
    error "stage slack: $name stands in no region"
  }
  set slack [get_property [get_pins $name/D] slack_max]
  if {$slack eq "" || $slack > 1e20} { continue }
  regsub -all {\\?\[[0-9]+\\?\]} $name {} stage
  regsub {\$_[A-Z0-9_]+$} $stage {} stage
  set key [list $region $stage]
  if {![dict exists $stages $key]} {
    dict set stages $key [list 0 $slack]
  }
  lassign [dict get $stages $key] count worst
  dict set stages $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}

set out [open $out_file w]
puts $out "# region\tstage\tregisters\tworst_setup_ps (slow corner, routed, written by flow/handoff/stage_slack.tcl)"
foreach key [lsort -index 1 [lsort -index 0 [dict keys $stages]]] {
  lassign $key region stage
  lassign [dict get $stages $key] count worst
  puts $out [format "%s\t%s\t%d\t%.1f" $region $stage $count $worst]
}
close $out
puts "stage slack: [dict size $stages] stages in [llength [lsort -unique [lmap k [dict keys $stages] {lindex $k 0}]]] regions"
