# SPARE FLOP CLOCK TRIAL
# The metal-only change that hangs a spare flop on a clock, tried on the final
# database in memory (nothing is written back). For every cluster the nearest
# branch net of the tree that feeds a leaf buffer and drives fewer than 8 loads
# is found; then one cluster's buffer is connected to its branch net and its
# flop's clock pin to the buffer, and the flop's clock is timed against the
# registers of that leaf.
source $::env(CCK_FLOW_DIR)/clock_tree.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TRIAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set limit 8

proc fail {message} {
  puts "spare_clock_trial: FAIL: $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# BRANCH NETS
# A leaf buffer drives registers; the net at its input is a branch net.
# TRIAL_GATE keeps the branches below one clock gate, and TRIAL_CLUSTER
# names the cluster whose flop is hung (by default cluster 00).
set trial_nets [clock_nets]
if {[info exists ::env(TRIAL_GATE)] && $::env(TRIAL_GATE) ne ""} {
  set gate [$block findInst $::env(TRIAL_GATE)]
  if {$gate eq "NULL"} {
    fail "no clock gate $::env(TRIAL_GATE)"
  }
  set trial_nets [list [[$gate findITerm GCLK] getNet]]
  set frontier $trial_nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
          set out [[[$iterm getInst] findITerm X] getNet]
          lappend trial_nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  puts "spare_clock_trial: [llength $trial_nets] clock nets below $::env(TRIAL_GATE)"
}
# expr would read "00" as the number 0, so the default is set by if
set trial_cluster 00
if {[info exists ::env(TRIAL_CLUSTER)] && $::env(TRIAL_CLUSTER) ne ""} {
  set trial_cluster $::env(TRIAL_CLUSTER)
}
set branches {}
foreach net $trial_nets {
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$out getNet] getITerms] {
      if {![$sink isOutputSignal] && [[[$sink getInst] getMaster] isSequential]} {
        set name [$net getName]
        set leaves [expr {[dict exists $branches $name] ? [lindex [dict get $branches $name] 2] : {}}]
        lappend leaves [list [centre $inst] $inst]
        dict set branches $name [list $net $loads $leaves]
        break
      }
    }
  }
}
# Below one gate every branch net may be full. A leaf net with room then takes
# the spare buffer, one stage below the registers that it clocks.
set leaf_nets {}
if {[info exists gate]} {
  foreach net $trial_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      dict set leaf_nets [$net getName] [list $net $loads [list [list [centre $driver] $driver]]]
    }
  }
}
if {[dict size $branches] == 0 && [dict size $leaf_nets] == 0} {
  fail "no branch net above a leaf buffer found"
}
set open 0
dict for {name entry} $branches {
  if {[lindex $entry 1] < $limit} {
    incr open
  }
}
puts "spare_clock_trial: [dict size $branches] branch nets above leaf buffers, $open with fewer than $limit loads"
if {[dict size $leaf_nets]} {
  set open_leaves 0
  dict for {name entry} $leaf_nets {
    if {[lindex $entry 1] < $limit} {
      incr open_leaves
    }
  }
  puts "spare_clock_trial: [dict size $leaf_nets] leaf nets below the gate, $open_leaves with fewer than $limit loads"
}

# NEAREST BRANCH OF EACH CLUSTER
set worst 0.0
set clusters 0
set chosen ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_buf$} [$inst getName] -> index]} {
    continue
  }
  incr clusters
  set here [centre $inst]
  set best ""
  foreach candidates [list $branches $leaf_nets] {
    dict for {name entry} $candidates {
      lassign $entry net loads leaves
      if {$loads >= $limit} {
        continue
      }
      foreach item $leaves {
        lassign $item at leaf
        set far [distance $here $at]
        if {$best eq "" || $far < [lindex $best 0]} {
          set best [list $far $net $leaf]
        }
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    fail "no branch net with room for cluster $index"
  }
  set worst [expr {max($worst, [lindex $best 0])}]
  if {$trial_cluster eq "nearest"} {
    if {$chosen eq "" || [lindex $best 0] < [lindex $chosen 1]} {
      set chosen [list $index {*}$best]
    }
  } elseif {$index eq $trial_cluster} {
    set chosen [list $index {*}$best]
  }
}
if {$clusters == 0} {
  fail "no spare cluster found"
}
if {$chosen eq ""} {
  fail "no cluster $trial_cluster"
}
puts [format "spare_clock_trial: %d clusters, the farthest %.1f um from a leaf buffer on a branch net with room" $clusters $worst]

# TRIAL CONNECTION
lassign $chosen index far branch leaf
set buffer [$block findInst spare_${index}_buf]
set flop [$block findInst spare_${index}_flop]
set clock_pin [$flop findITerm CLK]
set input [$buffer findITerm A]
# the change lifts the spares' dont_touch where it rewires them
$buffer setDoNotTouch 0
[$input getNet] setDoNotTouch 0
[$clock_pin getNet] setDoNotTouch 0
$input disconnect
$input connect $branch
set trial_net [odb::dbNet_create $block spare_${index}_clock]
[$buffer findITerm X] connect $trial_net
$clock_pin disconnect
$clock_pin connect $trial_net
set kind [expr {[dict exists $leaf_nets [$branch getName]] ? "leaf net" : "branch net"}]
puts [format "spare_clock_trial: spare_%s_buf on %s %s (%d loads now), %.1f um from leaf %s" $index $kind [$branch getName] \
  [expr {[llength [$branch getITerms]] - 1}] $far [$leaf getName]]

set ::clock_tree_built 1
read_sdc $::env(CCK_FLOW_DIR)/cck_demod.sdc
estimate_parasitics -placement
set pin [get_pins spare_${index}_flop/CLK]
set arrival [get_property $pin arrival_max_rise]
set slew [get_property $pin slew_max]
set leaf_arrivals {}
foreach sink [[[$leaf findITerm X] getNet] getITerms] {
  if {![$sink isOutputSignal]} {
    lappend leaf_arrivals [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]
  }
}
if {![string is double -strict $arrival] || [llength $leaf_arrivals] == 0} {
  fail "the trial flop's clock has no arrival"
}
set mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
puts [format "spare_clock_trial: slow corner, estimated wires: flop clock %.3f ns, leaf registers %.3f ns (%+.3f), clock slew %.3f ns" \
  $arrival $mean [expr {$arrival - $mean}] $slew]
report_check_types -max_fanout -violators
