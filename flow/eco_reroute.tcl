# Anguilla-OCC reroute of open nets after the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join $::env(OCC_FLOW) setup.tcl]
set block [ord::get_db_block]

# Read the nets that the last extraction found open
# The detailed router can leave a neighbour of the rerouted nets in two
# pieces without counting a violation, so those nets are routed once more in
# a session that has not extracted.
set opens_in [open $::env(RESULTS_DIR)/5_eco_opens_after.txt]
set names [split [string trim [read $opens_in]] "\n"]
close $opens_in
if {![llength $names]} {
    error "eco: no open nets listed"
}

# Move the tie cell of an open tie net by ten sites
# The router joined a tie cell's wire onto the Metal3 trunk across an SRAM's
# pins through an overlapping Metal2 piece without a junction, which the
# extraction reads as open, and it took the same path again in place. A tie
# cell a few sites away gets another path.
remove_fillers
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
set moved {}
foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: open net $net_name is not in the design"
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
        lassign [$tie getLocation] x y
        $tie setLocation [expr {$x - [to_dbu 4.8]}] $y
        lappend moved [$tie getName]
    }
}
detailed_placement

# Take in every cell that the legalization moved
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation]} {
        if {[lsearch -exact $moved [$inst getName]] < 0} {
            lappend moved [$inst getName]
        }
    }
}
puts "eco: moved cells $moved"

# Take their wires off and route them again
global_route -start_incremental
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach net_name $names {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: rerouting [llength $names] open nets: $names"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_reroute_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {[detailed_route_num_drvs] > 0} {
    error "eco: reroute left [detailed_route_num_drvs] violations"
}
check_antennas

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Write the database, then extract for the open check
write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
