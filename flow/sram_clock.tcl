# EARLY SRAM CLOCK BRANCH
# The SRAM clocks arrive 0.6 to 0.9 ns ahead of the register tree, which pays
# for the SRAM access and most of the SRAM input hold times (specification,
# Clock). The tree builder balances every sink, so the SRAM clock pins are
# taken off their net before the tree is built and hung after it on a short
# branch of their own: from the same gated net, one buffer at each channel's
# mouth drives that channel's two SRAM clock pins, and delay stages in front
# of it bring the arrival into the planned window.

set ::sram_clock_early {0.6 0.9}
set ::sram_clock_aim 0.75

proc sram_clock_detach {} {
  set block [ord::get_db_block]
  set ::sram_clock_pins {}
  set net_name ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::floorplan(sram_master)} {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "[$inst getName] A_CLK is not connected"
    }
    if {$net_name eq ""} {
      set net_name [$net getName]
    } elseif {[$net getName] ne $net_name} {
      utl::error FLW 921 "SRAM clocks on two nets: $net_name and [$net getName]"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [$inst getName]
  }
  if {[llength $::sram_clock_pins] != 4} {
    utl::error FLW 922 "found [llength $::sram_clock_pins] SRAM clock pins"
  }
  set ::sram_clock_net $net_name
  utl::report "SRAM clock pins taken off $net_name before the tree"
}

# Side of each SRAM by its slot in the column.
proc sram_clock_side {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 926 "no instance $inst_name"
  }
  return [sram_clock_inst_side $inst]
}

proc sram_clock_inst_side {inst} {
  lassign [$inst getLocation] x y
  set y [ord::dbu_to_microns $y]
  lassign $::floorplan(channel,A) ax0 ay0
  return [expr {$y >= $ay0 - 70.0 ? "A" : "B"}]
}

proc sram_clock_arrivals {{estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk_core]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  set block [ord::get_db_block]
  foreach cell [get_cells -filter "ref_name == $::floorplan(sram_master)"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 925 "SRAM clock pin [get_full_name $pin] is not timed"
    }
    set side [sram_clock_inst_side [sta::sta_to_db_inst $cell]]
    if {![dict exists $early $side] || $mean - $arrival < [dict get $early $side]} {
      dict set early $side [expr {$mean - $arrival}]
    }
  }
  return [list $mean $early]
}

proc sram_clock_place {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc sram_clock_connect {inst input output} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
}

proc sram_clock_branch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [$block findNet $::sram_clock_net]
  if {$root eq "NULL"} {
    utl::error FLW 923 "net $::sram_clock_net is gone after the tree"
  }
  set driver_master [$db findMaster sg13g2_buf_8]
  set stage_master [$db findMaster sg13g2_dlygate4sd1_1]
  lassign [column_bounds] east ay0 ay1 by0 by1

  # The gate is a size-1 cell beside the clock root: the branch takes one
  # buffer there, since the mouth drivers and their wires would slow the
  # template memory's whole tree behind it (0.45 ns in run 011).
  set gate [[$root getFirstOutput] getInst]
  set branch [odb::dbNet_create $block sram_clock_root_net]
  $branch setSigType CLOCK
  set branch_driver [odb::dbInst_create $block $driver_master sram_clock_root]
  sram_clock_connect $branch_driver $root $branch
  lassign [$gate getLocation] gate_x gate_y
  $branch_driver setLocation [expr {$gate_x + 19200}] $gate_y
  $branch_driver setPlacementStatus PLACED
  set root $branch
  foreach side {A B} {
    set y0 [expr {$side eq "A" ? $ay0 : $by0}]
    set y1 [expr {$side eq "A" ? $ay1 : $by1}]
    set ::sram_clock_y($side) [expr {round((($y0 + $y1) / 2.0) / 3.78) * 3.78}]
    set net [odb::dbNet_create $block "sram_clock_$side"]
    $net setSigType CLOCK
    set driver [odb::dbInst_create $block $driver_master "sram_clock_${side}_drv"]
    sram_clock_connect $driver $root $net
    sram_clock_place $driver [expr {$east + 2.0}] $::sram_clock_y($side)
    foreach name $::sram_clock_pins {
      if {[sram_clock_side $name] eq $side} {
        [[$block findInst $name] findITerm A_CLK] connect $net
      }
    }
  }

  sram_clock_tune 1
}

