# Anguilla-OCC clock tree

source [file join [file dirname [info script]] setup.tcl]

# Re-read the constraints on the built tree
# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(OCC_SDC)
estimate_parasitics -placement

# Repair setup and hold on the real clock arrivals
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
