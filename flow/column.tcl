# SRAM COLUMN CROSSINGS
# No signal layer runs upright over the SRAM column: Metal2 and Metal4 are
# blocked by the macros and Metal5 runs across. A net with pins in both
# channels, west of the column's east end, can then only be routed round that
# end, which the router's pattern and maze stages do not find (run 004). The
# procedures here find such nets and split them: each channel's pins are moved
# behind a buffer placed at that channel's mouth, and the driver's channel gets
# one too, so that every net left lies in one channel or east of the column.
#
# Sides: A is channel A (and the M0 and M1 pins on its edges), B is channel B
# with the M2 and M3 pins, E is everything east of the column.

proc column_bounds {} {
  lassign $::floorplan(channel,A) ax0 ay0 ax1 ay1
  lassign $::floorplan(channel,B) bx0 by0 bx1 by1
  return [list $ax1 $ay0 $ay1 $by0 $by1]
}

proc column_side {x y} {
  lassign [column_bounds] east ay0 ay1 by0 by1
  if {$x >= $east} {
    return E
  }
  if {$y >= $ay0 - 0.5} {
    return A
  }
  if {$y <= $by1 + 0.5} {
    return B
  }
  return G
}

# The side of an instance pin or a block pin, in microns of its location.
proc column_iterm_side {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # an SRAM pin: use the pin's own box
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lassign [$inst getLocation] lx ly
    set x [ord::dbu_to_microns [expr {$lx + [$master getWidth] / 2}]]
    set y [ord::dbu_to_microns [expr {$ly + [$master getHeight] / 2}]]
  }
  return [column_side $x $y]
}

proc column_bterm_side {bterm} {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [column_side $x $y]
}

# Each signal or clock net with pins in both channels, as a list of
# {net driver_side sides} where sides is a dict side -> list of sink iterms.
proc column_crossings {{types {SIGNAL CLOCK}}} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[lsearch $types [$net getSigType]] < 0} {
      continue
    }
    set sides {}
    set driver_side ""
    foreach iterm [$net getITerms] {
      set side [column_iterm_side $iterm]
      if {[$iterm isOutputSignal]} {
        set driver_side $side
      } else {
        dict lappend sides $side $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      set side [column_bterm_side $bterm]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side $side
      } else {
        dict lappend sides $side $bterm
      }
    }
    set touched [dict keys $sides]
    if {$driver_side ne ""} {
      lappend touched $driver_side
    }
    if {[lsearch $touched A] >= 0 && [lsearch $touched B] >= 0} {
      lappend found [list $net $driver_side $sides]
    }
  }
  return $found
}

proc column_report {label} {
  set counts {SIGNAL 0 CLOCK 0}
  foreach crossing [column_crossings] {
    dict incr counts [[lindex $crossing 0] getSigType]
  }
  utl::report "column crossings $label: [dict get $counts SIGNAL] signal nets, [dict get $counts CLOCK] clock nets"
  return [expr {[dict get $counts SIGNAL] + [dict get $counts CLOCK]}]
}

# The mouth of a channel: just east of the column, over the channel's height.
# Buffers are spread in columns 16 um apart, so that the legaliser moves them
# little and they leave room for the logic there.
proc column_mouth {side index} {
  lassign [column_bounds] east ay0 ay1 by0 by1
  if {$side eq "A"} {
    set y0 $ay0
    set y1 $ay1
  } else {
    set y0 $by0
    set y1 $by1
  }
  set rows [expr {int(($y1 - $y0) / 3.78) - 2}]
  set column [expr {$index / $rows}]
  set row [expr {$index % $rows}]
  set x [expr {$east + 4.0 + 16.0 * $column}]
  set y [expr {$y0 + 3.78 * (1 + $row)}]
  return [list $x $y]
}

# Moves the sinks given onto a new buffer placed at the mouth of their side.
proc column_buffer {net sinks side master index} {
  set block [ord::get_db_block]
  set base "column_${side}_$index"
  set new_net [odb::dbNet_create $block "${base}_net"]
  $new_net setSigType [$net getSigType]
  set inst [odb::dbInst_create $block $master "${base}_buf"]
  lassign [column_mouth $side $index] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } else {
      $iterm connect $new_net
    }
  }
  foreach sink $sinks {
    if {[string match "*dbBTerm*" $sink]} {
      $sink disconnect
      $sink connect $new_net
    } else {
      $sink disconnect
      $sink connect $new_net
    }
  }
  return $inst
}

# Splits every crossing: the sinks in each channel other than the driver's go
# behind a buffer at that channel's mouth. With the driver in a channel, its
# own channel's mouth gets a buffer too, which takes the far channel's buffer
# and any sink to the east, so that the driver's net stays in its channel.
# With the driver to the east, the smaller channel is split off.
proc column_split {label {types {SIGNAL}}} {
  set db [ord::get_db]
  # clock nets get the tree's own strength
  set masters [dict create SIGNAL [$db findMaster sg13g2_buf_4] CLOCK [$db findMaster sg13g2_buf_8]]
  # numbering goes on from earlier stages' buffers
  if {![info exists ::column_index]} {
    set ::column_index 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^column_[AB]_(\d+)_buf$} [$inst getName] -> index] && $index > $::column_index} {
        set ::column_index $index
      }
    }
  }
  set added 0
  foreach crossing [column_crossings $types] {
    lassign $crossing net driver_side sides
    set master [dict get $masters [$net getSigType]]
    if {$driver_side eq "A" || $driver_side eq "B"} {
      set far [expr {$driver_side eq "A" ? "B" : "A"}]
      set far_buffer [column_buffer $net [dict get $sides $far] $far $master [incr ::column_index]]
      incr added
      # the driver's own mouth takes the far buffer and the eastern sinks
      set outward [list [$far_buffer findITerm A]]
      if {[dict exists $sides E]} {
        lappend outward {*}[dict get $sides E]
      }
      if {[dict exists $sides G]} {
        lappend outward {*}[dict get $sides G]
      }
      column_buffer $net $outward $driver_side $master [incr ::column_index]
      incr added
    } else {
      set a [llength [dict get $sides A]]
      set b [llength [dict get $sides B]]
      set side [expr {$a <= $b ? "A" : "B"}]
      column_buffer $net [dict get $sides $side] $side $master [incr ::column_index]
      incr added
    }
  }
  utl::report "column split $label: $added buffers at the channel mouths"
  return $added
}