# DELAY STAGES
# Each stage goes between the chain's first cell and the net that feeds it.
# With estimate 0 the parasitics already loaded (an extraction) are kept.
proc sram_clock_tune {estimate} {
  set block [ord::get_db_block]
  set stage_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  foreach side {A B} {
    set stages($side) 0
    while {[$block findInst "sram_clock_${side}_dly[expr {$stages($side) + 1}]"] ne "NULL"} {
      incr stages($side)
    }
  }
  set lo [lindex $::sram_clock_early 0]
  set hi [lindex $::sram_clock_early 1]

  # LATE BRANCH
  # Where the branch arrives less than the window ahead (extracted wires can
  # make the register tree earlier than the tree stage estimated), its delay
  # stages become buffers, the last one first.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
  lassign [sram_clock_arrivals $estimate] mean early
  foreach side {A B} {
    for {set index $stages($side)} {$index > 0 && [dict get $early $side] < $lo + 0.03} {incr index -1} {
      set stage [$block findInst "sram_clock_${side}_dly$index"]
      if {[[$stage getMaster] getName] ne [$stage_master getName]} {
        continue
      }
      $stage swapMaster $buffer_master
      lassign [sram_clock_arrivals $estimate] mean early
      utl::report [format "SRAM clock %s: stage %s made a buffer, %.3f ns ahead" \
        $side [$stage getName] [dict get $early $side]]
    }
  }

  for {set round 0} {$round < 16} {incr round} {
    lassign [sram_clock_arrivals $estimate] mean early
    set added 0
    foreach side {A B} {
      set ahead [dict get $early $side]
      utl::report [format "SRAM clock %s: %.3f ns ahead of the register mean %.3f, %d stages" \
        $side $ahead $mean $stages($side)]
      if {$ahead <= $::sram_clock_aim + 0.08} {
        continue
      }
      set first [$block findInst [expr {$stages($side) == 0 ? \
        "sram_clock_${side}_drv" : "sram_clock_${side}_dly$stages($side)"}]]
      set root [[$first findITerm A] getNet]
      set index [incr stages($side)]
      set net [odb::dbNet_create $block "sram_clock_${side}_n$index"]
      $net setSigType CLOCK
      set stage [odb::dbInst_create $block $stage_master "sram_clock_${side}_dly$index"]
      [$first findITerm A] disconnect
      [$first findITerm A] connect $net
      sram_clock_connect $stage $root $net
      if {[info exists ::sram_clock_y($side)]} {
        lassign [column_bounds] east
        sram_clock_place $stage [expr {$east + 2.0 + 3.0 * $index}] $::sram_clock_y($side)
      } else {
        lassign [$first getLocation] x y
        sram_clock_place $stage [expr {[ord::dbu_to_microns $x] + 3.0}] [ord::dbu_to_microns $y]
      }
      incr added
      lappend fresh($side) $stage
    }
    if {$added == 0} {
      break
    }
    # A delay stage that takes the branch below the window's low end becomes
    # a buffer, a finer step (at the tree stage of run 019, one stage took the
    # lead from 0.85 to 0.59 ns at the slow corner).
    lassign [sram_clock_arrivals $estimate] mean early
    foreach side {A B} {
      if {[info exists fresh($side)] && [dict get $early $side] < $lo + 0.03} {
        set stage [lindex $fresh($side) end]
        $stage swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
        utl::report [format "SRAM clock %s: %.3f ns ahead, last stage %s made a buffer" \
          $side [dict get $early $side] [$stage getName]]
      }
      unset -nocomplain fresh($side)
    }
  }
  lassign [sram_clock_arrivals $estimate] mean early
  foreach side {A B} {
    set ahead [dict get $early $side]
    if {$ahead < $lo || $ahead > $hi} {
      utl::warn FLW 924 [format "SRAM clock %s %.3f ns ahead, outside %.1f to %.1f" $side $ahead $lo $hi]
    }
  }
}
