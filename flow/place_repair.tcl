# SPARE CELLS
# Legalized with the logic, the clusters are held in place from here on.
source $::env(CCK_FLOW_DIR)/spares.tcl
spare_fix

# SETUP REPAIR AT PLACEMENT
# The resizer's fanout trees use the smallest buffers, so setup is repaired
# here, once, before the clock tree is built on the placed cells. Timing uses
# sign-off's cell views and RC corners (run 009).
source $::env(CCK_FLOW_DIR)/signoff_timing.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

source $::env(CCK_FLOW_DIR)/rebuffer.tcl
remove_rebuffer_chains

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
