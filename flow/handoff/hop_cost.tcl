# ============================================================================
# hop_cost.tcl : delay of one hop to a spare gate, from the kit's views
# ============================================================================

source [file dirname [info script]]/../lib/kit.tcl

# A metal-only fix puts a spare gate between a driver and its load: the
# driver's wire runs out to the spare and the spare's wire runs back. The
# hop costs the path with the spare at a distance against the path
# without it, both NAND2x1 gates at the slow corner with a 50 ps input edge,
# the spare's other input held high, and wires estimated from the kit's
# values. An estimate, not a routed figure.
set out_file $::env(HOP_COST)
set distances {5 15 30 45}
set work [file dirname $out_file]

set netlist $work/hop_cost.v
set out [open $netlist w]
puts $out "// written by flow/handoff/hop_cost.tcl"
puts $out "module hop (input a, input b, output y0, output y1);"
puts $out "  wire n1, n2, n3;"
puts $out "  NAND2x1_ASAP7_75t_L u_drv (.A(a), .B(b), .Y(n1));"
puts $out "  NAND2x1_ASAP7_75t_L u_spare (.A(n1), .B(b), .Y(n2));"
puts $out "  NAND2x1_ASAP7_75t_L u_load (.A(n2), .B(b), .Y(y0));"
puts $out "  NAND2x1_ASAP7_75t_L u_drv2 (.A(a), .B(b), .Y(n3));"
puts $out "  NAND2x1_ASAP7_75t_L u_load2 (.A(n3), .B(b), .Y(y1));"
puts $out "endmodule"
close $out

read_kit_lef LVT {}
read_kit_liberty SS LVT {}
read_verilog $netlist
link_design hop
initialize_floorplan -die_area {0 0 120 20} -core_area {0 0 120 20} -site $kit_site
set_kit_wire_rc
set_input_transition 50 [get_ports {a b}]
set_case_analysis 1 [get_ports b]
set_load 1.0 [get_ports {y0 y1}]

proc arrival {pin} {
  return [expr {([get_property [get_pins $pin] arrival_max_rise] + \
                 [get_property [get_pins $pin] arrival_max_fall]) / 2}]
}

set report [open $out_file w]
puts $report "# distance_um\thop_ps\tspare_gate_ps (slow corner, estimate, written by flow/handoff/hop_cost.tcl)"
foreach distance $distances {
  foreach {name x y} [list u_drv 10 5.4 u_load 12 5.4 u_spare [expr {11 + $distance}] 5.4 \
                           u_drv2 10 10.8 u_load2 12 10.8] {
    place_inst -name $name -location [list $x $y] -status PLACED
  }
  estimate_parasitics -placement
  set hop [expr {[arrival u_load/Y] - [arrival u_load2/Y]}]
  set gate [expr {[arrival u_spare/Y] - [arrival u_spare/A]}]
  puts $report [format "%g\t%.1f\t%.1f" $distance $hop $gate]
  puts [format "hop cost: %g um, %.1f ps (the spare gate %.1f ps)" $distance $hop $gate]
}
close $report
