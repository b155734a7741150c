# SETUP REPAIR AT PLACEMENT
# The resizer's fanout trees use the smallest buffers, so setup is repaired
# here, once, before the clock tree is built on the placed cells.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# REBUFFER CHAINS
# repair_timing can leave strings of single-fanout rebuffer cells in series on
# a path (seen here: 20 of them, 2.4 ns, on a half-row sum). Take out every
# rebuffer cell that drives or is driven by another, then size without
# buffering.
set chained {}
foreach inst [get_cells rebuffer*] {
  set out_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set in_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set neighbours [concat [get_cells -of_objects [get_pins -of_objects $out_net -filter "direction == input"]] \
    [get_cells -of_objects [get_pins -of_objects $in_net -filter "direction == output"]]]
  foreach neighbour $neighbours {
    if {[string match rebuffer* [get_full_name $neighbour]]} {
      lappend chained [get_full_name $inst]
      break
    }
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
}

# COLUMN CROSSINGS
# Repair can put repeaters on a straight line over the column; those nets are
# split again at the channel mouths (flow/column.tcl).
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
column_split "after setup repair" {SIGNAL}

detailed_placement
estimate_parasitics -placement
column_report "at the end of placement"
report_worst_slack -max -digits 3
report_tns -digits 3
