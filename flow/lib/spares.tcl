# ============================================================================
# spares.tcl : spare-cell groups for metal-only changes
# ============================================================================
#
# A group holds fourteen LVT cells: ten gates, two scan flops and a tie cell
# of each value. Gates take their inputs from their own group's ties, keep
# their outputs open and are dont_touch. The flops are clocked from the
# region's clock port, ahead of the tree builder, so that the tree balances
# them with the rest, take D from their group's low tie and scan enable
# from its port, and join the scan chains. Groups are placed once the cells
# have a global placement, and held there.

set spare_kinds {
  inv0   INVx1   {A lo}
  inv1   INVx1   {A lo}
  nand0  NAND2x1 {A hi B hi}
  nand1  NAND2x1 {A hi B hi}
  nor0   NOR2x1  {A lo B lo}
  nor1   NOR2x1  {A lo B lo}
  aoi0   AOI22x1 {A1 hi A2 hi B1 hi B2 hi}
  oai0   OAI22x1 {A1 lo A2 lo B1 lo B2 lo}
  xor0   XOR2x1  {A lo B lo}
  buf0   BUFx2   {A lo}
  dff0   SDFHx1  {D lo}
  dff1   SDFHx1  {D lo}
  tielo0 TIELOx1 {}
  tiehi0 TIEHIx1 {}
}
set spare_suffix      _ASAP7_75t_L
set spare_reach       45
set spare_need        2
set spare_end_gap     2.0
# The plan keeps each group's footprint clear of macros and halos; the top
# narrows it to fit its west margin
if {![info exists spare_footprint]} {
  set spare_footprint {3.6 0.81}
}

proc spare_master {kind} {
  foreach {name master pins} $::spare_kinds {
    if {$name eq $kind} { return $master$::spare_suffix }
  }
  error "spares: no kind $kind"
}

# Keep-outs for the plan: every macro with its halo and every hard
# placement blockage
proc spare_blocks {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu - $halo_x}] [expr {double([$box yMin]) / $dbu - $halo_y}] \
      [expr {double([$box xMax]) / $dbu + $halo_x}] [expr {double([$box yMax]) / $dbu + $halo_y}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  return $boxes
}

# A rectangle less the boxes inside it, as rectangles: bands between the
# boxes' edges, each cut around the boxes it crosses
proc spare_free_rects {rect boxes} {
  lassign $rect x0 y0 x1 y1
  set ys [list $y0 $y1]
  set inner {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} { continue }
    lappend inner $box
    foreach y [list $by0 $by1] {
      if {$y > $y0 && $y < $y1} { lappend ys $y }
    }
  }
  set ys [lsort -real -unique $ys]
  set rects {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans [list [list $x0 $x1]]
    foreach box $inner {
      lassign $box bx0 by0 bx1 by1
      if {$by1 <= $low || $by0 >= $high} { continue }
      set kept {}
      foreach span $spans {
        lassign $span a b
        if {$bx1 <= $a || $bx0 >= $b} { lappend kept $span; continue }
        if {$bx0 > $a} { lappend kept [list $a $bx0] }
        if {$bx1 < $b} { lappend kept [list $bx1 $b] }
      }
      set spans $kept
    }
    foreach span $spans {
      lassign $span a b
      if {$b - $a > 0.5} { lappend rects [list $a $low $b $high] }
    }
  }
  return $rects
}

proc spare_json_list {values} {
  return "\[[join $values {, }]\]"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows with the spans that fixed cells, macros and blockages take, in
# database units, for the search of a legal site near a group centre
proc spare_rows {blocks} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach b $blocks {
      lassign $b x0 y0 x1 y1
      if {$y1 * $dbu > [$box yMin] && $y0 * $dbu < [$box yMax]} {
        lappend taken [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
      }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
  }
  set rows [lsort -integer -index 2 $rows]
  set ::spare_row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 2]}]
  set ::spare_row_base [lindex $rows 0 2]
  set ::spare_row_index [dict create]
  set index 0
  foreach entry $rows {
    dict lappend ::spare_row_index [spare_row_of [lindex $entry 2]] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} { continue }
    spare_take rows [$inst getBBox]
  }
  return $rows
}

proc spare_row_of {y} {
  return [expr {($y - $::spare_row_base) / $::spare_row_height}]
}

