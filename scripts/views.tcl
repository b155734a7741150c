set design cck_demod
set odb $::env(VIEWS_ODB)
set out $::env(VIEWS_OUT)
set step $::env(VIEWS_STEP)
set unrouted [expr {[info exists ::env(VIEWS_UNROUTED)] && $::env(VIEWS_UNROUTED) eq "1"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The platform's RC rules hold a single model (DensityModel 0), so both
# corners are extracted with it.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C 0}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C 0}
}

proc read_corner_liberty {corner args} {
  lassign [dict get $::corners $corner] cell_view sram_view
  read_liberty {*}$args $::kit/sg13g2_stdcell/lib/$cell_view.lib
  read_liberty {*}$args $::kit/sg13g2_sram/lib/$sram_view.lib
}

proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $hy0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if {$y1 > $hy1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set bottom [expr {max($y0, $hy0)}]
  set top [expr {min($y1, $hy1)}]
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $bottom $hx0 $top]
  }
  if {$x1 > $hx1} {
    lappend pieces [list $hx1 $bottom $x1 $top]
  }
  return $pieces
}

proc microns {value} {
  set text [format %.3f [expr {$value / 1000.0}]]
  return [regsub {\.?0+$} $text ""]
}

if {![file exists $odb]} {
  error "views: $odb is missing"
}
file mkdir $out

# LAYOUT VIEWS
if {$step eq "layout"} {
  read_db $odb
  set block [ord::get_db_block]
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "views: the database has [$block getDbUnitsPerMicron] units per micron, 1000 expected"
  }

  # die outline and notch as disjoint rectangles, one band per pair of corner heights
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  set heights [lsort -integer -unique [lmap point $outline {lindex $point 1}]]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die does not start at the origin"
  }
  set die_rects {}
  set notch_rects {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach here $outline next [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
      lassign $here x0 y0
      lassign $next x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    set edge 0
    foreach {left right} [lsort -integer $crossings] {
      lappend die_rects [list $left $low $right $high]
      if {$left > $edge} {
        lappend notch_rects [list $edge $low $left $high]
      }
      set edge $right
    }
    if {$edge < [$die xMax]} {
      lappend notch_rects [list $edge $low [$die xMax] $high]
    }
  }
  set overlap [list "    LAYER OVERLAP ;"]
  foreach rect $die_rects {
    lappend overlap "     RECT  [join [lmap value $rect {microns $value}]] ;"
  }
  puts "views: die outline [llength $outline] corners, [llength $die_rects] rectangles, [llength $notch_rects] notch rectangles, box [microns [$die xMax]] x [microns [$die yMax]] um"

  # abstract
  # The floorplan's routing obstructions over the notch are removed here, in
  # this session only. odb keeps system obstructions for the notch on every
  # layer and refuses to delete them, so every OBS rectangle of the written
  # abstract is clipped to the die outline instead.
  set removed 0
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "views: $removed floorplan obstructions removed, [llength [$block getObstructions]] system obstructions left to clipping"
  set raw $out/$design.abstract.lef
  write_abstract_lef $raw

  set handle [open $raw]
  set lines [split [read $handle] \n]
  close $handle
  file delete $raw
  set lef {}
  set in_obs 0
  set layer ""
  set seen_obs 0
  set kept 0
  set clipped 0
  foreach line $lines {
    if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set seen_obs 1
      lappend lef $line {*}$overlap
      continue
    }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}] x0 y0 x1 y1
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach hole $notch_rects {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $hole}]]
      }
      if {[llength $pieces] && $layer ne ""} {
        lappend lef $layer
        set layer ""
      }
      foreach piece $pieces {
        lappend lef "     RECT  [join [lmap value $piece {microns $value}]] ;"
      }
      if {$pieces eq [list [list $x0 $y0 $x1 $y1]]} {
        incr kept
      } else {
        incr clipped
      }
      continue
    } elseif {$in_obs && [regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
      # a layer is written with its first rectangle, so one left empty goes
      set layer $line
      continue
    } elseif {$in_obs} {
      error "views: unexpected line in the abstract's OBS: $line"
    }
    if {!$seen_obs && [regexp "^END $design\\s*$" $line]} {
      lappend lef "  OBS" {*}$overlap "  END"
      set seen_obs 1
    }
    lappend lef $line
  }
  set handle [open $out/$design.lef w]
  puts -nonewline $handle [join $lef \n]
  close $handle
  puts "views: $out/$design.lef written, $kept obstruction rectangles kept, $clipped clipped to the outline"

  # netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP.*|COVER.*|RING|PAD_SPACER)$} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  puts "views: $out/$design.v written without [llength $physical] physical-only masters"

  # GDS
  set gds [file rootname $odb].gds
  if {[file exists $gds]} {
    file copy -force $gds $out/$design.gds
    puts "views: $out/$design.gds copied from $gds"
  } elseif {$unrouted} {
    file delete $out/$design.gds
    puts "views: UNROUTED: $gds is missing, no GDS written"
  } else {
    error "views: $gds is missing"
  }
  exit 0
}

# TIMING MODEL
# One session for each corner, because with several corners loaded the
# models get the wrong clock-to-output.
if {$step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  lassign [dict get $corners $corner] cell_view sram_view rc_model
  read_corner_liberty $corner
  read_db $odb
  set block [ord::get_db_block]
  set spef $out/${design}_$corner.spef

  # parasitics
  if {$unrouted} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    # read back, so that the model is timed from a SPEF as on a routed database
    read_spef $spef
    puts "views: UNROUTED: $corner parasitics ESTIMATED from placement, not extracted"
  } else {
    set bare 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr bare
      }
    }
    if {$bare} {
      error "views: $bare signal nets have no wires, so $odb cannot be extracted"
    }
    define_process_corner -ext_model_index $rc_model $corner
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "views: $corner parasitics extracted with model $rc_model into $spef"
  }

  # constraints without drivers
  # write_timing_model counts the clock port's driving cell into every arc,
  # so the SDC's set_driving_cell is skipped while it is read.
  rename ::set_driving_cell ::views_set_driving_cell
  set ::skipped_drivers 0
  proc ::set_driving_cell {args} {
    incr ::skipped_drivers
  }
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc flow/$design.sdc
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
  puts "views: $::skipped_drivers set_driving_cell commands skipped"
  set_clock_latency -source 0 [all_clocks]
  report_parasitic_annotation

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "views: $out/${design}_$corner.lib written"
  exit 0
}

# CONSTRAINTS
# Both corners are loaded, as in the flow, so that the port budgets name the
# same reference registers.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    read_corner_liberty $corner -corner $corner
  }
  read_db $odb
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out/${design}_$corner.spef
  }
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc flow/$design.sdc
  set name [expr {$mode eq "func" ? "$design.sdc" : "${design}_$mode.sdc"}]
  write_sdc -no_timestamp $out/$name
  puts "views: $out/$name written for mode $mode"
  exit 0
}

error "views: unknown step $step"
