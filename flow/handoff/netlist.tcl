# ============================================================================
# netlist.tcl : physical netlist and typical parasitics of one level
# ============================================================================

source [file dirname [info script]]/../$::env(HANDOFF_LEVEL)/setup.tcl

set out_dir $::env(HANDOFF_DIR)

# Banks at the typical corner
if {[info exists bank_master]} {
  set macro_libs [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_typical.lib]
}
read_kit_liberty TT $vts $macro_libs
read_db $build_dir/final.odb

# Taps, fill and decaps have supply pins alone, so this netlist keeps the
# supply connections with them.
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

# The kit's extraction rules hold one process corner, so the typical file
# carries the same wires as the slow and fast ones.
read_extracted_parasitics $build_dir/final.typical.spef
