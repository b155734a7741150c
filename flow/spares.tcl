# SPARE CELLS
# Clusters of spare gates for a later metal-only change. They go in after
# global placement, so that repair, the tree and routing see them, on a
# checkerboard lattice whose diamonds of Manhattan radius spare_radius cover
# every register of the block (specification, Floorplan). Each cluster holds
# one cell of every kind, tied by its own tie cells.
set ::spare_radius 88.0
set ::spare_margin 10.0
set ::spare_prefix spare_

# kind, master, row (0 the centre row, 1 above, -1 below), tie net of its inputs
set ::spare_kinds {
  flop   sg13g2_sdfrbpq_1  0 tie_flop
  inv_a  sg13g2_inv_1      1 tie_gates
  inv_b  sg13g2_inv_1      1 tie_gates
  nand2  sg13g2_nand2_1    1 tie_gates
  nor2   sg13g2_nor2_1     1 tie_gates
  a21oi  sg13g2_a21oi_1    1 tie_logic
  mux2   sg13g2_mux2_1    -1 tie_logic
  xor2   sg13g2_xor2_1    -1 tie_logic
  buf    sg13g2_buf_2     -1 tie_gates
}
set ::spare_ties {tie_flop tie_gates tie_logic}

proc spare_um {value} {
  return [ord::dbu_to_microns $value]
}

# The core's lower left corner is the origin of the rows and of the sites.
proc spare_grid {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  return [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$site getWidth]] [spare_um [$site getHeight]]]
}

proc spare_registers {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match "$::spare_prefix*" [$inst getName]]} {
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $points
}

# A lattice point moved to where a cluster can stand: inside the core, clear
# of the notch, and out of the SRAM rows into the nearer channel.
proc spare_legal {x y} {
  set margin $::spare_margin
  lassign [spare_grid] core_x core_y
  lassign $::floorplan(core) - notch_top notch_right - - - right - - top
  set x [expr {min(max($x, $core_x + $margin), $right - $margin)}]
  set y [expr {min(max($y, $core_y + $margin), $top - $margin)}]
  if {$x < $notch_right + $margin && $y < $notch_top + $margin} {
    if {$notch_right + $margin - $x < $notch_top + $margin - $y} {
      set x [expr {$notch_right + $margin}]
    } else {
      set y [expr {$notch_top + $margin}]
    }
  }
  lassign $::floorplan(channel,A) - - column_east -
  if {$x < $column_east + $margin} {
    foreach band $::spare_sram_bands {
      lassign $band low high
      if {$y > $low && $y < $high} {
        set below [expr {$low <= $notch_top + $margin ? "" : $low}]
        set above [expr {$high > $top - $margin ? "" : $high}]
        if {$below eq "" || ($above ne "" && $high - $y < $y - $low)} {
          set y $above
        } else {
          set y $below
        }
      }
    }
  }
  return [list $x $y]
}

proc spare_sram_bands {} {
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::floorplan(sram_master)} {
      continue
    }
    set box [$inst getBBox]
    lappend bands [list [expr {[spare_um [$box yMin]] - $::spare_margin}] [expr {[spare_um [$box yMax]] + $::spare_margin}]]
  }
  # merge bands that touch, such as the two SRAMs back to back
  set merged {}
  foreach band [lsort -real -index 0 $bands] {
    lassign $band low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $band
    }
  }
  return $merged
}

