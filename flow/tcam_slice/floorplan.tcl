# ============================================================================
# floorplan.tcl : tcam_slice outline, slots, grid, pins and scan swap
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_netlist $::env(FLOW_NETLIST)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set banks [insts_of $bank_master]
set actions [insts_of $action_master]
if {[llength $banks] != 4 || [llength $actions] != 2} {
  error "floorplan: expected 4 banks and 2 action SRAMs, found [llength $banks] and [llength $actions]"
}
set bank [$db findMaster $bank_master]
set action [$db findMaster $action_master]
set bank_width    [expr {double([$bank getWidth]) / $dbu}]
set bank_height   [expr {double([$bank getHeight]) / $dbu}]
set action_width  [expr {double([$action getWidth]) / $dbu}]
set action_height [expr {double([$action getHeight]) / $dbu}]

# The column gap is the largest step under its limit, so it never widens.
set west_x     [snap $west_margin $bank_step]
set east_x     [snap_down [expr {$west_x + $bank_width + $column_gap}] $bank_step]
set lower_y    $south_band
set upper_y    [expr {$lower_y + $bank_height + $spine_height}]
set die_width  [expr {ceil(($east_x + $bank_width + $east_column) / $kit_site_width) * $kit_site_width}]
set die_height [expr {$upper_y + $bank_height + $north_band}]
set spine_y    [expr {$lower_y + $bank_height + $spine_height / 2}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $kit_site
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f, column gap %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$east_x - $west_x - $bank_width}]]

# ----------------------------------------------------------------------------
# Bank slots
# ----------------------------------------------------------------------------
# Banks 0 and 1 form the upper row in R0, banks 2 and 3 the lower row in MX,
# so every bank's port edge faces the spine.
set slots [list \
  [list $west_x $upper_y R0] [list $east_x $upper_y R0] \
  [list $west_x $lower_y MX] [list $east_x $lower_y MX]]
