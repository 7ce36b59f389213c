# Anguilla-OCC clock tree

source [file join [file dirname [info script]] setup.tcl]

# Find the register leaves
# A leaf that serves the configuration or the fetch decision keeps at most six
# sinks for the band threshold revision, so its dummy load is removed and it
# takes no SRAM.
set leaves {}
set dummies 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set flops 0
    set sample NULL
    set reserved 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lappend loads $iterm
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            incr flops
            set sample $iterm
            if {[string match u_config.* [$load getName]] || [string match u_fetch_ctrl.* [$load getName]]} {
                set reserved 1
            }
        }
    }
    if {$reserved} {
        foreach iterm $loads {
            set load [$iterm getInst]
            if {[llength $loads] > 6 && [string match clkload* [$load getName]]} {
                odb::dbInst_destroy $load
                set loads [lrange $loads 0 end-1]
                incr dummies
            }
        }
        continue
    }
    if {$flops > 0 && [llength [$net getITerms]] <= 8 && ![behind_clock_gate $sample]} {
        lappend leaves [list $inst $net [clock_port $sample]]
    }
}
puts "cts: removed $dummies dummy loads from the configuration and fetch leaves"

# Hang each SRAM clock pin on the nearest free register leaf of its clock
# A gated leaf is never offered, and a leaf takes at most one SRAM and keeps
# within the fanout limit of 8.
foreach entry $::sram_clocks {
    lassign $entry name port
    set pin [[[ord::get_db_block] findInst $name] findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf buffer net clock
        if {$clock ne $port} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "cts: no register leaf of $port for $name"
    }
    lassign $best buffer net
    $pin connect $net
    set leaves [lsearch -all -inline -not -exact $leaves $best]
    puts [format "cts: %s clock on leaf %s, %.1f um away" $name [$buffer getName] [to_um $best_distance]]
}

# Re-read the constraints on the built tree
# Port budgets count from the tree's mean arrival, which exists only now.
set ::clock_tree_built 1
source $::env(OCC_SDC)
estimate_parasitics -placement

# Repair setup and hold on the real clock arrivals
# The full move list is used here, not the flow's sizing-only sequence.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -match_cell_footprint -verbose

# Remove the rebuffer chains and repair again by sizing
# Repair laid a chain of 45 single buffers into the fetch loop ahead of the
# window SRAM address select. Hold is repaired again after the removal.
remove_rebuffer_chains
repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
