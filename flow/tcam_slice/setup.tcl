# ============================================================================
# setup.tcl : tcam_slice settings by stage
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
foreach library {kit stage checks report scan clock ports spares} {
  source $flow_dir/lib/$library.tcl
}

set design          tcam_slice
set build_dir       $::env(BUILD_DIR)
set bank_dir        $::env(BANK_DIR)
set sdc_file        $::env(FLOW_SDC)
set corner          SS
set timing_corners  {slow SS fast FF}
set vts             {LVT RVT SLVT}
set_thread_count    $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set bank_master     tcam_bank
set action_master   fakeram_256x64
set macro_lefs      [list [kit_macro_lef $action_master] $bank_dir/$bank_master.lef]
set macro_libs      [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_slow.lib]
set macro_corner_libs [dict create \
  slow [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_slow.lib] \
  fast [list [kit_macro_lib $action_master] $bank_dir/${bank_master}_fast.lib]]
set macro_orients   [dict create $bank_master {R0 MX} $action_master {R0 MX}]
set action_low      *low*
set sram_clock_pin  clk
set port_flop_skip  {clk apb_pclk scan_en scan_mode}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Margins, slots and pin groups are those of the top floorplan in the
# specification (sections 5.4 and 5.5). Bank origins step by 0.432 um, a
# whole number of sites (0.054) and of M5 tracks (0.048), so the banks' rows
# and pins stay on the top's grids.
set west_margin       5.0
set column_gap        10.0
set east_column       25.0
set east_margin       2.28
set south_band        8.1
set spine_height      17.01
set north_band        5.13
set bank_step         0.432
set macro_halo        1.0
set tap_distance      25

# The APB area: the APB completer and its synchronizers stand where the
# placer puts them, on the spine between the west end and the command
# core, their pins' buffers at the west end of the south band, with the
# wires between them in the west margin, and the buffers of the wires that
# drop from the spine to the APB pins over the south-west bank, in the
# south band under it.
set apb_clock         apb_pclk
set apb_region        apb
set apb_pins_area     {0 0 310.014 8.1}
set key_mouth         24.0
set spare_footprint   {2.7 1.08}

set hv_first_x        60.0
set hv_pitch          0.896
set hv_layer          M7
set south_first_x     3.0
set south_pitch       0.48
set south_layer       M5
set side_pitch        0.256
set side_layer        M6


# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_layer         M7
set strap_pitch       5.4
# Every M8 strap takes a via stack down to each M5 strap it crosses, which
# blocks M6 and M7 under it, so M8 keeps to an 8 um pitch (at 6 um the
# spine's M6 overflowed by 357 tracks). M9 takes no stacks and is as wide
# as its spacing rule allows at that pitch.
set m8_width          1.6
set m8_spacing        2.4
set m8_pitch          8.0
set m9_width          3.0
set m9_spacing        1.0
set m9_pitch          8.0
set mesh_offset       1.0
set stack_cut_pitch   0.156


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 7 run through the top's core flops into bank 0, on through
# the banks as the RTL joins them, and from bank 3 through the south
# station to their ports. Chain 8 holds the APB domain.
set scan_enable       scan_en
set scan_exclude      {tcam_sync2* tcam_reset_sync*}
set scan_chains       {{clk 8 0 stations {u_bank0 u_bank1 u_bank2 u_bank3}}
                       {apb_pclk 1 8 loops {}}}
