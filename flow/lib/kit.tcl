# ============================================================================
# kit.tcl : ASAP7 views, wire values and cell choices
# ============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# The smallest gates are barred as in the platform, to ease routing. Scan
# flops and clock gates are placed by the flow and the RTL only, and
# DFFHQx4 has no scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
# The delay cells are freed for hold repair alone: one of them does the
# work of a chain of the smallest buffers
set kit_hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                         HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set kit_tap_master      TAPCELL_ASAP7_75t_L
set kit_fill_masters    {FILLER* DECAP*}
set kit_site            asap7sc7p5t
set kit_row_height      0.270
set kit_site_width      0.054

proc kit_lib_files {corner vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain \
        $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "kit: no $group library for $vt at $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

proc is_fill_master {name} {
  foreach pattern $::kit_fill_masters {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc kit_vt_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# ----------------------------------------------------------------------------
# Physical and timing views
# ----------------------------------------------------------------------------
proc read_kit_lef {vts macro_lefs} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_[kit_vt_suffix $vt]_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_kit_liberty {corner vts macro_libs} {
  foreach lib [kit_lib_files $corner $vts] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Each named corner (slow, fast) gets the cell libraries of its kit corner
# (SS, FF) and the macros' views: their one view, or where macro_corner_libs
# names views by corner, those.
proc read_kit_corners {corners vts macro_libs} {
  define_corners {*}[dict keys $corners]
  dict for {name corner} $corners {
    foreach lib [kit_lib_files $corner $vts] {
      read_liberty -corner $name $lib
    }
    if {[info exists ::macro_corner_libs]} {
      set libs [dict get $::macro_corner_libs $name]
    } else {
      set libs $macro_libs
    }
    foreach lib $libs {
      read_liberty -corner $name $lib
    }
  }
}

proc kit_macro_lef {master} {
  global kit_dir
  return $kit_dir/lef/$master.lef
}

proc kit_macro_lib {master} {
  global kit_dir
  return $kit_dir/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform's clock wire value (51 ohm/um) is far above M5's, on which the
# tree is built, so clock wires are estimated as M5.
proc set_kit_wire_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc make_kit_tracks {} {
  global kit_dir
  source $kit_dir/openRoad/make_tracks.tcl
}
