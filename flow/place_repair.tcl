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

# Size down off the critical paths
# The spare clusters take about 7,500 um2 of the 52% bound. Cells that drive
# less than 1 ns of setup slack on the placement estimate are kept as they
# are, since the estimate reads about 0.6 ns optimistic at global route. Run
# on every cell (commit 223bff8), the recovery gave back 2,716 um2 at
# placement but left the finished base 8 ps short on the fetch tags.
set protected {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= 1.0} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend protected $inst
    }
}
puts "place_repair: [llength $protected] cells under 1 ns of slack kept from power recovery"
repair_timing -recover_power 100
foreach inst $protected {
    $inst setDoNotTouch 0
}

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
