# CLOCK TREE PLAN
# The unit clock gates stand next to the clk_core pin, so that only the short
# trunk to them runs while run enable is low. The free-running registers hang
# on a branch of their own (clock_free_root), which is delayed after the tree
# to the gated registers' mean arrival. Every clock net is split by SRAM
# channel before the tree, since no signal layer crosses the column upright.

set ::clock_unit_gates {
  u_template_memory.u_unit_gate.u_cell
  u_template_builder.u_unit_gate.u_cell
  u_chip_window.u_unit_gate.u_cell
  u_correlator_array.u_unit_gate.u_cell
  u_metric_unit.u_unit_gate.u_cell
  u_best_select.u_unit_gate.u_cell
  u_survivor_store.u_unit_gate.u_cell
  u_decision_unit.u_unit_gate.u_cell
  u_sequencer.u_unit_gate.u_cell
}
set ::clock_free_window 0.05

proc clock_site {x y} {
  set x [expr {10.08 + round(($x - 10.08) / 0.48) * 0.48}]
  set y [expr {11.34 + round(($y - 11.34) / 3.78) * 3.78}]
  return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

# A cell stands legally only in its row's orientation, which is set before
# the location, since a later flip moves the cell by a row.
proc clock_put {inst location status} {
  lassign $location x y
  set orient ""
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 933 "no row for [$inst getName] at [ord::dbu_to_microns $y] um"
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Slots beside the root pin: two columns of five rows, just inside the core's
# notch edge, the middle row level with the pin.
proc clock_root_slot {index} {
  lassign $::floorplan(pin,clk_core) px py
  lassign $::floorplan(notch) nx0 ny0 nx1 ny1
  set x [expr {$nx1 + 10.08 + 0.96 + 9.6 * ($index / 5)}]
  set y [expr {$py + 3.78 * (($index % 5) - 2)}]
  return [clock_site $x $y]
}

proc clock_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "no instance $name"
  }
  return $inst
}

# UNIT GATES AT THE ROOT
proc clock_gates_place {} {
  set index 0
  foreach name $::clock_unit_gates {
    set inst [clock_inst $name]
    clock_put $inst [clock_root_slot $index] FIRM
    incr index
  }
  utl::report "clock: $index unit gates placed beside the clk_core pin"
}

proc clock_connect {inst input output} {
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

# FREE-RUNNING BRANCH
# Every register sink left on the root net moves behind clock_free_root, in the
# slot after the unit gates.
proc clock_free_branch {} {
  set block [ord::get_db_block]
  set root [$block findNet clk_core]
  set net [odb::dbNet_create $block clock_free]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_free_root]
  set moved 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[lsearch -exact $::clock_unit_gates [[$iterm getInst] getName]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  clock_connect $buffer $root $net
  clock_put $buffer [clock_root_slot [llength $::clock_unit_gates]] FIRM
  $root setSigType CLOCK
  utl::report "clock: $moved free-running sinks moved behind clock_free_root"
}

# PCLK ROOT
# The pclk registers hang behind clock_pclk_root, placed inside the core under
# the pin, so that stages ahead of them bring pclk to the clk_core mean. In
# mode shift both clocks come from the tester in phase.
proc clock_pclk_branch {} {
  set block [ord::get_db_block]
  set root [$block findNet pclk]
  set net [odb::dbNet_create $block clock_pclk]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_pclk_root]
  set moved 0
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  clock_connect $buffer $root $net
  set box [[$block findBTerm pclk] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 20.0}]
  clock_put $buffer [clock_site $x $y] PLACED
  $root setSigType CLOCK
  utl::report "clock: $moved pclk sinks moved behind clock_pclk_root"
}

# CLOCK NETS
# Nets from a clock port down through gates and buffers, sinks aside.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk_core pclk} {
    lappend queue [$block findNet $port]
  }
  set nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(slgcp|lgcp|buf|inv|dlygate)} $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# CHANNEL SPLIT
