# ============================================================================
# final.tcl : tcam_bank final database, netlist and checks
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage fix
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

global_connect
check_placement
check_constrained
check_macros $macro_orients
check_supplies
save_stage final

# Extraction drops the router's patches, so it follows the saved database.
read_extracted_parasitics $build_dir/final.spef
read_flow_sdc
set_propagated_clock [all_clocks]
report_stage final
