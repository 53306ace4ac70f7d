# ============================================================================
# picture.tcl : release 2.1 top with its used spares and new wires
# ============================================================================

# Runs in OpenROAD with its GUI, as flow/lib/picture.tcl does. The used
# spares and the touched nets are highlighted over the placed cells, on the
# whole die or on the window that ECO_PICTURE_AREA gives (um).
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/kit.tcl

read_kit_lef {LVT RVT SLVT} $::env(PICTURE_LEFS)
read_def $::env(PICTURE_DEF)

proc read_names {path column} {
  set names {}
  set in [open $path]
  foreach line [split [read $in] "\n"] {
    if {[llength $line] > $column && ![string match "#*" $line]} {
      lappend names [lindex $line $column]
    }
  }
  close $in
  return $names
}

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Touched nets in yellow, used spares in red
  foreach name [read_names $::env(ECO_TOUCHED) 0] {
    select -type Net -name $name -highlight 1
  }
  foreach name [read_names $::env(ECO_USED) 0] {
    if {[select -type Inst -name $name -highlight 4] == 0} {
      error "picture: no instance $name"
    }
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(ECO_PICTURE_AREA) $::env(PICTURE_PNG)
}

file delete -force $::env(PICTURE_PNG)
gui::show save_picture false
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
