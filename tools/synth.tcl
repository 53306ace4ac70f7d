# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# Arguments: top, RTL file list, constraints, output folder
lassign $argv top rtl_list sdc_file out_dir
foreach name {top rtl_list sdc_file out_dir} {
  if {[set $name] eq ""} {
    error "usage: gatesyn synth.tcl TOP RTL_LIST SDC OUT_DIR"
  }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first because the first file sets the time unit (ps).
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $rtl_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file

foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Synchronizers stay modules of their own, so that layout can find their
# flops and leave them out of the scan chains.
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}
read_rtl -top $top {*}$sources
link_design $top

# Clock gates are instantiated through a wrapper and must stay, even where
# the enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir $env(SDC_READ_DIR) $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
