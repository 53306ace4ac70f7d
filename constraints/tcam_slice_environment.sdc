# ============================================================================
# tcam_slice_environment.sdc : derates, drivers and loads of the top
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The action SRAM has a typical view only, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Drivers stand for the chip's repeater nearest each pin. The timing views
# are written with writing_timing_views set to 1, which leaves them out,
# because the view writer would add the clock driver to every arc.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}

set_load  5 [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports {res_valid res_hit res_rule[*] res_action[*] res_tag[*] res_error}]
set_load 10 [get_ports {hv_out[*]}]
