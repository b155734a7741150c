# NET SLACK FOR THE FILL
# Writes each routed signal net's worst setup slack in the functional mode at
# the slow corner, on the loaded parasitics, one "net slack" a line, and each
# clock net as "net clock". scripts/fill_nets.py turns them into the wider
# fill spacing that nets with little slack get (flow/fill.tcl). A net whose
# slack is not a number (unconstrained) is written with the slack "none".
proc fill_net_slacks {path} {
  set stream [open $path w]
  set counts [dict create clock 0 timed 0 none 0]
  foreach sta_net [get_nets -hierarchical *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK"} {
      puts $stream "$name clock"
      dict incr counts clock
      continue
    }
    set slack none
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    lappend drivers {*}[get_ports -quiet -of_objects $sta_net -filter "direction == input"]
    foreach pin $drivers {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set slack [expr {$slack eq "none" ? $value : min($slack, $value)}]
      }
    }
    if {$slack eq "none"} {
      dict incr counts none
    } else {
      dict incr counts timed
      set slack [format %.4f $slack]
    }
    puts $stream "$name $slack"
  }
  close $stream
  return $counts
}