set scan_buffer       BUFx2_ASAP7_75t_L
set scan_band         5.0
set scan_tile         40.0
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_station_reach 10.0
set scan_block_chains $bank_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.5
set setup_margin      20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    30
set clock_split_length 110
set clock_split_buffer BUFx12_ASAP7_75t_L
set clock_port        clk
set sink_clock_buffer BUFx4_ASAP7_75t_L
set sink_candidates   6
set bank_delay_buffer BUFx4_ASAP7_75t_L
set bank_delay_limit  10
set bank_early_share  0.03
set bank_feed_buffer  BUFx12_ASAP7_75t_L
set bank_feed_step    90.0
set register_delay_buffer BUFx4_ASAP7_75t_L
set register_delay_limit  12
set register_delay_sizes  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                           BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The parent balances its tree against the slice's insertion delay, so the
# registers wait for a held mean arrival rather than for the latest bank.
# They are release 3.0's means at the tree stage and on the routed tree (run
# A13), which sign-off read as 663.0 ps (run S31).
set register_mean_goal 713.1
set register_mean_routed_goal 650.1
set view_edge         20
set hold_margin       5
# Registers move only within 11.7 ps of the limit (5% of the period, 38.5
# ps at 769.23 ps) or past it: the south station's registers lie 20 to 31 ps
# early on the routed tree, and their leaves are delayed as a whole
set port_skew_share   0.05
set port_skew_room    11.7
set port_move_reach   20
set port_move_slack   15
set leaf_early_limit  15
set leaf_delay_buffer BUFx4_ASAP7_75t_L
set branch_slew_limit 50
# Leaves whose registers lie more than 18 ps off the mean, either way
set skew_early_limit  18
set skew_late_limit   18
set skew_slew_limit   50
set skew_delay_buffer BUFx4_ASAP7_75t_L
set skew_gate_size    ICGx4
set skew_buffer_size  BUFx12

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set port_buffer       BUFx4f_ASAP7_75t_L
set route_adjustment  0.25
set route_overflow_limit 50
set route_setup_margin 0
set route_slew_margin 5
set route_hold_margin 10
# Hold padding on a port input stage divides one window between setup at
# the slow corner and hold at the fast corner. An RVT delay cell costs 1.93
# times its fast-corner delay at the slow corner and an LVT one 1.76, so the
# top pads with LVT delay cells alone: the north station kept 13 ps of
# window at sign-off with both (run A30).
set kit_hold_cells    [lsearch -all -inline $kit_hold_cells *_L]
set route_iterations  64
set route_threads     8
# Flat timing reads an output's hold against a reference register inside a
# bank, with less of the tree in common than the top's own reference, and
# took up to 18 ps off the top's hold at the scan and result outputs (run
# A10); the trim still takes setup-critical paths down to trim_hold_goal
set fix_hold_margin   20
# Sign-off's own extraction read the bank's worst path 11 ps slower than the
# flow's (run S27), and the fix stage's own reroute takes a few more, so the
# last repair aims at 20 ps
set fix_setup_margin  20
# The trim's hold estimate read up to 11 ps high against the rerouted key
# port registers in flat timing (runs A01, A02), so it keeps 18 ps for the
# 5 ps aimed at there
set trim_hold_goal    18
set trim_station_goal 12
set north_station_pins {u_header_stations.north*/D}
set trim_setup_goal   90
set fill_cells        {}
foreach vt {L R SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# West margin
# ----------------------------------------------------------------------------
# The margin between the west edge and the banks, less its piece beside
# the spine, as boxes in um. The placer keeps logic out of it softly, since
# the tree builder needs its rows for its trunk to the spine.
proc west_margin_boxes {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} { lappend boxes [$inst getBBox] }
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] / double($dbu)}]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set low [expr {[tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] / double($dbu)}]
  set high [expr {[tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] / double($dbu)}]
  set spine_low [expr {[tcl::mathfunc::max {*}[lmap b $boxes {
    if {[$b yMax] > $middle} { continue }
    $b yMax
  }]] / double($dbu)}]
  set spine_high [expr {[tcl::mathfunc::min {*}[lmap b $boxes {
    if {[$b yMin] < $middle} { continue }
    $b yMin
  }]] / double($dbu)}]
  set spine_mid [expr {($spine_low + $spine_high) / 2}]
  return [list [list 0 $low $west [expr {$spine_mid - $::key_mouth}]] \
               [list 0 [expr {$spine_mid + $::key_mouth}] $west $high]]
}
