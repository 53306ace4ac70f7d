# ============================================================================
# route.tcl : touched nets routed around held wiring
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

# The scratch session reads the edited DEF. Every net that the ECO did not
# touch becomes special wiring with its shapes, so the router sees it as
# fixed and routes only the touched nets, and no other wire can move.
read_kit_lef $vts $macro_lefs
read_def $build_dir/edit.def
set block [ord::get_db_block]

set touched {}
set in [open $build_dir/reports/touched_nets.txt]
foreach line [split [read $in] "\n"] {
  if {[llength $line] > 0} {
    dict set touched [lindex $line 0] 1
  }
}
close $in

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, [dict size $touched] to route"

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
# Long new wires on M2 ran on the tracks beside the key ingress wires and
# added about 4 fF to them, 85 ps on the key port path. M2 and M3 are
# kept for short connections, and the longer ones climb to M4 and above.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.95
set_global_routing_layer_adjustment M3 0.85
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build_dir/reports/route_congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $route_iterations -top_routing_layer $top_layer -verbose 1
write_def $build_dir/route.def
