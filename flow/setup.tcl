# Shared flow settings

set ::occ_flow [file normalize [file dirname [info script]]]

# Return the one macro whose name matches
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Micron and database unit conversions
proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the driving instance terminal of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Tell whether a clock pin sits behind a clock gate
proc behind_clock_gate {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Return the instances whose master name matches
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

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
    puts "repair: removing [llength $chain] rebuffer chain cells"
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
    estimate_parasitics -placement
}

# Remove the rebuffer chains on a routed database, keeping its parasitics
proc remove_rebuffer_chains_routed {} {
    set chain [rebuffer_chains]
    puts "repair: removing [llength $chain] rebuffer chain cells"
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }
}
