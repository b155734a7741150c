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

# Sign-off's cell views and RC corners (run 009). The port budgets count from
# the mean clock arrival, so the parasitics come first.
source $::env(CCK_FLOW_DIR)/signoff_timing.tcl
read_signoff_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CCK_SDC_FILE)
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
# Every net's pins before a change
proc pin_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}
set before [pin_snapshot]

# BRANCH BALANCE
# A clock root over the fanout limit is split first. On extracted wires the
# register groups drift apart again. The tree stage's
# balance runs once more on the loaded parasitics, before the SRAM branch is
# retuned to the new mean (flow/clock_tree.tcl).
source $::env(CCK_FLOW_DIR)/clock_tree.tcl
clock_fanout_repair "on the routed tree"
clock_report "on extracted wires"
clock_balance "on extracted wires" 0
detailed_placement

# LEAF BALANCE
# The goal of 0.40 ns leaves room for sign-off's own extraction, which read
# release 2.0's spread 0.044 ns wider than the flow's (run 022c).
clock_leaf_balance "on extracted wires" 0.40
detailed_placement

# SRAM CLOCK BRANCH
# On extracted wires the register tree is later than the tree stage estimated,
# and the SRAM clocks stood 1.13 ns ahead of its mean at the slow corner in
# run 008 (plan 0.6 to 0.9). More delay stages go in front of the mouth drivers.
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

# SRAM OUTPUTS, SETUP AND HOLD
# Hold is repaired to 0.18 ns: run 012's sign-off missed hold by up to
# 0.04 ns on paths that this session read at 0.05, through clock stages that
# the balance above added without extracted wires, and release 2.0 holds
# 0.10 ns at the fast corner with the block's fill extracted as grounded
# metal. A repair to 0.15 ns left +0.117 ns without the fill and +0.101 ns
# with it (run 022a).
# repair_design buffers the SRAM outputs whose extracted load is over the
# macro's 64 fF, with a margin for the maximum RC corner. Setup is repaired to
# 0.40 ns on sign-off's extraction, which does not see the fill: grounded, the
# fill took up to 0.29 ns from paths at 0.4 to 0.6 ns in release 1.4 (run
# 021), and release 2.0 holds 0.15 ns with it. Nets without wires are
# estimated.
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
repair_timing -setup -setup_margin 0.4 -repair_tns 100
# The hold repair keeps 0.30 ns of setup. Without that bound it put a
# dlygate4sd3_1 on the tap_i[0] port net, driving 171 fF at a 1.09 ns slew,
# and left that input 0.107 ns of setup and 0.021 ns with the grounded fill
# (run 023b's first ECO round).
repair_timing -hold -hold_margin 0.18 -setup_margin 0.30
detailed_placement

# HOLD CELLS ON LONG NETS
# The hold repair sees no wires on the nets that it makes, and a delay cell
# of drive 1 can then be left driving a long net: run 023b's round put a
# dlygate4sd3_1 on tap_i[0], driving 171 fF at a 1.09 ns slew, and that
# input kept 0.107 ns of setup, 0.021 ns with the grounded fill. A delay
# cell whose loads lie over 100 um from it gets a buffer beside it that
# drives them, and hold is repaired once more.
set hold_drivers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set reach 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
  }
  if {[ord::dbu_to_microns $reach] <= 100.0} {
    continue
  }
  incr hold_drivers
  insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/X]] -buffer_cell sg13g2_buf_4 \
    -location [list [ord::dbu_to_microns [expr {$x + 2400}]] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_drive_$hold_drivers -net_name eco_hold_drive_net_$hold_drivers
}
utl::report "delay cells on long nets given a driver: $hold_drivers"
detailed_placement
repair_timing -hold -hold_margin 0.18 -setup_margin 0.30
detailed_placement

# SPARE REACH
# The lattice covers the registers where global placement left them, and the
# check measures them on the final layout: run 022b had five registers up to
# 107.6 um from a spare kind, against 100 um. A register over 97.5 um from a
# kind now gets a cluster of its own (flow/spares.tcl).
source $::env(CCK_FLOW_DIR)/spares.tcl
if {[spare_mend 97.5] > 0} {
  detailed_placement
}
spare_fix
spare_report
column_split "after the ECO" {SIGNAL}
detailed_placement
column_report "after the ECO"
clock_crossings_check "after the ECO"
clock_report "after the ECO"

# ROUTE
# Each net whose pins changed, moved or resized since the snapshot in $before
# loses its wires. The nets left with wires keep them; global routing gives
# every net its guides again, and the router takes up only what has none.
proc route_changed {before label} {
  set block [ord::get_db_block]
  set eco $::env(RESULTS_DIR)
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
  utl::report "$label: wires taken off $rerouted nets for rerouting"
  global_route -congestion_report_file $eco/congestion_eco.rpt -verbose
  detailed_route -output_drc $eco/eco_drc.rpt -droute_end_iter 64 -verbose 1

  # ANTENNAS
  # The rerouted nets broke the antenna rule on six nets in the first
  # sign-off of this round, so diodes are repaired and routed as the flow does.
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $eco/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# Sign-off's extraction of the routed block, in a process of its own
# (flow/eco_extract.tcl), read back as one SPEF scaled to each RC corner.
proc extract_routed {label} {
  set odb $::env(RESULTS_DIR)/eco_routed.odb
  set spef $::env(RESULTS_DIR)/eco_routed.spef
  write_db $odb
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set log $::env(RESULTS_DIR)/eco_extract.log
  if {[catch {exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
      -threads $threads $::env(CCK_FLOW_DIR)/eco_extract.tcl > $log 2>@1} message]} {
    error "$label: the extraction failed ($message), log $log"
  }
  read_signoff_spef $spef
  file delete $odb $spef
  utl::report [format "%s: worst setup %.3f ns (slow), worst hold %.3f ns (fast)" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

route_changed $before "first route"

# SETUP ON THE ROUTED WIRES
# The repairs above judge the nets that they make or move by estimate, and the
# router then lays them anew. In run 023d, legalisation beside the hold cells
# moved the buffer at the far end of a 244 um net from a nand4_1
# (u_best_select.cycle_list[49]) by 3.7 um; the net's new route carried 46 fF
# where the old one carried 34, and the path from u_metric_unit.out_rank[6]
# to u_best_select.new_list[49] fell from +0.455 ns to +0.188 ns at sign-off,
# +0.135 ns with the grounded fill. So the routed block is extracted as
# sign-off extracts it, setup is repaired to 0.40 ns once more and hold to
# 0.12 ns (on run 023d's final layout the fast corner held +0.134 ns, with
# over 20 endpoints under 0.18 ns), and the nets that change are routed
# again. A second extraction reports what that left.
extract_routed "routed"
set before [pin_snapshot]
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin 0.12 -setup_margin 0.30
detailed_placement
route_changed $before "second route"
extract_routed "routed again"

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
