# Anguilla-OCC placement repair

source [file join [file dirname [info script]] setup.tcl]

# Return the rebuffer cells that stand in single-fanout chains
proc rebuffer_chains {} {
    set chain {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
        set after_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        set before_rebuffer [expr {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]}]
        if {[llength $loads] == 1 && ($after_rebuffer || $before_rebuffer)} {
            lappend chain [$inst getName]
        }
    }
    return $chain
}

# Remove the rebuffer chains
# Repair strings up to twenty single-fanout buffers in series on side paths,
# which then lie on the critical paths of the edge detector. remove_buffers
# with an empty list would strip every buffer, so it is called only with names.
proc remove_rebuffer_chains {} {
    set chain [rebuffer_chains]
    puts "place repair: removing [llength $chain] rebuffer chain cells"
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    estimate_parasitics -placement
}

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
