set corners {slow fast}
set modes {func shift}
set results build/flow/results/ihp-sg13g2/cck_demod/base
set signoff_out build/signoff/cck_demod
set work build/checks/flat_timing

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
  puts "flat_timing: FAIL: $message"
  exit 1
}

# ONE CORNER AND MODE
if {[info exists ::env(FLAT_CORNER)]} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
  }
  lassign [dict get $views $::env(FLAT_CORNER)] cell_view sram_view
  read_liberty $kit/sg13g2_stdcell/lib/$cell_view.lib
  read_liberty $kit/sg13g2_sram/lib/$sram_view.lib
  read_verilog $::env(FLAT_NETLIST)
  link_design cck_demod

  # The port budgets count from the register nearest the mean clock arrival,
  # which the SDC finds when it is read, so the parasitics come first.
  read_spef $::env(FLAT_SPEF)
  set ::MODE $::env(FLAT_MODE)
  set ::clock_tree_built 1
  read_sdc flow/cck_demod.sdc
  report_parasitic_annotation

  report_worst_slack -max -digits 4
  report_tns -max -digits 4
  report_worst_slack -min -digits 4
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3
  exit 0
}

puts "flat_timing: cck_demod is hardened as one flat level with no block below it, so this timing is the"
puts "flat_timing: level's own, run here as a cross-check of the routed netlist with its parasitics"

# NETLIST AND PARASITICS
# Sign-off's own netlist and extraction are read when a sign-off run exists,
# else the flow's final netlist and its single SPEF for both corners.
# FLAT_GIVEN_NETLIST and FLAT_GIVEN_SPEF replace both.
if {[info exists ::env(FLAT_GIVEN_NETLIST)]} {
  set netlist $::env(FLAT_GIVEN_NETLIST)
  foreach corner $corners {
    set spef($corner) $::env(FLAT_GIVEN_SPEF)
  }
  set source "given by FLAT_GIVEN_NETLIST and FLAT_GIVEN_SPEF"
} elseif {[file exists $signoff_out/layout/final.v]} {
  set netlist $signoff_out/layout/final.v
  foreach corner $corners {
    set found [glob -nocomplain $signoff_out/parasitics/${corner}*.spef]
    if {![llength $found]} {
      fail "no $corner parasitics under $signoff_out/parasitics"
    }
    set spef($corner) [lindex $found 0]
  }
  set source "sign-off run"
} else {
  set netlist $results/6_final.v
  foreach corner $corners {
    set spef($corner) $results/6_final.spef
  }
  set source "flow, as no sign-off run exists"
}
if {![file exists $netlist]} {
  fail "$netlist is missing; the design is not routed yet"
}
foreach corner $corners {
  if {![file exists $spef($corner)]} {
    fail "$spef($corner) is missing"
  }
}
puts "flat_timing: netlist $netlist ($source)"

# SESSIONS
file mkdir $work
set rows {}
foreach corner $corners {
  foreach mode $modes {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_NETLIST) $netlist
    set ::env(FLAT_SPEF) $spef($corner)
    set log $work/${mode}_$corner.log
    if {[catch {exec sta -no_init -exit [info script] > $log 2>@1} message]} {
      fail "the $mode $corner session failed: [first_error $log $message] (log: $log)"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {[regexp -line {^(Error|\[ERROR).*$} $text line]} {
      fail "$mode $corner: $line (log: $log)"
    }
    foreach {name pattern} {
      setup_wns_ns {^worst slack max (\S+)$}
      setup_tns_ns {^tns max (\S+)$}
      hold_worst_ns {^worst slack min (\S+)$}
    } {
      if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
        fail "$mode $corner: no line for $name in the report (log: $log)"
      }
      set figure($name) $value
    }
    lappend rows [list $mode $corner $spef($corner) $figure(setup_wns_ns) $figure(setup_tns_ns) $figure(hold_worst_ns)]
  }
}

# TABLE
puts [format "%-6s %-5s %10s %10s %10s  %s" mode corner "WNS ns" "TNS ns" "hold ns" parasitics]
foreach row $rows {
  lassign $row mode corner parasitics wns tns hold
  puts [format "%-6s %-5s %10.4f %10.4f %10.4f  %s" $mode $corner $wns $tns $hold $parasitics]
}
set negative 0
foreach row $rows {
  if {[lindex $row 3] < 0 || [lindex $row 5] < 0} {
    incr negative
  }
}
if {$negative} {
  fail "$negative of [llength $rows] mode and corner runs have negative setup or hold slack"
}
puts "flat_timing: PASS"
