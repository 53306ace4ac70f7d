# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

# Runs in OpenROAD built with its GUI, under QT_QPA_PLATFORM=offscreen, since
# the router draws nothing. The image is saved from inside the GUI's own
# loop, because save_image from the plain script writes no file.
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl

read_kit_lef {LVT RVT SLVT} $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  if {$::env(PICTURE_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
  }
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(PICTURE_HEATMAP) ne ""} {
    gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
  }
  if {[info exists ::env(PICTURE_GROUPS)]} {
    save_floorplan
    return
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

# ----------------------------------------------------------------------------
# Floorplan picture
# ----------------------------------------------------------------------------
# Cell groups are highlighted by instance name and listed in a legend under
# the die, pin groups are marked by a ruler outside their edge, and macros
# carry a label. The highlight colours are the GUI's own, in group order.
set group_colours {green yellow cyan magenta red dark_green dark_magenta blue}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc save_floorplan {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [microns [$die xMin]]
  set y0 [microns [$die yMin]]
  set x1 [microns [$die xMax]]
  set y1 [microns [$die yMax]]
  set margin $::env(PICTURE_MARGIN)
  set text_size $::env(PICTURE_TEXT_SIZE)
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true

  # Cell groups and legend
  set gap [expr {$margin * 0.08}]
  set offset [expr {4 * $gap}]
  set line [expr {1.6 * $text_size * $::env(PICTURE_RESOLUTION)}]
  set columns 4
  set pitch [expr {($x1 - $x0 + $margin) / $columns}]
  set entry 0
  foreach {group text patterns} $::env(PICTURE_GROUPS) {
    foreach pattern $patterns {
      if {[select -type Inst -name $pattern -highlight $group] == 0} {
        error "picture: no instance matches $pattern"
      }
    }
    set x [expr {$x0 - $margin / 2 + ($entry % $columns) * $pitch}]
    set y [expr {$y0 - $offset - (1.5 + $entry / $columns) * $line}]
    gui::add_label $x $y "\u25a0 $text" "left center" [lindex $::group_colours $group] $text_size
    incr entry
  }
  set bottom [expr {$y0 - $offset - (1 + ($entry + $columns - 1) / $columns) * $line - $gap}]
  gui::clear_selections

  # Pin groups
  foreach {text patterns} $::env(PICTURE_PINS) {
    set found 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {![string match $pattern $name]} { continue }
        set box [$bterm getBBox]
        if {!$found} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
        }
        set lx [expr {min($lx, [$box xMin])}]
        set ly [expr {min($ly, [$box yMin])}]
        set ux [expr {max($ux, [$box xMax])}]
        set uy [expr {max($uy, [$box yMax])}]
        incr found
        break
      }
    }
    if {!$found} {
      error "picture: no pin matches $patterns"
    }
    set lx [microns $lx]
    set ly [microns $ly]
    set ux [microns $ux]
    set uy [microns $uy]
    set middle_x [expr {($lx + $ux) / 2}]
    set middle_y [expr {($ly + $uy) / 2}]
    if {$ux <= $x0 + 1} {
      gui::add_ruler [expr {$x0 - $gap}] $ly [expr {$x0 - $gap}] $uy
      gui::add_label [expr {$x0 - $offset}] $middle_y $text "right center" white $text_size
    } elseif {$lx >= $x1 - 1} {
      gui::add_ruler [expr {$x1 + $gap}] $ly [expr {$x1 + $gap}] $uy
      gui::add_label [expr {$x1 + $offset}] $middle_y $text "left center" white $text_size
    } elseif {$ly >= $y1 - 1} {
      gui::add_ruler $lx [expr {$y1 + $gap}] $ux [expr {$y1 + $gap}]
      gui::add_label $middle_x [expr {$y1 + $offset}] $text "bottom center" white $text_size
    } else {
      gui::add_ruler $lx [expr {$y0 - $gap}] $ux [expr {$y0 - $gap}]
      gui::add_label $middle_x [expr {$y0 - $offset}] $text "top center" white $text_size
    }
  }

  # Macro labels
  foreach {instance text place} $::env(PICTURE_LABELS) {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      error "picture: no instance $instance"
    }
    set box [$inst getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$place eq "east"} {
      gui::add_label [expr {$x1 + $offset}] $y $text "left center" white $text_size
    } else {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      gui::add_label $x $y $text center white $text_size
    }
  }

  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -area [list [expr {$x0 - $margin}] $bottom \
               [expr {$x1 + $margin}] [expr {$y1 + $margin}]] $::env(PICTURE_PNG)
}

file delete -force $::env(PICTURE_PNG)
gui::show save_picture false
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
