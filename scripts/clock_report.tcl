set results build/flow/results/ihp-sg13g2/cck_demod/base
set corners {slow typ fast}
set clocks {clk_core pclk}
set sram_count 4
set sram_early_plan {0.6 0.9}

proc first_error {log message} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {[regexp -line {^(Error|\[ERROR).*$} $text line]} {
    return $line
  }
  return [lindex [split $message \n] 0]
}

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

# USED SPARES
# USED_SPARES names a list of spare pins that a change connects, one
# "instance pin net" line each, separated by tabs. The listed cells are
# timed and counted as logic.
proc read_used_spares {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read the list of used spares $path"
  }
  set used [dict create]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || [lsearch -regexp $fields {^$|\s}] >= 0} {
      fail "$path line $number is not 'instance, pin, net' separated by tabs: $line"
    }
    lassign $fields name pin net
    if {![regexp {^spare_\d\d_(\w+)$} $name -> kind] || [string match tie_* $kind]} {
      fail "$path line $number: $name is not a spare gate or flop"
    }
    if {[dict exists $used $name $pin]} {
      fail "$path line $number: $name/$pin is listed twice"
    }
    dict set used $name $pin $net
  }
  close $handle
  if {[dict size $used] == 0} {
    fail "$path lists no connection"
  }
  return $used
}

