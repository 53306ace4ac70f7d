# ============================================================================
# eco.tcl : tcam_slice change applied to a stage database
# ============================================================================

source [file dirname [info script]]/setup.tcl

# ECO_FROM names the stage to start from and ECO_SCRIPT the change, a list
# of netlist and placement edits in OpenROAD's commands.
load_stage $::env(ECO_FROM)
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$::env(ECO_FROM) ne "floorplan" && $::env(ECO_FROM) ne "place"} {
  set ::clock_tree_built 1
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

source $::env(ECO_SCRIPT)

estimate_parasitics -placement
adopt_region_cells
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
check_constrained
check_macros $macro_orients
check_supplies
report_stage eco
save_stage eco