# The sinks of each clock net in a channel go behind a buffer fixed at that
# channel's mouth, so that the tree builder balances each channel's subtree
# and no clock net spans the column.
proc clock_channel_split {} {
  set db [ord::get_db]
  set master [$db findMaster sg13g2_buf_8]
  set block [ord::get_db_block]
  set index 0
  foreach net [clock_nets] {
    set sides {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      dict lappend sides [column_iterm_side $iterm] $iterm
    }
    if {![dict exists $sides A] || ![dict exists $sides B]} {
      continue
    }
    $net setSigType CLOCK
    foreach side {A B} {
      set sinks [dict get $sides $side]
      set channel_net [odb::dbNet_create $block "clock_${side}_$index"]
      $channel_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "clock_${side}_${index}_buf"]
      clock_connect $buffer $net $channel_net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $channel_net
      }
      lassign $::floorplan(channel,$side) cx0 cy0 cx1 cy1
      set y [expr {($cy0 + $cy1) / 2.0 + 3.78 * (($index / 2) % 8 - 4)}]
      clock_put $buffer [clock_site [expr {$cx1 + 1.92 + 7.2 * ($index / 16)}] $y] FIRM
      utl::report "clock: [$net getName] split, [llength $sinks] sinks in channel $side"
      incr index
    }
  }
  utl::report "clock: $index channel buffers before the tree"
}

# REGISTER GROUPS
# Where a clock net feeds both gates or channel buffers and registers, the
# registers go behind a buffer of their own, so that each group of registers
# can be delayed alone.
proc clock_register_split {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach net [clock_nets] {
    set drivers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[clock_group_driver [$iterm getInst]]} {
        incr drivers
      } else {
        lappend registers $iterm
      }
    }
    if {$drivers == 0 || [llength $registers] == 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set group_net [odb::dbNet_create $block "clock_regs_$index"]
    $group_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "clock_regs_${index}_buf"]
    clock_connect $buffer $net $group_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $group_net
    }
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [ord::microns_to_dbu 9.6]}] $y
    $buffer setPlacementStatus PLACED
    utl::report "clock: [llength $registers] registers of [$net getName] behind clock_regs_${index}_buf"
    incr index
  }
}

proc clock_crossings_check {label} {
  set crossing 0
  foreach net [clock_nets] {
    set sides {}
    foreach iterm [$net getITerms] {
      dict set sides [column_iterm_side $iterm] 1
    }
    if {[dict exists $sides A] && [dict exists $sides B]} {
      utl::warn FLW 931 "clock net [$net getName] crosses the SRAM column $label"
      incr crossing
    }
  }
  if {$crossing > 0} {
    utl::error FLW 932 "$crossing clock nets cross the SRAM column $label"
  }
  utl::report "clock: no clock net crosses the SRAM column $label"
}

# ARRIVALS
# Register clock arrivals at the loaded corner, SRAM pins aside, as lists of
# free-running and gated arrivals.
proc clock_arrivals {clock} {
  set free {}
  set gated {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::floorplan(sram_master)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[clock_behind_free $net]} {
      lappend free $arrival
    } else {
      lappend gated $arrival
    }
  }
  return [list $free $gated]
}

# Whether a clock net lies below clock_free_root.
proc clock_behind_free {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_free_root"} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc clock_stats {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc clock_report {label} {
  lassign [clock_arrivals clk_core] free gated
  lassign [clock_stats $free] free_count free_min free_mean free_max
  lassign [clock_stats $gated] gated_count gated_min gated_mean gated_max
  lassign [clock_stats [concat $free $gated]] count low mean high
  utl::report [format "clock %s: clk_core registers %d, arrival %.3f to %.3f ns, mean %.3f, spread %.3f" \
    $label $count $low $high $mean [expr {$high - $low}]]
  utl::report [format "clock %s: gated %d, %.3f to %.3f, mean %.3f; free-running %d, %.3f to %.3f, mean %.3f" \
    $label $gated_count $gated_min $gated_max $gated_mean $free_count $free_min $free_max $free_mean]
  lassign [clock_stats [lindex [clock_arrivals pclk] 1]] pclk_count pclk_min pclk_mean pclk_max
  utl::report [format "clock %s: pclk registers %d, %.3f to %.3f ns, mean %.3f" \
    $label $pclk_count $pclk_min $pclk_max $pclk_mean]
  return [list $free_mean $gated_mean]
}

# BRANCH BALANCE
# The tree builder balances the sinks of each net, not the nets behind
# different gates, and its own balancing puts chains of its root buffer on the
# trunk ahead of the unit gates, which then run while run enable is low. So the
# tree is built without it, and delay stages go right after each gate, channel
# buffer and clock_free_root whose registers arrive early, until every group's
# mean is within the window of the latest one.
set ::clock_balance_window 0.06
set ::clock_stage_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
array set ::clock_stage_delay {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_2 0.15 sg13g2_buf_1 0.10}

