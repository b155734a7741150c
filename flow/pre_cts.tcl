# BEFORE THE TREE
# The SRAM clock pins leave the register tree; post_cts.tcl gives them their
# early branch (flow/sram_clock.tcl).
source $::env(FLOORPLAN_GEOMETRY)
source $::env(CCK_FLOW_DIR)/column.tcl
source $::env(CCK_FLOW_DIR)/sram_clock.tcl
source $::env(CCK_FLOW_DIR)/clock_tree.tcl
sram_clock_detach

# BRANCHES
# The free-running and pclk registers get roots of their own, every clock net
# is split by SRAM channel, and registers that share a net with gates go behind
# a buffer, so that each group can be delayed alone after the tree.
clock_free_branch
clock_pclk_branch
clock_channel_split
clock_register_split
clock_crossings_check "before the tree"
