# BEFORE THE TREE
# The SRAM clock pins leave the register tree; post_cts.tcl gives them their
# early branch (flow/sram_clock.tcl).
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
source $::env(CCK_FLOW_DIR)/sram_clock.tcl
sram_clock_detach
