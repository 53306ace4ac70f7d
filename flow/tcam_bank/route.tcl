# ============================================================================
# route.tcl : tcam_bank trial global route and congestion
# ============================================================================

source [file dirname [info script]]/setup.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route is allowed to end congested: its overflow is the figure wanted
# from this trial, not a reason to stop.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::teeStringBegin
global_route -congestion_report_file $build_dir/reports/congestion.rpt \
  -allow_congestion -verbose
set route_text [utl::teeStringEnd]

set overflow [route_overflow $route_text]
puts "route: total overflow $overflow"

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage route
set out [open $build_dir/reports/route.rpt a]
puts $out [format "%-14s %s" overflow $overflow]
close $out
save_stage route
