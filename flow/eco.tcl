# Anguilla-OCC timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(OCC_FLOW) setup.tcl]

# Read the constraints on the built tree
set ::clock_tree_built 1
source $::env(OCC_SDC)

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

set kept {}

# Note every instance's master and place before the repair
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup by sizing on the extracted wires
# No cell is added, since a buffer inserted into a routed net leaves
# diagonal wire pieces that the detailed router stops on (DRT-1010).
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"
detailed_placement
report_worst_slack -max
report_worst_slack -min

# Take the wires off every net of a changed, moved or new instance
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [dict size $touched] nets"

# Route the touched nets again
# On the routed databases of this flow the detailed router stops here on
# diagonal wire pieces (DRT-1010) that it reads from nets of the original
# route, with or without a repair, so this stage does not finish yet.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas

# Fill and connect the supplies
# The spare gates are dont_touch, which global_connect skips, so they are
# released for the connection and kept again after it.
filler_placement $::env(FILL_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Report on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco.sdc
