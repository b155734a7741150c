source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]

# NOTCH KEEP-OUT
# The notch is outside the L already. Obstructions on every routing layer
# keep the router's wires out of it too.
lassign $::floorplan(notch) x0 y0 x1 y1
set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
odb::dbBlockage_create $block {*}$box

# SCAN FLOPS
source [file join [file dirname [info script]] scan.tcl]
