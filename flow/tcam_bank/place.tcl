# ============================================================================
# place.tcl : tcam_bank placement, scan stitching and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# Chains are ordered by where the flops land, so a plain placement comes
# first, and the timing-driven one follows on the stitched netlist.
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each channel and the strip is a logic region of its own, its groups
# members of its placement group. A channel's first group stands back from
# its mouth, where the wires of the channel crowd.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_regions {}
foreach region [[ord::get_db_block] getRegions] {
  set rects [lmap box [$region getBoundaries] {
    list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }]
  set ends [expr {[string match channel_* [$region getName]] ? [list $spare_mouth_gap $spare_end_gap] : ""}]
  lappend spare_regions [list [$region getName] $clock_port 30 $rects "" [$region getName] $ends]
}
set spare_regions [lsort -index 0 $spare_regions]
insert_spares $spare_regions $macro_halo_x $macro_halo_y $scan_enable

# The check reads the strip as the rectangles clear of the bit-position
# tables and their halos: the band below them and the mouths between them.
set bpt_boxes [lsort -real -index 0 [lmap inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $bpt_master} { continue }
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu - $macro_halo_x}] [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
    [expr {double([$box xMax]) / $dbu + $macro_halo_x}]
}]]
set strip [lsearch -inline -index 0 $spare_regions strip]
lassign [lindex $strip 3 0] x0 y0 x1 y1
set low [tcl::mathfunc::min {*}[lmap b $bpt_boxes {lindex $b 1}]]
set rects [list [list $x0 $y0 $x1 $low]]
set left $x0
foreach b $bpt_boxes {
  lassign $b bx0 by0 bx1
  if {$bx0 > $left} { lappend rects [list $left $low $bx0 $y1] }
  set left [expr {max($left, $bx1)}]
}
if {$left < $x1} { lappend rects [list $left $low $x1 $y1] }
set table [open $build_dir/spare_regions.tsv]
set lines [split [string trimright [read $table] "\n"] "\n"]
close $table
set table [open $build_dir/spare_regions.tsv w]
foreach line $lines {
  if {[lindex $line 0] eq "strip"} { continue }
  puts $table $line
}
foreach rect $rects {
  puts $table [format "strip %s %g %.3f %.3f %.3f %.3f" [lindex $strip 1] [lindex $strip 2] {*}$rect]
}
close $table
puts "place: the strip is read as [llength $rects] rectangles clear of the bit-position tables"

set chains [build_scan_chains $scan_chains $scan_band $scan_buffer]
write_scan_chains $build_dir/scan_chains.txt $chains
scan_fix_ends $chains
scan_enable_tree $scan_enable $scan_tile $scan_enable_buffer

# ----------------------------------------------------------------------------
# Channel copies of shared nets
# ----------------------------------------------------------------------------
# A net into the tables of several pairs (write data, shared controls) would
# be joined across the backs of the tables, where M2 to M4 are blocked. Each
# pair gets a buffer of its own at its channel mouth, so every branch enters
# its channel from the strip. The clock is left to the tree builder.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set apt [[ord::get_db] findMaster $apt_master]
set apt_width [expr {double([$apt getWidth]) / $dbu}]
set pair_pitch [expr {2 * $apt_width + $channel_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $apt_master} {
    set mouth_y [expr {double([[$inst getBBox] yMin]) / $dbu - 1.0}]
    break
  }
}
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set by_pair [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $apt_master
        && [[$iterm getMTerm] getName] ne $apt_clock_pin} {
      set pair [expr {int((double([[$inst getBBox] xMin]) / $dbu - $side_margin) / $pair_pitch + 0.001)}]
      dict lappend by_pair $pair "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[dict size $by_pair] < 2} { continue }
  dict for {pair pins} $by_pair {
    set x [expr {$side_margin + $pair * $pair_pitch + $apt_width + $channel_width / 2}]
    set name [regsub -all {[^A-Za-z0-9_]+} "channel_${pair}_[$net getName]" _]
    insert_buffer -buffer_cell $channel_buffer -load_pins [get_pins $pins] \
      -location [list $x $mouth_y] -buffer_name $name -net_name $name
    incr copies
  }
}

# Repair would merge the branches again across the tables, so the channel
# buffers and the nets they drive are kept as they are, and each buffer
# stays in its channel's region.
foreach inst [$block getInsts] {
  if {[regexp {^channel_([0-9]+)_} [$inst getName] -> pair]} {
    [$block findGroup channel_$pair] addInst $inst
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "place: $copies channel copies of shared nets"
adopt_region_cells

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# The placer adds no buffers of its own here, since they would join no
# region and be legalized away from their loads. Repair follows at once.
global_placement -timing_driven -density $place_density -incremental -keep_resize_below_overflow 0
estimate_parasitics -placement
repair_design
adopt_region_cells
repair_timing -setup -setup_margin $setup_margin
adopt_region_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
adopt_region_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------
estimate_parasitics -placement
global_connect
check_constrained
check_macros $macro_orients
check_supplies
report_stage place
save_stage place
