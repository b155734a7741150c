# Crowding Metal2 slows detailed routing most, so it keeps two thirds spare.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CHANNELS
# Every net of a channel leaves it across the channel's mouth, whose upright
# height is the only way out, so the channels keep more of Metal3 and Metal5.
source $::env(FLOORPLAN_GEOMETRY)
lassign $::floorplan(channel,A) ax0 ay0 column_east ay1
lassign $::floorplan(channel,B) bx0 by0 bx1 by1
foreach {y0 y1} [list $ay0 $ay1 $by0 $by1] {
  set region [list $ax0 $y0 [expr {$column_east + 100.0}] $y1]
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.2
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.05
}
