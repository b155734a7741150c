# Port budgets count from the mean register arrival, which exists only now
# that the tree is built. The flow no longer knows the SDC by this stage.
set ::clock_tree_built 1
read_sdc $::env(CCK_SDC_FILE)
source $::env(CCK_FLOW_DIR)/signoff_timing.tcl
estimate_parasitics -placement

# BRANCH BALANCE AND EARLY SRAM BRANCH
# The SRAM clock pins, taken off before the tree (pre_cts.tcl), get their
# early branch first, so that the balance sees its load. Delay stages after
# the gates then bring every register group to the latest mean
# (flow/clock_tree.tcl), and the SRAM branch is tuned to that mean.
source $::env(CCK_FLOW_DIR)/clock_tree.tcl
clock_report "after the tree"
# The builder can leave a root over the kit's fanout limit (run 019's trials:
# clknet_0_clock_pclk with 16 loads), which the ECO round used to split.
clock_fanout_repair "after the tree"
sram_clock_branch
clock_balance "after the tree"
detailed_placement
clock_report "balanced"
sram_clock_tune 1
clock_crossings_check "after the tree"
column_split "after the tree" {SIGNAL}
detailed_placement
column_report "after the tree"
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source $::env(CCK_FLOW_DIR)/rebuffer.tcl
remove_rebuffer_chains
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
column_report "at the end of the tree stage"
