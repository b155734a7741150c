# ECO ON THE ROUTED BLOCK
# Runs on the flow's 6_final.odb and writes 6_1_fill.odb and .sdc of the eco
# variant, whose final report and GDS the flow then makes. The edits follow
# the first whole sign-off run (run 007).
set results $::env(ECO_SOURCE)
set eco $::env(RESULTS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
source $::env(CCK_FLOW_DIR)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(CCK_SDC_FILE)
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
set block [ord::get_db_block]

# Every net's pins as they stand, so that each net whose pins change, move or
# resize can be rerouted
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# PCLK TREE DELAY
# In mode shift both clocks come from the tester in phase, and pclk's tree is
# about 2.2 ns shorter than clk_core's, so every path from pclk into clk_core
# misses hold there (-1.89 ns, synchroniser first stages and scan_out[7]).
# Delay cells at pclk's root bring its registers to clk_core's mean arrival.
# Mode func times the two clocks apart, and its port budgets follow the mean.
proc clock_mean {clock} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
set root_sinks {}
foreach iterm [$pclk_net getITerms] {
  lappend root_sinks [$iterm getInst]
}
lassign [$pclk_port getBBox] px py
set stage 0
set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set fine [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
while {$stage < 16} {
  set gap [expr {[clock_mean clk_core] - [clock_mean pclk]}]
  utl::report [format "pclk mean %.3f ns behind clk_core's, %d delay stages" $gap $stage]
  if {$gap < -0.05} {
    break
  }
  # each stage goes between the port net and the tree, coarse ones first
  incr stage
  set master [expr {$gap > 0.7 ? $coarse : $fine}]
  set inst [odb::dbInst_create $block $master "eco_pclk_delay_$stage"]
  set net [odb::dbNet_create $block "eco_pclk_delay_net_$stage"]
  $net setSigType CLOCK
  foreach iterm [$pclk_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $pclk_net
  [$inst findITerm X] connect $net
  set first [lindex $root_sinks 0]
  lassign [$first getLocation] fx fy
  $inst setLocation [expr {$fx + 2000 * $stage}] $fy
  $inst setPlacementStatus PLACED
  detailed_placement
}

# PORT REGISTER CLOCKS
# Port registers must clock within 0.5 ns of the mean. The builder's tree is
# eight buffers deep over a small area, and the first flop of chain 0, behind
# scan_in[0], clocked 1.0 ns late. Such a register's clock pin moves up its
# branch, one buffer at a time, until it is within 0.35 ns.
set mean [clock_mean clk_core]
set port_registers {}
# Port registers are found through the logic between them and the ports with
# a budget; the test pins and resets, which reach every flop, are left out.
proc is_register {inst} {
  return [regexp {^sg13g2_(s?dfr|dll|sdf)} [[$inst getMaster] getName]]
}
proc port_reach {net forward} {
  set found {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue here]
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] == $forward || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other isOutputSignal] != $forward || [$next getSigType] ni {SIGNAL}} {
          continue
        }
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(chip_|tap_|run_en|dec_|apb_|scan_in|scan_out)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach register [port_reach [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set port_registers $register 1
  }
}
utl::report "port registers: [dict size $port_registers]"
set pulled 0
foreach name [dict keys $port_registers] {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  for {set level 0} {$level < 6} {incr level} {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival - $mean <= 0.35} {
      break
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    incr pulled
    utl::report [format "port register %s: clock %.3f ns after the mean, moved above %s" $name [expr {$arrival - $mean}] [$driver getName]]
  }
}
utl::report "port register clock pins moved: $pulled"

# SRAM CLOCK BRANCH
# On extracted wires the register tree is later than the tree stage estimated,
# and the SRAM clocks stood 1.13 ns ahead of its mean at the slow corner
# (plan 0.6 to 0.9). More delay stages go in front of the mouth drivers.
source $::env(CCK_FLOW_DIR)/sram_clock.tcl
sram_clock_tune 0
detailed_placement

# CLOCK PIN SLEW
# Clock pins reached 170 ps at the typical corner (limit 150 ps) behind split
# buffers at the channel mouths, which drive registers up to 800 um into the
# channel. Where a driver stands that far from its sinks, a repeater goes at
# their centre; a near driver is sized up instead.
set drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.18} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set drivers [get_full_name $net] $net
}
set repeaters 0
set upsized 0
dict for {name net} $drivers {
  set db_net [sta::sta_to_db_net $net]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_at [list $x $y]
    } else {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || [llength $xs] == 0} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [ord::dbu_to_microns [expr {abs($cx - [lindex $driver_at 0]) + abs($cy - [lindex $driver_at 1])}]]
  if {$distance > 300.0} {
    incr repeaters
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
      -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
      -buffer_name eco_clock_repeater_$repeaters -net_name eco_clock_repeater_net_$repeaters
    # insert_buffer may add a number to the names given
    foreach inst [$block getInsts] {
      if {[string match "eco_clock_repeater_${repeaters}*" [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
      }
    }
    utl::report [format "clock net %s: repeater %.0f um from its driver" $name $distance]
    continue
  }
  set master [[$driver getMaster] getName]
  set bigger [dict get {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} $master]
  if {$bigger ne $master} {
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
    utl::report "clock net $name: $master to $bigger"
  }
}
utl::report "clock repeaters added: $repeaters, drivers sized up: $upsized"
detailed_placement

# SRAM OUTPUTS AND SETUP
# repair_design buffers the SRAM outputs whose extracted load is over the
# macro's 64 fF, with a margin for the maximum RC corner; setup is repaired with
# the same margin. Nets without wires are estimated.
repair_design -cap_margin 20 -slew_margin 10

# The SRAM outputs are judged against their 64 fF at the maximum RC, which
# repair_design's margin did not reach on three of them: an output whose net
# spans more than 120 um gets a buffer at the pin.
set pin_buffers 0
foreach cell [get_cells -filter "ref_name == $::floorplan(sram_master)"] {
  set inst [sta::sta_to_db_inst $cell]
  set facing_up [expr {[$inst getOrient] eq "MX"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {$facing_up ? [$box yMax] + 2000 : [$box yMin] - 6000}]
    set span 0
    foreach other [[sta::sta_to_db_net $net] getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] ox oy
      set span [expr {max($span, abs($ox - $px) + abs($oy - $py))}]
    }
    if {[ord::dbu_to_microns $span] > 120.0} {
      incr pin_buffers
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] \
        -buffer_name eco_sram_out_$pin_buffers -net_name eco_sram_out_net_$pin_buffers
    }
  }
}
utl::report "SRAM outputs buffered at the pin: $pin_buffers"
detailed_placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
column_split "after the ECO" {SIGNAL CLOCK}
detailed_placement
column_report "after the ECO"

# ROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::report "wires taken off $rerouted nets for rerouting"
# The nets left with wires keep them; global routing gives every net its guides
# again, and the router takes up only what has none.
global_route -congestion_report_file $eco/congestion_eco.rpt -verbose
detailed_route -output_drc $eco/eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# The rerouted nets broke the antenna rule on six nets in the first sign-off
# of this round, so diodes are repaired and routed as the flow does.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $eco/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $eco/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $eco/6_1_fill.odb
write_sdc -no_timestamp $eco/6_1_fill.sdc
file copy -force $eco/6_1_fill.sdc $eco/6_final.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
