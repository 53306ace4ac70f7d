# ============================================================================
# place.tcl : tcam_slice placement, scan stitching and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The logic regions lie between the banks and the die's edges: the station
# bands north and south, the spine, the east column with the action SRAMs,
# the west margin, where the wires from the south-west pins climb to the
# spine, and the APB area, which lies on the spine beside the command core,
# on the south band beside the APB pins and in the west margin between
# them, and serves the APB clock's logic there while the others serve the
# core's.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set bank_boxes [lmap inst [macro_insts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  $inst getBBox
}]
set east_x  [expr {[tcl::mathfunc::max {*}[lmap b $bank_boxes {$b xMax}]] / double($dbu)}]
set south_y [expr {[tcl::mathfunc::min {*}[lmap b $bank_boxes {$b yMin}]] / double($dbu)}]
set north_y [expr {[tcl::mathfunc::max {*}[lmap b $bank_boxes {$b yMax}]] / double($dbu)}]
set middle [expr {[$die yMax] / 2}]
set spine_y0 [expr {[tcl::mathfunc::max {*}[lmap b $bank_boxes {
  if {[$b yMax] > $middle} { continue }
  $b yMax
}]] / double($dbu)}]
set spine_y1 [expr {[tcl::mathfunc::min {*}[lmap b $bank_boxes {
  if {[$b yMin] < $middle} { continue }
  $b yMin
}]] / double($dbu)}]
set west_x [expr {[tcl::mathfunc::min {*}[lmap b $bank_boxes {$b xMin}]] / double($dbu)}]
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]

# The APB area on the spine: the placer spreads the APB clock's readback
# logic from the APB registers to the command core, and timing repair
# farther, so the area takes the spine's whole length
set apb_area [list 0 $spine_y0 $east_x $spine_y1]

# Regions of the APB clock overlap those of the core clock: a cell belongs
# to the region of its own clock that holds it
set spare_regions [list \
  [list $apb_region $apb_clock 30 [list $apb_area] "" ""] \
  [list ${apb_region}_pins $apb_clock 30 [list $apb_pins_area] "" ""] \
  [list ${apb_region}_west $apb_clock 30 [list [list 0 $south_y $west_x $spine_y0]] "" ""] \
  [list south $clock_port 60 [list [list 0 0 $east_x $south_y]] "" ""] \
  [list spine $clock_port 30 [list [list 0 $spine_y0 $east_x $spine_y1]] "" ""] \
  [list north $clock_port 60 [list [list 0 $north_y $east_x $die_y]] "" ""] \
  [list east $clock_port 30 [spare_free_rects [list $east_x 0 $die_x $die_y] \
    [spare_blocks $macro_halo $macro_halo]] "" ""] \
  [list west $clock_port 30 [list [list 0 $south_y $west_x $spine_y0] [list 0 $spine_y1 $west_x $north_y]] "" ""]]
insert_spares $spare_regions $macro_halo $macro_halo $scan_enable

set chains [build_scan_chains $scan_chains $scan_band $scan_buffer]
write_scan_chains $build_dir/scan_chains.txt $chains
scan_fix_ends $chains

# ----------------------------------------------------------------------------
# Port input flops
# ----------------------------------------------------------------------------
# A flop that an input port reaches has its setup at the slow corner and
# its hold at the fast corner in one window, which the port's budgets fix
# and the hold padding divides. Run A25 missed setup on the north station
# by 5.2 ps at sign-off, and run A29 on the scan link into the reset stage
# by 0.3 ps. These flops are LVT: against RVT their setup time at the slow
# corner is 11 ps shorter, and their hold time at the fast corner 0.5 ps
# longer. The clocks and the test controls, which reach every flop, are
# left out.
set swapped 0
set db [ord::get_db]
foreach port [all_inputs] {
  if {[get_full_name $port] in $port_flop_skip} { continue }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell]} { continue }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} { continue }
    if {[regexp {^(SDFHx[0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
      incr swapped
    }
  }
}
puts "place: $swapped port input flops on LVT"

scan_enable_tree $scan_enable $scan_tile $scan_enable_buffer

# ----------------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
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
