# CLOCK POWER BY BRANCH, KIND AND LEVEL
# Runs in openroad on a database with its typical-corner parasitics and a
# window's activity (the SAIF that make check-power writes). Every cell of
# OpenSTA's Clock group is put on a branch:
#   trunk       from the clk_core pin down to the unit gates and clock_free_root
#   gate <unit> a unit gate and everything below it, the SRAM branch aside
#   free        clock_free_root and everything below it
#   sram        the early SRAM branch (sram_clock_*)
#   pclk        everything below the pclk pin
# and its power is split by kind: the cell's internal power, and its output
# net's switching power shared out over the net's wire, the clock-cell input
# pins it drives, the register and latch clock pins, the clock-gate clock pins,
# the SRAM clock pins and the driver's own output pin, in proportion to their
# capacitance. The sum is checked against report_power's Clock group.
# Environment: CLOCK_POWER_ODB, CLOCK_POWER_SAIF, CLOCK_POWER_OUT for the
# table, and CLOCK_POWER_SPEF, or "estimate" for a placed database, whose
# wires are then estimated from placement with the platform's values.
# The SAIF comes from a netlist that may have another tree, so each clock
# cell's output takes the activity of the gate output or clock pin above it,
# which keep their names from synthesis; only those are read from the SAIF.

foreach name {CLOCK_POWER_ODB CLOCK_POWER_SPEF CLOCK_POWER_SAIF CLOCK_POWER_OUT PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_power: FAIL: $name is not set"
    exit 1
  }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(CLOCK_POWER_ODB)
set ::MODE func
set ::clock_tree_built 1
read_sdc flow/cck_demod.sdc
if {$::env(CLOCK_POWER_SPEF) eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_POWER_SPEF)
}
read_saif -scope power_top/bench/dut $::env(CLOCK_POWER_SAIF)

set scene [sta::cmd_scene]
set block [ord::get_db_block]

array set ::parent_of {}
proc clock_cell {inst} {
  return [regexp {^sg13g2_(slgcp|lgcp|buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# TRAVERSAL
# branch and level of every clock cell, from each clock pin down
set queue {}
foreach port {clk_core pclk} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    puts "clock_power: FAIL: no net $port"
    exit 1
  }
  lappend queue [list $net [expr {$port eq "pclk" ? "pclk" : "trunk"}] 0]
}
array set branch_of {}
array set level_of {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net branch level
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![clock_cell $inst]} {
      continue
    }
    set name [$inst getName]
    if {[info exists branch_of($name)]} {
      continue
    }
    set here $branch
    if {[string match sram_clock_* $name]} {
      set here sram
    } elseif {$name eq "clock_free_root"} {
      set here free
    } elseif {$branch eq "trunk" && [regexp {^(u_\w+)\.u_unit_gate\.u_cell$} $name -> unit]} {
      set here "gate $unit"
    }
    set branch_of($name) $here
    set ::parent_of($name) [expr {[$net getFirstOutput] eq "NULL" ? [$net getName] : [[[$net getFirstOutput] getInst] getName]}]
    set level_of($name) [expr {$level + 1}]
    set out [out_net $inst]
    if {$out ne "NULL"} {
      lappend queue [list $out $here [expr {$level + 1}]]
    }
  }
}

# ACTIVITY
# Each clock cell's output takes the activity of the nearest gate output or
# clock pin above it. A gate output keeps its activity from the SAIF.
set period [expr {[get_property [get_clocks clk_core] period] * 1e-9}]
proc source_activity {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    return ""
  }
  return $::parent_of($name)
}
set carried 0
foreach name [array names branch_of] {
  set origin [source_activity $name]
  if {$origin eq ""} {
    continue
  }
  # up to a gate or a clock pin
  while {[info exists ::parent_of($origin)]} {
    set inst [[ord::get_db_block] findInst $origin]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      break
    }
    set origin $::parent_of($origin)
  }
  if {[info exists ::parent_of($origin)]} {
    set pin [sta::find_pin $origin/GCLK]
  } else {
    set pin [sta::find_pin $origin]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    puts "clock_power: FAIL: no activity source $origin for $name"
    exit 1
  }
  lassign [get_property $pin activity] activity duty
  set inst [[ord::get_db_block] findInst $name]
  set out [out_net $inst]
  if {$out eq "NULL"} {
    continue
  }
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] eq $inst} {
      set_power_activity -pins [get_pins $name/[[$iterm getMTerm] getName]] \
        -activity [expr {$activity * $period}] -duty $duty
      incr carried
    }
  }
}
puts "clock_power: activity carried down to $carried clock cell outputs"