foreach inst $banks slot $slots {
  lassign $slot x y orient
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

# ----------------------------------------------------------------------------
# Action SRAMs
# ----------------------------------------------------------------------------
# Both face west. The lower one stands upright and the upper one mirrored,
# so both sets of address pins, at the top of the macro, face the spine.
# The macro placer moves each onto the routing tracks, which the mirrored
# one's pins missed at a plain placement.
set action_x [snap_down [expr {$die_width - $east_margin - $action_width}] 0.048]
foreach inst $actions {
  if {[string match $action_low [$inst getName]]} {
    set y [snap_down [expr {$lower_y + $bank_height - $action_height}] 0.048]
    set orient R0
  } else {
    set y [expr {ceil(($upper_y) / 0.048) * 0.048}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $action_x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
check_macros $macro_orients

# ----------------------------------------------------------------------------
# Plain channels, rows and taps
# ----------------------------------------------------------------------------
# The column gap is a plain channel, wires and no cells, in both bank rows,
# so its rows are cut out before the taps go in.
set gap_x0 [expr {round(($west_x + $bank_width) * $dbu)}]
set gap_x1 [expr {round($east_x * $dbu)}]
set cut 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set bottom [expr {double($y) / $dbu}]
  if {!(($bottom >= $lower_y && $bottom < $lower_y + $bank_height) ||
        ($bottom >= $upper_y && $bottom < $upper_y + $bank_height))} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set sites [$row getSiteCount]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($gap_x0 - $x) / $pitch}]
  set east_x0 [expr {$x + (($gap_x1 - $x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {$sites - ($east_x0 - $x) / $pitch}]
  odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_x0 $y $orient HORIZONTAL $east_sites $pitch
  incr cut
}
puts "floorplan: $cut rows cut at the column gap"

tapcell -distance $tap_distance -tapcell_master $kit_tap_master \
  -endcap_master $kit_tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 and M5 straps where the top has rows, and M8 and M9
# meshes over the whole outline. The banks' M5 straps, which are their
# supply pins, join the M8 mesh through via stacks. A stack's M6 and M7
# pieces would take the full height of its cut array, and M6 may be at most
# 0.64 um tall, so the stacks are split into single cuts there. Arrays cut
# to six rows met the rule too, but the drop at the banks rose with the
# fewer cuts.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps stand symmetric about the spine's centre line, so each
# strap crosses a mirrored lower bank where its twin crosses the upper
# bank, and the bank's supply pins, cut to the landing of each stack, fit
# all four slots.
set m8_offset [expr {fmod($spine_y, $m8_pitch / 2.0) + $m8_pitch / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} \
  -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} \
  -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]

define_pdn_grid -name actions -voltage_domains CORE -macro -cells $action_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid actions -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid actions -layers {M4 M5}
add_pdn_connect -grid actions -layers {M5 M8} -cut_pitch {0.078 0.078} \
  -split_cuts [list M6 $stack_cut_pitch M7 $stack_cut_pitch]
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is placed by the plan: the header vector bit above bit on the
# north and south edges, the test and APB group at the west end of the
# south edge, and the key and result buses centred on the spine.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  set prefix "$name\["
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first $prefix $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc track {value layer direction} {
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$direction eq "x"} {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set origin [lindex $grid 0]
  set step [expr {[lindex $grid 1] - $origin}]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

set hv_in [port_bits hv_in]
set hv_out [port_bits hv_out]
for {set i 0} {$i < [llength $hv_in]} {incr i} {
  set x [track [expr {$hv_first_x + $i * $hv_pitch}] $hv_layer x]
  place_pin -pin_name [lindex $hv_in $i] -layer $hv_layer -location [list $x $die_height] \
    -force_to_die_boundary
  place_pin -pin_name [lindex $hv_out $i] -layer $hv_layer -location [list $x 0] \
    -force_to_die_boundary
}

set south_group {}
foreach name {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr
    apb_pwdata apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr scan_en scan_mode
    scan_in scan_out} {
  lappend south_group {*}[port_bits $name]
}
set x $south_first_x
foreach pin $south_group {
  place_pin -pin_name $pin -layer $south_layer -location [list [track $x $south_layer x] 0] \
    -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

set key_group {}
foreach name {key_valid key_data key_tag} {
  lappend key_group {*}[port_bits $name]
}
set result_group {}
foreach name {res_valid res_hit res_error res_rule res_action res_tag} {
  lappend result_group {*}[port_bits $name]
}
foreach group [list $key_group $result_group] edge_x [list 0 $die_width] {
  set y [expr {$spine_y - ([llength $group] - 1) * $side_pitch / 2}]
  foreach pin $group {
    place_pin -pin_name $pin -layer $side_layer -location [list $edge_x [track $y $side_layer y]] \
      -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
  }
}

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
scan_swap $scan_enable $scan_exclude
global_connect
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Header-vector stations
# ----------------------------------------------------------------------------
# Each station flop stands in its band directly beside its pin, the even
# bits in the row at the edge and the odd bits in the next, so that no bit
# pays for a wire along the edge. A flop is found from its pin through at
# most one buffer or inverter, and slides east past taps and its neighbours.
proc port_flop {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          return $inst
        }
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  error "stations: no flop found beside [$bterm getName]"
}

proc place_station {bterms row_ys} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($::kit_site_width * $dbu)}]
  set taken [dict create]
  set orients [dict create]
  foreach y $row_ys {
    dict set taken $y {}
  }
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {[dict exists $taken $y]} {
      dict set orients $y [$row getOrient]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::kit_tap_master} {
      set box [$inst getBBox]
      if {[dict exists $taken [$box yMin]]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set index 0
  foreach bterm $bterms {
    set inst [port_flop $bterm]
    set y [lindex $row_ys [expr {$index % [llength $row_ys]}]]
    set width [[$inst getMaster] getWidth]
    set pin_x [[$bterm getBBox] xMin]
    set x [expr {($pin_x / $site) * $site}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span [dict get $taken $y] {
        lassign $span x0 x1
        if {$x < $x1 && $x0 < $x + $width} {
          set x [expr {(($x1 + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    dict lappend taken $y [list $x [expr {$x + $width}]]
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}

set row [expr {round($kit_row_height * $dbu)}]
set top_row [expr {round($die_height * $dbu) - $row}]
place_station [lmap name $hv_in {$block findBTerm $name}] [list $top_row [expr {$top_row - $row}]]
place_station [lmap name $hv_out {$block findBTerm $name}] [list 0 $row]
puts "floorplan: [llength $hv_in] bits of each station placed beside their pins"

# The west margin beside the banks keeps its rows, which the tree builder
# needs for its trunk from the clock pin to the spine, but the placer keeps
# logic out of it, except beside the spine, where the key pins reach past
# the spine's edges.
foreach box [west_margin_boxes] {
  create_blockage -soft -region $box
}

check_supplies -floorplanning
report_stage floorplan
save_stage floorplan
