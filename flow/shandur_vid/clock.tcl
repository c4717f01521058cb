# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which only the built tree
# gives, so the SDC is read again before timing repair. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(VID_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
