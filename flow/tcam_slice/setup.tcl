# ============================================================================
# setup.tcl : tcam_slice settings by stage
# ============================================================================

set flow_dir [file normalize [file dirname [info script]]/..]
foreach library {kit stage checks report scan clock ports spares} {
  source $flow_dir/lib/$library.tcl
}
source $flow_dir/tcam_slice/station.tcl
source $flow_dir/tcam_slice/padding.tcl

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
# The routed goal is release 3.0's mean at sign-off (run S33), which the
# flow now reads on the same extraction. With the north station's own
# branch the routed mean came out 33 ps below the tree stage's estimate
# (run A36, 713.6 and 680.4 ps), against 50 ps in release 3.0 (run A13),
# and the routed stage can only take wait buffers out, so the tree stage
# aims a few picoseconds below.
set register_mean_goal 695.0
set register_mean_routed_goal 663.0
# The fast corner's mean floats with the tree's mix of wire and cells, and
# came out 5.3 ps after release 3.0's 401.5 ps with the slow corner's held
# (run A41), so the routed stage holds the worse of the two
set register_mean_routed_fast_goal 401.5
# The APB tree's mean at sign-off in release 3.0 (run S33, 425.2 and 260.0
# ps) put its views' arcs 5 to 17 ps early, since the rebuilt tree's
# earliest and latest sinks stand further from its mean (run A42), so the
# goal is 10 ps later; at the tree stage it is as much higher as the core
# clock's estimate came out (5%)
set apb_mean_routed_goal      435.2
set apb_mean_routed_fast_goal 270.0
set apb_mean_goal             457.0
set view_edge         20
# North station branch: 64 leaves of 10 registers, so that the branch is a
# whole binary tree, with wires repeated every 90 um and a feed along the
# north edge a row below the registers. The pairing of 54 leaves left the
# six at the east end 20 ps early behind parents with no wire (run A36),
# and repeaters every 60 um put the branch 57 ps late (run A37). The branch
# is balanced as a whole, so the leaf repair leaves its leaves alone.
set north_station_pattern {u_header_stations.north*}
set station_leaf_size    10
set station_leaf_buffer  BUFx4_ASAP7_75t_L
set station_branch_buffer BUFx12_ASAP7_75t_L
set station_wire_step    90.0
set station_feed_y       283.77
set station_early        5.0
# The routed branch came 18 to 21 ps later against the mean than the tree
# stage's estimate (run A38), and the routed stage can add delay buffers
# but has none to take out, so the tree stage aims that much earlier
set station_tree_early   25.0
# The SRAM clock passes its gate, whose rising edge is slower than its
# falling one, so at 30 ps the earliest rising arc came 15 ps and the
# falling one 2.5 ps after release 3.0's (run A42): 36 ps splits them
set sram_clock_early     36.0
set leaf_repair_skip     clock_station_leaf_*
set hold_margin       5
# Registers move only within 11.7 ps of the limit (5% of the period, 38.5
# ps at 769.23 ps) or past it: the south station's registers lie 20 to 31 ps
# early on the routed tree, and their leaves are delayed as a whole. Moved
# to within 12 ps of the mean, 869 registers left their leaves, and port
# registers then broke both the port window and the clock slew limit (run
# S43).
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
set apb_early_limit   30
set skew_slew_limit   50
set skew_delay_buffer BUFx4_ASAP7_75t_L
set skew_gate_size    ICGx4
set skew_buffer_size  BUFx12
# Spare flops move only beyond half the 60 ps skew aim, less 3 ps, since
# each move pads the scan links around the spare again (134 moves at 18 ps
# in run A43). They look for a leaf within 20 um, or 40: hung on leaves up
# to 60 um away, eleven spare clock pins broke the 60 ps clock slew limit
# at the typical corner (runs A44, A45)
set spare_skew_goal   27
set spare_skew_reach  20
# The bank pins stand 6 ps before their goal, where the banks' own earliest
# paths set the views' minimum clk arcs: at the goal those came 8 to 16 ps
# after release 3.0's (run A43), at 18 ps before it 5 to 11 ps ahead (run
# A44), and at 10 ps before it within 7 ps, with 13 ps of setup left into
# the banks (run A45). The last delay buffer at a pin is sized to the goal.
set bank_routed_early 6
# The banks make up 87% of the registers of flat timing, so a bank pin
# left late by its feed while the others stand at the goal moved the mean
# of both levels 10 ps below the top's at the fast corner, which the north
# station's input hold paid for (run A49). Within 3 ps the banks follow the
# latest pin.
set bank_even_limit   3
set bank_delay_sizes  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                       BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}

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
# times its fast-corner delay at the slow corner and an LVT one 1.76. With
# LVT delay cells alone the repair padded with chains of RVT buffers
# instead, 8,950 cells and 4.36 mW (run S37), against 4,722 RVT delay cells
# and 0.89 mW in release 3.0 (run S33). With the north station's leaves at
# the mean its window has room for RVT delay cells again.
set kit_hold_cells    [lsearch -all -inline $kit_hold_cells *_R]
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
# The station's own hold is the same in flat timing, and the flow now reads
# sign-off's hold to 0.2 ps (run C01), but the rerouted padding lost up to
# 4 ps after the trim (runs A41, A45), so the trim keeps 10 ps for the 5 ps
# aimed at
set trim_station_goal 10
set north_station_pins {u_header_stations.north*/D}
set trim_setup_goal   90
# Padding chains merge into the larger RVT delay cells. Merged cells lost
# up to 5 ps of hold to their new routes (run A41), so a merge keeps that
# much over the trim's goal.
set hold_merge_sizes  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_merge_margin 5
# A merge that costs setup stays above this: held at the trim's 90 ps, the
# station's chains, whose RVT delay cells cost more at the slow corner than
# the buffers they replace, could not merge (run A42), and at 30 ps a scan
# link to the key port came out of its new routes at +7.2 ps (run A45)
set hold_merge_setup_goal 50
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
