# UNIT CLOCK GATES
# The unit gates stand beside the clk_core pin before global placement
# (flow/clock_tree.tcl). The macro placer refuses fixed cells in its area, so
# they are placed after it.
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
source $::env(CCK_FLOW_DIR)/clock_tree.tcl
clock_gates_place
