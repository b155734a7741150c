# Port budgets count from the mean register arrival, which exists only now
# that the tree is built. The flow no longer knows the SDC by this stage.
set ::clock_tree_built 1
read_sdc $::env(CCK_SDC_FILE)
estimate_parasitics -placement

# EARLY SRAM BRANCH AND COLUMN CROSSINGS
# The SRAM clock pins, taken off before the tree (pre_cts.tcl), get their
# early branch, and tree nets with sinks in both channels are split at the
# channel mouths like the signal nets at placement.
sram_clock_branch
column_split "after the tree" {CLOCK SIGNAL}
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