set used_spares [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set used [dict create]
if {$used_spares ne ""} {
  set used [read_used_spares $used_spares]
}

proc listed {name} {
  return [dict exists $::used $name]
}

# ONE CORNER
# Each corner is timed in a session of its own, because with both loaded
# OpenSTA mixes their latencies.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
  set odb $::env(CLOCK_ODB)
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
  }
  lassign [dict get $views $corner] cell_view sram_view
  read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
  read_liberty $kit/sg13g2_sram/lib/$sram_view.lib
  read_db $odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

  set ::MODE func
  set ::clock_tree_built 1
  read_sdc flow/cck_demod.sdc
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "PARASITICS $::env(CLOCK_SPEF)"
  } else {
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
  }

  # listed connections: each pin on its net, no input tied, every output loaded
  set used_faults 0
  foreach name [lsort [dict keys $used]] {
    set pins [dict get $used $name]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      puts "USED_FAULT $name is not in the database"
      incr used_faults
      continue
    }
    set signal_pins [dict create]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        dict set signal_pins [[$iterm getMTerm] getName] $iterm
      }
    }
    set faults {}
    foreach pin [lsort [dict keys $signal_pins]] {
      if {![dict exists $pins $pin]} {
        lappend faults "$name/$pin is not listed"
      }
    }
    foreach pin [lsort [dict keys $pins]] {
      if {![dict exists $signal_pins $pin]} {
        lappend faults "$name has no signal pin $pin"
        continue
      }
      set iterm [dict get $signal_pins $pin]
      set wanted [dict get $pins $pin]
      set net [$iterm getNet]
      set actual [expr {$net eq "NULL" ? "no net" : [string map {\\ ""} [$net getName]]}]
      set tie ""
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            incr loads
          } elseif {[regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
            set tie [[$other getInst] getName]
          }
        }
      }
      if {$tie ne "" && ![$iterm isOutputSignal]} {
        lappend faults "$name/$pin is tied by $tie, listed on $wanted"
      } elseif {$actual ne $wanted} {
        lappend faults "$name/$pin is on $actual, listed on $wanted"
      } elseif {[$iterm isOutputSignal] && $loads == 0} {
        lappend faults "$name/$pin drives $wanted, which has no load"
      }
    }
    foreach fault $faults {
      puts "USED_FAULT $fault"
    }
    incr used_faults [llength $faults]
  }
  if {$used_spares ne ""} {
    puts "FIGURE used_faults $used_faults"
  }

  # register trees, spare flops apart
  foreach clock $clocks {
    set arrivals {}
    set untimed 0
    set spares 0
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
      set cell [get_cells -of_objects $pin]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        continue
      }
      if {[regexp {^spare_\d\d_} [get_full_name $cell]] && ![listed [get_full_name $cell]]} {
        incr spares
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr untimed
        continue
      }
      lappend arrivals $arrival
      if {[listed [get_full_name $cell]]} {
        puts [format "USED_REGISTER %s %s %.4f" [get_full_name $cell] $clock $arrival]
      }
    }
    set count [llength $arrivals]
    puts "FIGURE ${clock}_registers $count"
    puts "FIGURE ${clock}_untimed_clock_pins $untimed"
    puts "FIGURE ${clock}_spare_registers $spares"
    if {$count == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set ::mean_arrival($clock) $mean
    puts [format "FIGURE %s_insertion_mean_ns %.4f" $clock $mean]
    puts [format "FIGURE %s_insertion_min_ns %.4f" $clock [lindex $sorted 0]]
    puts [format "FIGURE %s_insertion_max_ns %.4f" $clock [lindex $sorted end]]
    puts [format "FIGURE %s_skew_ns %.4f" $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }

  # UNCLOCKED REGISTERS
  # A spare flop has its clock tied low until a change hangs it on the tree.
  # Any other register without a clock fails, a listed spare flop too.
  set unclocked {}
  set spare_unclocked 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^spare_\d\d_} $name] && ![listed $name]} {
      incr spare_unclocked
    } else {
      lappend unclocked [get_full_name $pin]
      if {[listed $name]} {
        puts "USED_UNCLOCKED $name"
      }
    }
  }
  puts "FIGURE unclocked_registers [llength $unclocked]"
  puts "FIGURE spare_unclocked $spare_unclocked"
  foreach pin [lrange $unclocked 0 4] {
    puts "UNCLOCKED $pin"
  }

  # TREE CELLS AND LEVELS
  # Cells that drive a clock net, spares apart, and the most cells between a
  # clock port and a register.
  set tree_cells 0
  set spare_tree_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        if {[regexp {^spare_\d\d_} [$inst getName]] && ![listed [$inst getName]]} {
          incr spare_tree_cells
        } else {
          incr tree_cells
        }
        break
      }
    }
  }
  set levels 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set depth 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $depth < 100} {
      set inst [[$net getFirstOutput] getInst]
      incr depth
      set net NULL
      foreach input {A CLK} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
    }
    set levels [expr {max($levels, $depth)}]
  }
  puts "FIGURE tree_cells $tree_cells"
  puts "FIGURE spare_tree_cells $spare_tree_cells"
  puts "FIGURE tree_levels $levels"

  # SRAM clocks
  set srams 0
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    incr srams
    if {![string is double -strict $arrival] || ![info exists ::mean_arrival(clk_core)]} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $cell] _]
    puts [format "FIGURE sram_%s_arrival_ns %.4f" $name $arrival]
    puts [format "FIGURE sram_%s_early_ns %.4f" $name [expr {$::mean_arrival(clk_core) - $arrival}]]
  }
  puts "FIGURE srams $srams"

  # L utilization
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set twice_area 0.0
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice_area [expr {$twice_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {abs($twice_area) / 2.0 / $dbu / $dbu}]
  set cell_area 0.0
  set spare_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^spare_\d\d_} [$inst getName]] && ![listed [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "FIGURE core_area_um2 %.1f" $core_area]
  puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
  puts [format "FIGURE spare_area_um2 %.1f" $spare_area]
  puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
  if {$core_area > 0} {
    puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
  exit 0
}

# DATABASE
# CLOCK_ODB names another database in place of the flow's latest.
if {[info exists ::env(CLOCK_ODB)]} {
  set odb $::env(CLOCK_ODB)
} elseif {[file exists $results/../fill/6_final.odb]} {
  set odb [file normalize $results/../fill/6_final.odb]
} elseif {[file exists $results/../eco/6_final.odb]} {
  set odb [file normalize $results/../eco/6_final.odb]
} elseif {[file exists $results/6_final.odb]} {
  set odb $results/6_final.odb
} else {
  set odb $results/4_cts.odb
}
if {![file exists $odb]} {
  fail "$odb is missing; the clock tree is not built yet"
}
if {![info exists ::env(FLOW_HOME)] || ![file exists $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]} {
  fail "FLOW_HOME is not set or has no ihp-sg13g2 platform"
}
puts "clock_report: database $odb"

# PARASITICS
# Routed databases are read with their extracted parasitics, sign-off's
# for each corner when a sign-off run exists (CLOCK_SIGNOFF names its folder,
# which must be of the same database), else the flow's.
proc spef_for {odb corner} {
  if {[file tail $odb] ne "6_final.odb"} {
    return ""
  }
  set signoff build/signoff/cck_demod
  if {[info exists ::env(CLOCK_SIGNOFF)]} {
    set signoff $::env(CLOCK_SIGNOFF)
  }
  set extracted [glob -nocomplain $signoff/parasitics/${corner}*.spef]
  if {[llength $extracted]} {
    return [lindex $extracted 0]
  }
  set flow [file rootname $odb].spef
  if {[file exists $flow]} {
    return $flow
  }
  return ""
}

# CORNERS
set failures {}
foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_ODB) $odb
  set ::env(CLOCK_SPEF) [spef_for $odb $corner]
  set log build/checks/clock/$corner.log
  file mkdir [file dirname $log]
  if {[catch {exec openroad -exit -no_init -no_splash -threads 1 [info script] > $log 2>@1} message]} {
    fail "the $corner session failed: [first_error $log $message] (log: $log)"
  }
  set figures [dict create]
  set unclocked {}
  set used_faults {}
  set used_unclocked {}
  set used_registers {}
  set handle [open $log]
  set spef_warnings {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^UNCLOCKED (\S+)$} $line -> pin]} {
      lappend unclocked $pin
    }
    if {[regexp {^USED_FAULT (.*)$} $line -> fault]} {
      lappend used_faults $fault
    }
    if {[regexp {^USED_UNCLOCKED (\S+)$} $line -> name]} {
      lappend used_unclocked $name
    }
    if {[regexp {^USED_REGISTER (\S+) (\S+) (\S+)$} $line -> name clock arrival]} {
      lappend used_registers [list $name $clock $arrival]
    }
    # The parasitics must belong to the database: the reader warns of each
    # instance, pin or net of the SPEF that the database does not have.
    if {[regexp {\.spef line \d+} $line]} {
      lappend spef_warnings $line
    }
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
      dict set figures $name $value
    } elseif {[regexp {^PARASITICS } $line]} {
      puts "clock_report: $corner: parasitics [lrange $line 1 end]"
    }
  }
  close $handle
  if {[llength $spef_warnings]} {
    fail "$corner: the parasitics do not match the database, [llength $spef_warnings] reader warnings, first: [lindex $spef_warnings 0] (log: $log)"
  }

  # figures each corner must give
  set wanted {srams tree_cells tree_levels core_area_um2 cell_area_um2 macro_area_um2 utilization_pct
    unclocked_registers spare_unclocked spare_tree_cells spare_area_um2}
  foreach clock $clocks {
    foreach figure {registers untimed_clock_pins spare_registers insertion_mean_ns insertion_min_ns insertion_max_ns skew_ns} {
      lappend wanted ${clock}_$figure
    }
  }
  if {$used_spares ne ""} {
    lappend wanted used_faults
  }
  foreach name $wanted {
    if {![dict exists $figures $name]} {
      fail "$corner: figure $name is missing (log: $log)"
    }
  }

  # listed spares
  if {$used_spares ne ""} {
    if {[llength $used_faults] != [dict get $figures used_faults]} {
      fail "$corner: [dict get $figures used_faults] faults counted in the listed connections, [llength $used_faults] reported (log: $log)"
    }
    if {[llength $used_faults]} {
      fail "$corner: the database does not make the connections of $used_spares, [llength $used_faults] faults, first: [lindex $used_faults 0]"
    }
    if {[llength $used_unclocked]} {
      fail "$corner: listed spare flop [join $used_unclocked {, }] has no clock"
    }
    foreach name [lsearch -all -inline -regexp [dict keys $used] {^spare_\d\d_flop$}] {
      set register [lsearch -inline -index 0 $used_registers $name]
      if {$register eq ""} {
        fail "$corner: listed spare flop $name has no clock arrival (log: $log)"
      }
      puts [format "clock_report: %s listed %s on %s, clock arrival %.3f ns, counted as a register" \
        $corner $name [lindex $register 1] [lindex $register 2]]
    }
  }
  if {[dict get $figures unclocked_registers] > 0} {
    fail "$corner: [dict get $figures unclocked_registers] logic registers without a clock, first: [join $unclocked {, }]"
  }
  set spare_clocked 0
  foreach clock $clocks {
    incr spare_clocked [dict get $figures ${clock}_spare_registers]
  }
  puts [format "clock_report: %s spares: %d spare flops unclocked, %d on a clock, %d spare cells drive clock nets" \
    $corner [dict get $figures spare_unclocked] $spare_clocked [dict get $figures spare_tree_cells]]
  foreach clock $clocks {
    if {[dict get $figures ${clock}_registers] == 0} {
      fail "$corner: no register is clocked by $clock"
    }
    if {[dict get $figures ${clock}_untimed_clock_pins] > 0} {
      fail "$corner: [dict get $figures ${clock}_untimed_clock_pins] register clock pins of $clock have no arrival"
    }
    puts [format "clock_report: %s %-8s %5d registers, insertion %.3f ns mean (%.3f to %.3f), skew %.3f ns" \
      $corner $clock [dict get $figures ${clock}_registers] [dict get $figures ${clock}_insertion_mean_ns] \
      [dict get $figures ${clock}_insertion_min_ns] [dict get $figures ${clock}_insertion_max_ns] \
      [dict get $figures ${clock}_skew_ns]]
  }
  puts [format "clock_report: %s tree: %d cells drive clock nets, at most %d cells from a clock port to a register" \
    $corner [dict get $figures tree_cells] [dict get $figures tree_levels]]
  if {[dict get $figures srams] != $sram_count} {
    fail "$corner: [dict get $figures srams] SRAMs found, $sram_count expected"
  }
  set early_names [lsort [lsearch -all -inline -glob [dict keys $figures] sram_*_early_ns]]
  if {[llength $early_names] != $sram_count} {
    fail "$corner: [llength $early_names] SRAM clock arrivals found, $sram_count expected"
  }

  # The plan places the SRAM clocks 0.6 to 0.9 ns ahead of the register
  # tree against the slow-corner budget, so that corner is judged.
  foreach name $early_names {
    set early [dict get $figures $name]
    set within [expr {$early >= [lindex $sram_early_plan 0] && $early <= [lindex $sram_early_plan 1]}]
    set note [expr {$within ? "within the plan" : "outside the plan of 0.6 to 0.9 ns"}]
    puts [format "clock_report: %s %s clock %.3f ns ahead of the clk_core register mean, %s" \
      $corner [regsub {^sram_(.*)_early_ns$} $name {\1}] $early $note]
    if {$corner eq "slow" && !$within} {
      lappend failures "[regsub {^sram_(.*)_early_ns$} $name {\1}] is $early ns early at the slow corner"
    }
  }
  set utilization($corner) [dict get $figures utilization_pct]
  set areas($corner) [list [dict get $figures cell_area_um2] [dict get $figures macro_area_um2] [dict get $figures core_area_um2] \
    [dict get $figures spare_area_um2]]
}

lassign $areas(slow) cell_area macro_area core_area spare_area
puts [format "clock_report: utilization %.2f%% of the L core (cells %.0f um2, macros %.0f um2, core %.0f um2), spares %.2f%% more (%.0f um2)" \
  $utilization(slow) $cell_area $macro_area $core_area [expr {100.0 * $spare_area / $core_area}] $spare_area]
if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "clock_report: PASS"
