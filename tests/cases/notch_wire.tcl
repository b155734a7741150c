read_db $::env(NOTCH_CASE_IN)
set block [ord::get_db_block]
source $::env(NOTCH_CASE_GEOMETRY)
set case $::env(NOTCH_CASE)

# WIRE AT THE EDGE
# One new net with one Metal2 segment. Its centre line lies a quarter of the
# layer's width outside the bound, so only its half-width (edge) or its end
# extension (end) crosses it. The wide segment lies a whole layer width out
# and crosses only with the width of its own non-default rule, three times
# the layer's. control writes the copy unchanged.
set unit [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal2]
set width [$layer getWidth]
set quarter [expr {$width / 4}]
set rule NULL
lassign $::floorplan(notch) notch_x0 notch_y0 notch_x1 notch_y1
set notch_x [expr {round($notch_x1 * $unit)}]
set notch_y [expr {round($notch_y1 * $unit)}]
set die_top [[$block getDieArea] yMax]

switch $case {
  control {
    set points {}
  }
  edge {
    set y [expr {$notch_y + $quarter}]
    set points [list [expr {$notch_x - 60 * $unit}] $y [expr {$notch_x - 10 * $unit}] $y]
  }
  end {
    set x [expr {$notch_x - 30 * $unit}]
    set points [list $x [expr {$notch_y + $quarter}] $x [expr {$notch_y + 20 * $unit}]]
  }
  wide {
    set y [expr {$notch_y + $width}]
    set points [list [expr {$notch_x - 60 * $unit}] $y [expr {$notch_x - 10 * $unit}] $y]
    set rule [odb::dbTechLayerRule_create [odb::dbTechNonDefaultRule_create $block case_wide] $layer]
    $rule setWidth [expr {3 * $width}]
  }
  die_edge {
    set y [expr {$die_top - $quarter}]
    set points [list [expr {$notch_x + 100 * $unit}] $y [expr {$notch_x + 150 * $unit}] $y]
  }
  default {
    error "unknown case $case"
  }
}

if {[llength $points]} {
  set net [odb::dbNet_create $block case_${case}_wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  if {$rule eq "NULL"} {
    $encoder newPath $layer ROUTED
  } else {
    $net setNonDefaultRule [$rule getNonDefaultRule]
    $encoder newPath $layer ROUTED $rule
  }
  $encoder addPoint [lindex $points 0] [lindex $points 1]
  $encoder addPoint [lindex $points 2] [lindex $points 3]
  $encoder end
  puts "case: case_${case}_wire on Metal2 from ([expr {[lindex $points 0] / double($unit)}], [expr {[lindex $points 1] / double($unit)}]) to ([expr {[lindex $points 2] / double($unit)}], [expr {[lindex $points 3] / double($unit)}]) um, width [expr {($rule eq "NULL" ? $width : [$rule getWidth]) / double($unit)}] um"
}

write_db $::env(NOTCH_CASE_OUT)
