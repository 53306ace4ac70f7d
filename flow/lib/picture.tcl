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
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
}

gui::show save_picture false
if {![file exists $::env(PICTURE_PNG)]} {
  error "picture: $::env(PICTURE_PNG) was not written"
}
