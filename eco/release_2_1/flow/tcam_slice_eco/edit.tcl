# ============================================================================
# edit.tcl : spare-cell edits on release 2.0's routed top
# ============================================================================

source [file dirname [info script]]/../tcam_slice/setup.tcl

set start_dir $::env(ECO_START_DIR)
read_kit_lef $vts $macro_lefs
read_db $start_dir/final.odb
set block [ord::get_db_block]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# Every net that loses or gains a pin is rerouted. A used spare gives up its
# dont_touch, and each input that the plan uses leaves its tie net.
set touched {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_pin {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

proc eco_connect {inst_name pin net_name {kind old}} {
  set iterm [eco_pin $inst_name $pin]
  if {$kind eq "new"} {
    if {[$::block findNet $net_name] ne "NULL"} {
      error "eco: net $net_name exists already"
    }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  } else {
    set net [eco_net $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst_name/$pin is still on [[$iterm getNet] getName]"
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::touched $net_name 1
}

source $::env(ECO_EDITS)

# ----------------------------------------------------------------------------
# Touched wiring
# ----------------------------------------------------------------------------
set wire_length 0
set estimate 0
set out [open $build_dir/reports/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [eco_net $name]
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    set length [$wire getLength]
    odb::dbWire_destroy $wire
  }
  set wire_length [expr {$wire_length + $length}]

  # Half perimeter of the pins, the estimate of the new wire
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span 0
  if {[llength $xs] > 1} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set estimate [expr {$estimate + $span}]
  puts $out [format "%-40s %3d pins  %8.1f um before  %8.1f um span" $name [llength [$net getITerms]] \
    [expr {$length / 1000.0}] [expr {$span / 1000.0}]]
}
close $out
puts "eco: [dict size $touched] nets touched, [format %.1f [expr {$wire_length / 1000.0}]] um of their wiring removed,\
  [format %.1f [expr {$estimate / 1000.0}]] um of pin span"

write_def $build_dir/edit.def
write_db $build_dir/edit.odb
