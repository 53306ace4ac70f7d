# ============================================================================
# clock.tcl : tcam_bank clock tree and post-tree repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tables off the tree builder
# ----------------------------------------------------------------------------
# The tree builder would put the tables on a macro tree of their own, clocked
# well before the flops, so their clock pins are taken off before the tree
# and joined afterwards to the leaf net of the nearest flop.
set tables {}
foreach inst [macro_insts] {
  set pin [$inst findITerm $apt_clock_pin]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend tables $inst
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[inst_center $inst] $inst]
  }
}
foreach table $tables {
  lassign [inst_center $table] x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop fx fy inst
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  [$table findITerm $apt_clock_pin] connect [[$best findITerm CLK] getNet]
}
puts "clock: [llength $tables] tables joined to the register tree"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
check_constrained
check_supplies
report_stage clock
save_stage clock
