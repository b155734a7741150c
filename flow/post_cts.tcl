# Port budgets count from the mean register arrival, which exists only now
# that the tree is built. The flow no longer knows the SDC by this stage.
set ::clock_tree_built 1
read_sdc $::env(CCK_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