proc clock_group_driver {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_slgcp* $master] || [regexp {^clock_([AB]|regs)_\d+_buf$} $name]
    || $name eq "clock_free_root" || $name eq "clock_pclk_root"}]
}

proc clock_input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The group driver above a net: the first gate, channel buffer or free root
# upstream, or "" at the port.
proc clock_driver_above {net} {
  for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[clock_group_driver $inst]} {
      return $inst
    }
    set net [clock_input_net $inst]
  }
  return ""
}

proc clock_groups {} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::floorplan(sram_master)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set driver [clock_driver_above [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne ""} {
      dict lappend groups [$driver getName] $arrival
    }
  }
  return $groups
}

proc clock_insert_stage {driver master} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  set index [incr ::clock_stage_index]
  set net [odb::dbNet_create $block "clock_delay_$index"]
  $net setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  # The stage stands at its loads, usually the root buffer of the tree below,
  # so that the driver, not the weak stage, drives the long wire to them
  # (run 011: a buf_2 stage beside its gate drove 134 fF at 0.43 ns slew).
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_delay_${index}_cell"]
  clock_connect $stage $output $net
  $stage setLocation [expr {$x + [ord::microns_to_dbu 4.8]}] $y
  $stage setPlacementStatus PLACED
  return $stage
}

# Stage delays as built, the largest seen of each master, so that a stage
# never takes a group past the target.
proc clock_stage_measure {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_*_cell [$inst getName]]} {
      continue
    }
    set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
    set output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]
    if {![string is double -strict $input] || ![string is double -strict $output] || abs($output) > 1e6} {
      continue
    }
    set master [[$inst getMaster] getName]
    set ::clock_stage_delay($master) [expr {max($::clock_stage_delay($master), $output - $input)}]
  }
}

# The longest stage that fits the room, or none.
proc clock_stage_fit {room} {
  if {$room <= $::clock_balance_window} {
    return ""
  }
  foreach master $::clock_stage_masters {
    if {$::clock_stage_delay($master) <= $room - 0.02} {
      return $master
    }
  }
  return ""
}

proc clock_balance {label {estimate 1}} {
  set ::clock_stage_index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_delay_(\d+)_cell$} [$inst getName] -> index] && $index > $::clock_stage_index} {
      set ::clock_stage_index $index
    }
  }
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set means {}
    set target -1e9
    dict for {name arrivals} [clock_groups] {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      dict set means $name $mean
      set target [expr {max($target, $mean)}]
    }
    # What each driver and everything below it can take: a stage after a
    # driver delays every group beneath it too.
    set room {}
    dict for {name mean} $means {
      set room_here [expr {$target - $mean}]
      set inst [$block findInst $name]
      while {$inst ne ""} {
        set key [$inst getName]
        if {![dict exists $room $key] || $room_here < [dict get $room $key]} {
          dict set room $key $room_here
        }
        set inst [clock_driver_above [clock_input_net $inst]]
      }
    }
    clock_stage_measure
    set inserted 0
    foreach name [lsort [dict keys $room]] {
      set need [dict get $room $name]
      set inst [$block findInst $name]
      # a parent that can take a stage takes it first
      set parent [clock_driver_above [clock_input_net $inst]]
      if {$parent ne "" && [clock_stage_fit [dict get $room [$parent getName]]] ne ""} {
        continue
      }
      set master [clock_stage_fit $need]
      if {$master ne ""} {
        clock_insert_stage $inst $master
        incr inserted
      }
    }
    utl::report [format "clock balance %s, round %d: target %.3f ns, %d stages added, stage delays %s" \
      $label $round $target $inserted [lmap master $::clock_stage_masters {format %.2f $::clock_stage_delay($master)}]]
    if {$inserted == 0} {
      break
    }
    incr added $inserted
  }
  utl::report "clock balance $label: $added delay stages after gates, channel buffers and the free root"
}