proc spare_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc spare_uncovered {registers centres} {
  set left {}
  foreach point $registers {
    set covered 0
    foreach centre $centres {
      if {[spare_distance $point $centre] <= $::spare_radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $point
    }
  }
  return $left
}

# Cluster centres for one lattice offset: the lattice points with a register
# in their diamond, moved to legal places, then a cluster at each register
# that the moves left uncovered.
proc spare_centres {registers offset_x offset_y} {
  set radius $::spare_radius
  lassign $::floorplan(core) - - - - - - right - - top
  set centres {}
  for {set row -1} {$offset_y + $row * $radius < $top + $radius} {incr row} {
    set y [expr {$offset_y + $row * $radius}]
    for {set column -1} {$offset_x + (2 * $column + ($row & 1)) * $radius < $right + $radius} {incr column} {
      set x [expr {$offset_x + (2 * $column + ($row & 1)) * $radius}]
      foreach point $registers {
        if {[spare_distance $point [list $x $y]] <= $radius} {
          lappend centres [spare_legal $x $y]
          break
        }
      }
    }
  }
  set left [spare_uncovered $registers $centres]
  while {[llength $left]} {
    lappend centres [spare_legal {*}[lindex $left 0]]
    set left [spare_uncovered $left $centres]
  }
  return $centres
}

proc spare_site {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc spare_cluster {index centre} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "%s%02d" $::spare_prefix $index]
  # The nets' names differ from their tie cells', since a SPEF reader takes
  # a node of a net named like an instance for a pin of that instance.
  foreach tie $::spare_ties {
    set net($tie) [odb::dbNet_create $block ${name}_${tie}_low]
  }
  lassign $centre cx cy
  lassign [spare_grid] core_x core_y site_width row_height
  set row_y [spare_site $cy $core_y $row_height]
  set rows {0 {} 1 {} -1 {}}
  set ties_of {}
  foreach {kind master row tie} $::spare_kinds {
    dict lappend rows $row [list $kind $master]
    dict set ties_of $kind $tie
  }
  set ties {}
  foreach tie $::spare_ties {
    lappend ties [list $tie sg13g2_tielo]
  }
  dict lappend rows -1 {*}$ties

  dict for {row cells} $rows {
    set width 0.0
    foreach cell $cells {
      set width [expr {$width + [spare_um [[$db findMaster [lindex $cell 1]] getWidth]]}]
    }
    set x [spare_site [expr {$cx - $width / 2.0}] $core_x $site_width]
    set y [expr {$row_y + $row_height * $row}]
    foreach cell $cells {
      lassign $cell kind master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [spare_um [$master getWidth]]}]
      if {$master_name eq "sg13g2_tielo"} {
        [$inst findITerm L_LO] connect $net($kind)
      } else {
        set tie [dict get $ties_of $kind]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net($tie)
          }
        }
      }
    }
  }
}

proc spare_insert {} {
  set ::spare_sram_bands [spare_sram_bands]
  set registers [spare_registers]
  if {[llength $registers] == 0} {
    utl::error FLW 960 "spares: no register found"
  }
  set half [expr {$::spare_radius / 2.0}]
  set best {}
  foreach offset [list {0 0} [list $half 0] [list 0 $half] [list $half $half]] {
    set centres [spare_centres $registers {*}$offset]
    utl::report "spares: lattice offset $offset gives [llength $centres] clusters"
    if {$best eq "" || [llength $centres] < [llength $best]} {
      set best $centres
    }
  }
  set index 0
  foreach centre $best {
    spare_cluster $index $centre
    incr index
  }

  # The resizer and the tree builder leave the gates, the ties and their nets
  # alone. A dont_touch flop stops the tree builder (ODB-0370), so the flop
  # stays free; it has no clocked path for repair to see. global_connect
  # skips dont_touch cells, so the supplies are joined first.
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$::spare_prefix\\d+_" [$inst getName]] && ![regexp {_\d+_flop$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "$::spare_prefix*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  utl::report "spares: $index clusters for [llength $registers] registers, radius $::spare_radius um"
  spare_report
}

proc spare_report {} {
  set spare_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match "sg13g2_fill*" [$master getName]]} {
      continue
    }
    set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  utl::report [format "spares: %d cells, %.1f um2, %.2f%% of the other standard cells (%.1f um2)" \
    $count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}

# After the first legalization the clusters stay where they are.
proc spare_fix {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  utl::report "spares: $count cells held in place"
}

# Registers move after global placement, through legalization, the tree and
# repair. Once they stand where they will stay, a register farther than reach
# um from a spare of some kind gets a cluster of its own at its place, as
# spare_centres does for the lattice's gaps. The new cells are placed but not
# legal; the caller legalizes them and calls spare_fix.
proc spare_mend {reach} {
  set ::spare_sram_bands [spare_sram_bands]
  set places {}
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^$::spare_prefix\(\\d+)_(\[a-z0-9_]+)$" [$inst getName]  -> index kind]} {
      continue
    }
    set last [expr {max($last, [scan $index %d])}]
    regsub {_[ab]$} $kind {} kind
    if {[string match tie_* $kind]} {
      set kind tie
    }
    set box [$inst getBBox]
    dict lappend places $kind [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {$last < 0} {
    utl::error FLW 961 "spares: no spare cluster to mend"
  }
  set added 0
  foreach point [spare_registers] {
    set far 0.0
    dict for {kind list} $places {
      set near ""
      foreach place $list {
        set distance [spare_distance $point $place]
        if {$near eq "" || $distance < $near} {
          set near $distance
        }
      }
      set far [expr {max($far, $near)}]
    }
    if {$far <= $reach} {
      continue
    }
    incr last
    set centre [spare_legal {*}$point]
    spare_cluster $last $centre
    foreach kind [dict keys $places] {
      dict lappend places $kind $centre
    }
    utl::report [format "spares: cluster %02d at %.1f %.1f for a register %.1f um from a spare" $last {*}$centre $far]
    incr added
  }
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$::spare_prefix\\d+_" [$inst getName]] && ![regexp {_\d+_flop$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match "$::spare_prefix*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  utl::report "spares: $added clusters added for registers beyond $reach um"
  return $added
}
