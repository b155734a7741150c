# Every pin is placed here, FIXED, so that place_pins then has nothing left
# to do. place_pins itself fails on an L-shaped die (a vector range error).
# Each pin takes the place and shape that release 1.1 gave it (its LEF, in
# flow/pins_release_1.1.txt), so that the chip takes every release without
# moving a pin. Release 1.1 ordered each side by the mean position of the
# cells on the port's net after global placement without pins.
set block [ord::get_db_block]
set table [file join $::env(CCK_FLOW_DIR) pins_release_1.1.txt]
if {![file isfile $table]} {
  utl::error FLW 931 "pins: $table is missing"
}

set handle [open $table]
set placed 0
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 932 "pins: '$line' is not 'name layer x0 y0 x1 y1'"
  }
  lassign $line name layer x0 y0 x1 y1
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 933 "pins: $name is not a port of the netlist"
  }
  set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr placed
}
close $handle
utl::report "pins: $placed placed as in release 1.1"

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 930 "pins not in $table: $unplaced"
}