# LEAF BALANCE
# The branch balance evens the groups' means, but a group's own tree can still
# leave a leaf well ahead of the latest registers: release 2.0 spread 0.513 ns
# at the slow corner, 8 builder and chip window registers early against 51
# template write registers late. A leaf whose earliest register is more than
# the spread ahead of the latest one gets a delay stage in front of its
# driver, the smallest that closes the gap without passing the latest
# register, so that the setup paths launched from the leaf lose no more than
# that.
array set ::clock_leaf_delay {sg13g2_buf_1 0.10 sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd3_1 0.80}
set ::clock_leaf_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}

proc clock_leaf_arrivals {} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk_core]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::floorplan(sram_master)} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
  }
  return $leaves
}

proc clock_leaf_balance {label spread} {
  set block [ord::get_db_block]
  if {![info exists ::clock_leaf_index]} {
    set ::clock_leaf_index 0
  }
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    # stage delays as built, the largest seen of each master
    foreach inst [$block getInsts] {
      if {![string match clock_leaf_*_cell [$inst getName]]} {
        continue
      }
      set input [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]
      set output [get_property [sta::find_pin [$inst getName]/X] arrival_max_rise]
      if {[string is double -strict $input] && [string is double -strict $output] && abs($output) < 1e6} {
        set master [[$inst getMaster] getName]
        set ::clock_leaf_delay($master) [expr {max($::clock_leaf_delay($master), $output - $input)}]
      }
    }
    set leaves [clock_leaf_arrivals]
    set latest -1e9
    set earliest 1e9
    dict for {name arrivals} $leaves {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
      set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$arrivals])}]
    }
    utl::report [format "clock leaves %s, round %d: clk_core registers %.3f to %.3f ns, spread %.3f, goal %.3f" \
      $label $round $earliest $latest [expr {$latest - $earliest}] $spread]
    set inserted 0
    dict for {name arrivals} $leaves {
      set need [expr {$latest - $spread - [tcl::mathfunc::min {*}$arrivals]}]
      set room [expr {$latest - 0.03 - [tcl::mathfunc::max {*}$arrivals]}]
      if {$need <= 0} {
        continue
      }
      set master ""
      foreach candidate $::clock_leaf_masters {
        set delay $::clock_leaf_delay($candidate)
        if {$delay > $room} {
          break
        }
        set master $candidate
        if {$delay >= $need} {
          break
        }
      }
      if {$master eq ""} {
        utl::report [format "clock leaves %s: %s is %.3f ns short with %.3f ns of room, no stage fits" $label $name $need $room]
        continue
      }
      set driver [[[$block findNet $name] getFirstOutput] getInst]
      set input ""
      foreach pin {A CLK} {
        set iterm [$driver findITerm $pin]
        if {$iterm ne "NULL"} {
          set input $iterm
          break
        }
      }
      if {$input eq ""} {
        utl::error FLW 935 "clock leaves: the driver [$driver getName] of $name has no clock input"
      }
      set source [$input getNet]
      set index [incr ::clock_leaf_index]
      set net [odb::dbNet_create $block "clock_leaf_$index"]
      $net setSigType CLOCK
      $input disconnect
      $input connect $net
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_leaf_${index}_cell"]
      clock_connect $stage $source $net
      lassign [$driver getLocation] x y
      $stage setLocation [expr {$x + [ord::microns_to_dbu 4.8]}] $y
      $stage setPlacementStatus PLACED
      utl::report [format "clock leaves %s: %s %.3f to %.3f ns, %s in front of %s" $label $name \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $master [$driver getName]]
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
    incr added $inserted
  }
  utl::report "clock leaves $label: $added delay stages in front of leaf drivers"
  return $added
}

# CLOCK FANOUT
# The builder can leave a root with more sinks than the kit's fanout limit of
# 8 (run 013: clkbuf_0_clock_pclk drove 16 buffers). Its loads are split into
# groups of at most 8 by position, each behind a new buffer at its centre.
proc clock_fanout_repair {label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
      set index [incr ::clock_fanout_index]
      set group_net [odb::dbNet_create $block "clock_fanout_$index"]
      $group_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "clock_fanout_${index}_buf"]
      set xs {}
      set ys {}
      foreach member $members {
        lassign $member x y iterm
        lappend xs $x
        lappend ys $y
        $iterm disconnect
        $iterm connect $group_net
      }
      clock_connect $buffer $net $group_net
      $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    utl::report "clock fanout $label: [$net getName] drove [llength $loads], now $groups buffers"
  }
  utl::report "clock fanout $label: $added buffers added"
}
set ::clock_fanout_index 0
