# COLUMN CROSSINGS AFTER GLOBAL PLACEMENT
# Nets with pins in both channels are split at the channel mouths before the
# resizer buffers them, so that its wire estimates and repeaters follow the
# route round the column's east end (flow/column.tcl).
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
column_report "after global placement"
column_split "after global placement" {SIGNAL}
if {[column_report "after the split"] > 0} {
  utl::report "clock nets are split after the tree"
}

# SPARE CELLS
source $::env(CCK_FLOW_DIR)/spares.tcl
spare_insert