# POWER
set kinds {internal dummy wire buffer_in register_ck gate_ck sram_ck driver_out}
array set sum {}
array set cells {}
array set masters {}
array set levels {}
array set by_master {}
array set count_master {}
set total 0.0
foreach name [lsort [array names branch_of]] {
  set inst [$block findInst $name]
  set branch $branch_of($name)
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage all
  set total [expr {$total + $all}]
  incr cells($branch)
  dict incr masters($branch) $master
  dict incr levels($level_of($name)) $master
  # a cell with no output net is one of the builder's dummy loads
  set out [out_net $inst]
  set kind [expr {$out eq "NULL" ? "dummy" : "internal"}]
  set sum($branch,$kind) [expr {[info exists sum($branch,$kind)] ? $sum($branch,$kind) + $internal + $leakage : $internal + $leakage}]
  set by_master($master) [expr {[info exists by_master($master)] ? $by_master($master) + $all : $all}]
  incr count_master($master)
  set parts [dict create wire 0.0 buffer_in 0.0 register_ck 0.0 gate_ck 0.0 sram_ck 0.0 driver_out 0.0]
  if {$out ne "NULL"} {
    set sta_net [sta::find_net [$out getName]]
    set wire [$sta_net wire_capacitance $scene max]
    set pins [$sta_net pin_capacitance $scene max]
    set loads 0.0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set port [[sta::find_pin [$load getName]/[[$iterm getMTerm] getName]] liberty_port]
      set cap [$port capacitance $scene max]
      set loads [expr {$loads + $cap}]
      set lmaster [[$load getMaster] getName]
      if {[string match RM_IHPSG13_* $lmaster]} {
        set kind sram_ck
      } elseif {[string match sg13g2_*lgcp* $lmaster]} {
        set kind gate_ck
      } elseif {[clock_cell $load]} {
        set kind buffer_in
      } else {
        set kind register_ck
      }
      dict set parts $kind [expr {[dict get $parts $kind] + $cap}]
    }
    dict set parts wire $wire
    dict set parts driver_out [expr {max(0.0, $pins - $loads)}]
    set whole [expr {$wire + $pins}]
    if {$whole > 0} {
      dict for {kind cap} $parts {
        set key $branch,$kind
        set share [expr {$switching * $cap / $whole}]
        set sum($key) [expr {[info exists sum($key)] ? $sum($key) + $share : $share}]
      }
    }
  }
}

set out [open $::env(CLOCK_POWER_OUT) w]
puts $out "Clock power by branch and kind, typical corner, mW"
puts $out "database $::env(CLOCK_POWER_ODB)"
puts $out "activity $::env(CLOCK_POWER_SAIF)"
puts $out [format "%-34s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s" branch cells internal dummy wire buf_in reg_ck gate_ck sram_ck drv_out total]
array set column {}
foreach branch [lsort [array names cells]] {
  set line [format "%-34s %5d" $branch $cells($branch)]
  set row 0.0
  foreach kind $kinds {
    set value [expr {[info exists sum($branch,$kind)] ? $sum($branch,$kind) * 1e3 : 0.0}]
    set row [expr {$row + $value}]
    set column($kind) [expr {[info exists column($kind)] ? $column($kind) + $value : $value}]
    append line [format " %8.4f" $value]
  }
  puts $out [format "%s %8.4f" $line $row]
}
set line [format "%-34s %5d" all [array size branch_of]]
set row 0.0
foreach kind $kinds {
  append line [format " %8.4f" $column($kind)]
  set row [expr {$row + $column($kind)}]
}
puts $out [format "%s %8.4f" $line $row]
puts $out [format "sum of clock cells' power %.4f mW" [expr {$total * 1e3}]]
puts $out ""
puts $out "Power by master (internal, leakage and output-net switching), mW"
foreach master [lsort [array names count_master]] {
  puts $out [format "%-22s %5d %8.4f" $master $count_master($master) [expr {$by_master($master) * 1e3}]]
}
puts $out ""
puts $out "Cells by branch and master"
foreach branch [lsort [array names cells]] {
  puts $out [format "%-34s %s" $branch [lsort -stride 2 $masters($branch)]]
}
puts $out ""
puts $out "Cells by level (1 = driven by the clock pin)"
foreach level [lsort -integer [array names levels]] {
  set count 0
  dict for {master n} $levels($level) {
    incr count $n
  }
  puts $out [format "level %2d %5d  %s" $level $count [lsort -stride 2 $levels($level)]]
}
close $out
# report_power's Clock group, to compare with the sum above
report_power -digits 6
puts "clock_power: table in $::env(CLOCK_POWER_OUT)"
