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

# Size up the tree buffers whose clock pins slew too much
# The tree is built from buf_4 leaves and a buf_8 trunk (CTS_ARGS), which
# keeps nearly every clock pin far below sign-off's 150 ps at typical. A leaf
# that took an SRAM, or whose sinks lie far apart, can come close to it, so a
# tree buffer is sized up while a pin it drives slews more than CTS_CLOCK_SLEW
# at the slow corner on the placement estimate. Routed wires can still grow
# a leaf's load several times over (the first release's worst leaf went from
# 53 to 193 fF), and the routed-database stage sizes up every driver whose
# clock pins pass 190 ps at the slow corner on the extraction.
set clock_slew_limit $::env(CTS_CLOCK_SLEW)
proc tree_next_size {master} {
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
        return ""
    }
    foreach bigger {2 4 8 16} {
        if {$bigger > $size} {
            return sg13g2_buf_$bigger
        }
    }
    return ""
}
proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set tree_resized 0
for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [get_property [iterm_pin $iterm] slew_max]
                if {$slew > $worst} {
                    set worst $slew
                }
            }
        }
        set bigger [tree_next_size [[$inst getMaster] getName]]
        if {$worst > $clock_slew_limit && $bigger ne ""} {
            puts [format "cts: %s %s -> %s, clock pin slew %.0f ps" [$inst getName] \
                [[$inst getMaster] getName] $bigger [expr {$worst * 1000}]]
            replace_cell [$inst getName] $bigger
            incr resized
        }
    }
    incr tree_resized $resized
    if {$resized == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "cts: $tree_resized tree buffers sized up for clock slew over [expr {$clock_slew_limit * 1000}] ps"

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
