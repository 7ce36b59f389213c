# Anguilla-OCC clock tree

source [file join [file dirname [info script]] setup.tcl]

# Hang each SRAM clock pin on the nearest register leaf of its clock
# A leaf takes at most one SRAM, and keeps within the fanout limit of 8.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set flops 0
    set sample NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
            set sample $iterm
        }
    }
    if {$flops > 0 && [llength [$net getITerms]] <= 8} {
        lappend leaves [list $inst $net [clock_port $sample]]
    }
}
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
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
