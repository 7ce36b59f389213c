# Anguilla-OCC placement repair

source [file join [file dirname [info script]] setup.tcl]

# Restore the corner wire parasitics, which the detailed placement step
# resets to the platform's nominal values
source [file join $::occ_flow rc.tcl]

# Repair setup on ideal clocks
# The stock placement only buffers for slew and fanout, which left the
# enable and reset trees on single-strength buffers. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
remove_rebuffer_chains
repair_design
repair_timing -setup -repair_tns 100
remove_rebuffer_chains

# Finish by sizing alone, which adds no chains
repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
