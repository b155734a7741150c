# Every pin is placed here, FIXED, so that place_pins then has nothing left
# to do. place_pins itself fails on an L-shaped die (a vector range error).
source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]
set pin_pitch 4.2

# Mean position, along the edge, of the cells on a port's net; the cells stand
# where global placement without pins left them.
proc ::pull {bterm axis} {
  set total 0.0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set total [expr {$total + ($axis eq "x" ? $x : $y)}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Ports of a side are ordered by their pull and set out at one pitch, centred
# on their median pull within the side's range.
proc ::place_side {patterns side low high pitch} {
  set block [ord::get_db_block]
  set right [lindex $::floorplan(die) 6]
  set top [lindex $::floorplan(die) 9]
  set axis [expr {$side in {west east} ? "y" : "x"}]
  set grid [expr {$axis eq "y" ? 0.42 : 0.48}]
  set layer [expr {$axis eq "y" ? "Metal3" : "Metal2"}]
  set size [expr {$axis eq "y" ? {1.0 0.3} : {0.3 1.0}}]

  set keyed {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set pull [::pull $bterm $axis]
    lappend keyed [list [expr {$pull eq "" ? ($low + $high) / 2 : $pull}] $name]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set count [llength $keyed]
  set pitch [expr {min($pitch, ($high - $low) / $count)}]
  set pitch [expr {max($grid, floor($pitch / $grid) * $grid)}]
  set median [lindex $keyed [expr {$count / 2}] 0]
  set start [expr {$median - $pitch * ($count - 1) / 2.0}]
  set start [expr {max($low, min($start, $high - $pitch * ($count - 1)))}]
  set start [expr {ceil($start / $grid) * $grid}]

  set index 0
  foreach item $keyed {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west {set location [list 0.5 $along]}
      east {set location [list [expr {$right - 0.5}] $along]}
      south {set location [list $along 0.5]}
      north {set location [list $along [expr {$top - 0.5}]]}
    }
    place_pin -pin_name [lindex $item 1] -layer $layer -location $location -pin_size $size
    incr index
  }
}

# PIN SIDES
# West pins sit at channel B's height, where the port registers are.
::place_side {chip_* tap_* run_en} west {*}$::floorplan(pins,west) $pin_pitch
::place_side {dec_*} east {*}$::floorplan(pins,east) $pin_pitch

# APB over the north-east corner
::place_side {pclk presetn apb_*} north {*}$::floorplan(pins,north) $pin_pitch

# test pins on the south edge of the east arm
::place_side {test_mode scan_*} south {*}$::floorplan(pins,south) $pin_pitch

# CORE CLOCK AND RESET
# These sit on the notch's east edge, near the inner corner.
foreach name {clk_core core_rst_n} {
  lassign $::floorplan(pin,$name) x y
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$x + 0.5}] $y] -pin_size {1.0 0.3}
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 930 "pins without a side: $unplaced"
}
