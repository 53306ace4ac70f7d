# ============================================================================
# setup.tcl : tcam_bank settings by stage
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
foreach library {kit stage checks report scan clock ports spares} {
  source $flow_dir/lib/$library.tcl
}

set design          tcam_bank
set build_dir       $::env(BUILD_DIR)
set sdc_file        $::env(FLOW_SDC)
set corner          SS
set timing_corners  {slow SS fast FF}
set vts             {LVT RVT SLVT}
set_thread_count    $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set apt_master      fakeram_256x128
set bpt_master      fakeram_32x46
set apt_clock_pin   clk
set macro_lefs      [list [kit_macro_lef $apt_master] [kit_macro_lef $bpt_master]]
set macro_libs      [list [kit_macro_lib $apt_master] [kit_macro_lib $bpt_master]]
set macro_orients   [dict create $apt_master {MY R0} $bpt_master {MY R0}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sizes and margins are those of the bank floorplan in the specification
# (section 5.2, channel width 5.3, pins 5.5). The pin group is widened
# from 49.2 um to 60 um, because the M5 straps take some of its slots.
# The M5 straps stand 2.7 um apart over the strip and 5.4 um over the
# channels, because the clock buffers in the strip dropped 1% of the supply
# through the thin rails at 5.4 um, against a limit of 0.8%.
set start_utilization 52.0
set channel_width     15.0
set side_margin       4.68
set north_margin      4.68
set gutter_height     3.0
set macro_halo_x      1.0
set macro_halo_y      1.0
set bpt_pin_keepout   3.0
set tap_distance      25
set pin_layer         M5
set pin_size          {0.024 0.084}
set pin_table         doc/reference/tcam_bank_pins_3_0.csv
set strap_pitch       2.7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers   M2-M5
set clock_layers    M4-M5
set top_layer       M5
set route_adjustment 0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable       scan_en
set scan_exclude      {tcam_sync2* tcam_reset_sync*}
set scan_chains       {{clk 8 0 loops channel_*}}
set scan_buffer       BUFx2_ASAP7_75t_L
set scan_band         5.0
set scan_tile         40.0
set scan_enable_buffer BUFx12f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.30
set spare_mouth_gap   10.0
set setup_margin      20
set channel_buffer    BUFx4f_ASAP7_75t_L
set port_buffer       BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# With BUFx4 in the trunk the tree came out 30 ps deeper at the slow corner
# (run A15), and the parent balances against the bank's latency.
set clock_port        clk
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    30
set table_clock_buffer BUFx4_ASAP7_75t_L
set table_candidates  6
set hold_margin       5

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set route_overflow_limit 50
set route_setup_margin 0
set route_slew_margin 5
set route_hold_margin 10
set route_iterations  64
set route_threads     8
# The late port registers are the ingress stage's, on input paths with
# thin setup that an earlier clock takes away, so only those within 6.7 ps
# of the limit (5% of the period, 38.5 ps at 769.23 ps) or past it are moved
set port_skew_share   0.05
set port_skew_room    6.7
set port_move_reach   20
set port_move_slack   15
set branch_slew_limit 50
# Leaves whose registers lie more than 18 ps off the mean, either way
set skew_early_limit  18
set skew_late_limit   18
set skew_slew_limit   50
set skew_delay_buffer BUFx4_ASAP7_75t_L
set skew_gate_size    ICGx4
set skew_buffer_size  BUFx12
set fix_hold_margin   5
# Sign-off's own extraction read the bank's worst path 11 ps slower than the
# flow's (run S27), and the fix stage's own reroute takes a few more, so the
# last repair aims at 20 ps
set fix_setup_margin  20
set trim_hold_goal    12
set trim_setup_goal   60
# The parent's flat timing reads hold inside the bank a few picoseconds
# worse than the bank alone, so the stitches keep more
set scan_hold_goal    12
set scan_hold_buffer  HB1xp67_ASAP7_75t_L
set fill_cells        {}
foreach vt {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