proc spare_take {rows_name box} {
  upvar $rows_name rows
  for {set r [spare_row_of [$box yMin]]} {$r * $::spare_row_height + $::spare_row_base < [$box yMax]} {incr r} {
    if {![dict exists $::spare_row_index $r]} { continue }
    foreach index [dict get $::spare_row_index $r] {
      set entry [lindex $rows $index]
      lassign $entry row x0 y0 x1 y1 taken
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} { continue }
      lappend taken [list [$box xMin] [$box xMax]]
      lset rows $index [list $row $x0 $y0 $x1 $y1 $taken]
    }
  }
}

# The legal place nearest (x, y) for a cell of the given width, searched
# row by row outwards from the nearest
proc spare_site {rows_name x y width} {
  upvar $rows_name rows
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($::kit_site_width * $dbu)}]
  set best ""
  set best_cost 0
  set home [spare_row_of [expr {$y - $::spare_row_height / 2}]]
  for {set k 0} {$k < 40} {incr k} {
    foreach r [lsort -unique [list [expr {$home + $k}] [expr {$home - $k}]]] {
      if {![dict exists $::spare_row_index $r]} { continue }
      foreach index [dict get $::spare_row_index $r] {
        lassign [lindex $rows $index] row x0 y0 x1 y1 taken
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$best ne "" && $dy >= $best_cost} { continue }
        set start [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
        for {set step 0} {$step < 2000} {incr step} {
          if {$best ne "" && $step * $site + $dy >= $best_cost} { break }
          foreach sx [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$sx < $x0 || $sx + $width > $x1} { continue }
            set free 1
            foreach span $taken {
              lassign $span a b
              if {$sx < $b && $a < $sx + $width} { set free 0; break }
            }
            if {!$free} { continue }
            set cost [expr {abs($sx + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $index $sx $y0 [$row getOrient]]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$best ne "" && ($k - 1) * $::spare_row_height > $best_cost} { break }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A register belongs to a clock when its clock pin is fed from the clock's
# port, directly or through a clock gate, and a gate when it feeds such
# registers only, or outputs.
proc sequential {inst} {
  return [regexp {^(SDFH|DFFH|DFFL|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc clock_domain_cells {port} {
  set block [ord::get_db_block]
  set members [dict create]
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $members $inst]} { continue }
        dict set members $inst 1
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} { lappend next [$gated getNet] }
      }
    }
    set nets $next
  }

  # Logic in the fan-in of those registers
  set logic [dict create]
  set nets {}
  dict for {inst _} $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[$net getSigType] ne "SIGNAL"} { continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [sequential $inst] || [dict exists $logic $inst]} { continue }
        dict set logic $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }

  # Gates that also feed anything else leave, until none does
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $logic] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {$other eq $inst || ![$load isInputSignal]} { continue }
          if {![dict exists $members $other] && ![dict exists $logic $other]} {
            dict unset logic $inst
            set changed 1
            break
          }
        }
        if {![dict exists $logic $inst]} { break }
      }
    }
  }
  return [concat [dict keys $members] [dict keys $logic]]
}


# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Each region is {name clock pitch rects line group ends}: its spare-flop
# clock port, the largest distance between neighbouring groups along it,
# its rectangles in um, the line its groups stand on (empty for the
# middle), the placement group its cells join (empty for none) and the gaps
# from the first and last group to the region's ends (empty for the
# default).
proc insert_spares {regions halo_x halo_y scan_enable} {
  global build_dir
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blocks [spare_blocks $halo_x $halo_y]

  # Plan of the group centres
  set entries {}
  set table [open $build_dir/spare_regions.tsv w]
  puts $table "# region clock pitch_um x0 y0 x1 y1, written by the placement step"
  foreach region $regions {
    lassign $region name clock pitch rects line group ends
    set text [list "\"name\": \"$name\"" "\"clock\": \"$clock\"" "\"pitch\": $pitch" \
      "\"rects\": [spare_json_list [lmap r $rects {spare_json_list $r}]]"]
    if {$line ne ""} { lappend text "\"line\": $line" }
    if {$ends ne ""} { lappend text "\"ends\": [spare_json_list $ends]" }
    lappend entries "{[join $text {, }]}"
    foreach rect $rects {
      puts $table [format "%s %s %g %.3f %.3f %.3f %.3f" $name $clock $pitch {*}$rect]
    }
  }
  close $table
  set plan_in $build_dir/spare_plan.json
  set out [open $plan_in w]
  puts $out [format {{"reach": %s, "need": %s, "sample": 2.0, "grid": 1.5, "end": %s, "footprint": %s, "regions": %s, "blocks": %s}} \
    $::spare_reach $::spare_need $::spare_end_gap [spare_json_list $::spare_footprint] \
    [spare_json_list $entries] [spare_json_list [lmap b $blocks {spare_json_list $b}]]]
  close $out
  puts [exec python3 $::flow_dir/../scripts/spare_plan.py $plan_in --out $build_dir/spare_plan.txt]

  set centres {}
  set in [open $build_dir/spare_plan.txt]
  foreach line [split [read $in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend centres $line
  }
  close $in

  # Cells, ties and pins, a group at a time
  set rows [spare_rows $blocks]
  set enable [[$block findBTerm $scan_enable] getNet]
  set list [open $build_dir/spares.tsv w]
  puts $list "# name master region group x y orient (lower left, um), written by the placement step"
  set number 0
  set per_region [dict create]
  foreach centre $centres {
    lassign $centre region_name cx cy
    incr number
    set tag [format "g%02d" $number]
    set region [lsearch -inline -index 0 $regions $region_name]
    lassign $region name clock pitch rects line group_name
    set clock_net [[$block findBTerm $clock] getNet]
    set group [expr {$group_name eq "" ? "NULL" : [$block findGroup $group_name]}]
    set ties [dict create \
      lo [odb::dbNet_create $block spare_${tag}_lo] \
      hi [odb::dbNet_create $block spare_${tag}_hi]]
    set x [expr {round($cx * $dbu)}]
    set y [expr {round($cy * $dbu)}]
    foreach {kind master pins} $::spare_kinds {
      set cell_master [$db findMaster $master$::spare_suffix]
      if {$cell_master eq "NULL"} { error "spares: no master $master$::spare_suffix" }
      set inst [odb::dbInst_create $block $cell_master spare_${tag}_$kind]
      lassign [spare_site rows $x $y [$cell_master getWidth]] row_index sx sy orient
      $inst setOrient $orient
      $inst setLocation $sx $sy
      $inst setPlacementStatus FIRM
      spare_take rows [$inst getBBox]
      foreach {pin value} $pins {
        [$inst findITerm $pin] connect [dict get $ties $value]
      }
      switch -glob $kind {
        tielo* { [$inst findITerm L] connect [dict get $ties lo] }
        tiehi* { [$inst findITerm H] connect [dict get $ties hi] }
        dff* {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SE] connect $enable
        }
      }
      if {![string match dff* $kind]} {
        $inst setDoNotTouch 1
      }
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      puts $list [format "%s %s %s %s %.3f %.3f %s" [$inst getName] [$cell_master getName] $name $tag \
        [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $orient]
    }
    dict for {value net} $ties {
      $net setDoNotTouch 1
    }
    dict incr per_region $name
  }
  close $list
  global_connect
  puts "spares: $number groups, [expr {14 * $number}] cells ([join [lmap {k v} $per_region {list $k $v}] {, }])"
}

# ----------------------------------------------------------------------------
# Spare cells and the tree builder
# ----------------------------------------------------------------------------
# The tree builder takes fixed cells for blockages of its own: with the
# groups held in place it moved the first levels of the bank's tree away
# from the clock pin (365 to 468 ps against 282 to 340 ps, at the placement
# of one run). So for the tree the spare gates and ties are lifted, and the
# spare flops, which the tree balances with the rest, are merely placed;
# afterwards every spare cell is set back and held in its place.
proc spare_lift {} {
  set block [ord::get_db_block]
  set ::spare_lifted {}
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} { continue }
    lappend ::spare_lifted [list $inst [$inst getLocation] [$inst getOrient]]
    if {[regexp {_dff[0-9]+$} [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus UNPLACED
    }
  }
  puts "spares: [llength $::spare_lifted] cells lifted for the tree"
}

proc spare_settle {} {
  foreach entry $::spare_lifted {
    lassign $entry inst place orient
    $inst setOrient $orient
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
  }
  puts "spares: [llength $::spare_lifted] cells set back in their places"
}
