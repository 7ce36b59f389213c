# Revision checks against the base

set failures 0

# Print one result and count a failure
proc result {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

# Run one section, failing it when it cannot be computed
proc section {name body} {
    puts "\n$name"
    if {[catch {uplevel #0 $body} message]} {
        result 0 "$name cannot be computed: $message"
    }
}

# Print the first problems of a section
proc show {lines} {
    foreach line [lrange $lines 0 19] {
        puts "FAIL  $line"
    }
    if {[llength $lines] > 20} {
        puts "FAIL  ... and [expr {[llength $lines] - 20}] more"
    }
}

proc place_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc describe {inst} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [format "%s at (%.3f, %.3f) %s" [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

proc is_flop {master} {
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clean {name} {
    return [string map {\\ ""} $name]
}

# Open both databases
# OpenROAD holds one design, so the base is read into a database of its own
# beside it. Only odb calls are made on the base.
foreach name {CHECK_ODB CHECK_BASE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or names no readable database"
        puts "\nECO CHECK FAIL (cannot run)"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(CHECK_BASE)
set base [[$base_db getChip] getBlock]
puts "check_eco: revision $::env(CHECK_ODB)"
puts "check_eco: base     $::env(CHECK_BASE)"

# SRAM macros
section "SRAM macros" {
    set bad {}
    set count 0
    foreach inst [$base getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set now [$block findInst [$inst getName]]
        if {$now eq "NULL"} {
            lappend bad "[clean [$inst getName]] is missing"
        } elseif {[place_of $now] ne [place_of $inst]} {
            lappend bad "[clean [$inst getName]] is [describe $now], was [describe $inst]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$base findInst [$inst getName]] eq "NULL"} {
            lappend bad "[clean [$inst getName]] is new"
        }
    }
    show $bad
    result [expr {$count > 0 && ![llength $bad]}] "$count SRAM macros in the base, [llength $bad] changed"
}

# Power grid
# Each special shape is keyed by net, layer or via, and box. A shape listed
# twice counts twice.
proc grid_shapes {block} {
    set shapes {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            error "no special net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } elseif {[$box getBlockVia] ne "NULL"} {
                    set layer [[$box getBlockVia] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                dict incr shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

section "power grid" {
    set before [grid_shapes $base]
    set after [grid_shapes $block]
    set bad {}
    dict for {shape count} $before {
        set now [expr {[dict exists $after $shape] ? [dict get $after $shape] : 0}]
        if {$now != $count} {
            lappend bad "missing: $shape"
        }
    }
    dict for {shape count} $after {
        set was [expr {[dict exists $before $shape] ? [dict get $before $shape] : 0}]
        if {$was != $count} {
            lappend bad "added: $shape"
        }
    }
    show $bad
    result [expr {[dict size $before] > 0 && ![llength $bad]}] \
        "VDD and VSS: [dict size $before] shapes in the base, [llength $bad] differ"
}

# Pass-through flops
section "pass-through flops" {
    set bad {}
    set count 0
    foreach inst [$base getInsts] {
        if {![string match u_pass_through.* [$inst getName]] || ![is_flop [$inst getMaster]]} {
            continue
        }
        incr count
        set now [$block findInst [$inst getName]]
        if {$now eq "NULL"} {
            lappend bad "[clean [$inst getName]] is missing"
        } elseif {[place_of $now] ne [place_of $inst]} {
            lappend bad "[clean [$inst getName]] is [describe $now], was [describe $inst]"
        }
    }
    show $bad
    result [expr {$count > 0 && ![llength $bad]}] "$count pass-through flops in the base, [llength $bad] changed"
}

# New flops
# A new flop must be a spare renamed in place. Renaming keeps the database
# id, so the spare is found as the missing one with the same id. The flop
# must stay on the spare's leaf, which the base tree already drove.
proc renamed_from {inst} {
    upvar #0 missing_spares candidates
    foreach spare $candidates {
        if {[$spare getId] == [$inst getId]} {
            return $spare
        }
    }
    return NULL
}

section "new flops" {
    set missing_spares {}
    foreach unit {u_config u_fetch_ctrl} {
        for {set index 0} {[set spare [$base findInst ${unit}_spare_flop_$index]] ne "NULL"} {incr index} {
            if {[$block findInst [$spare getName]] eq "NULL"} {
                lappend missing_spares $spare
            }
        }
    }

    set fanout_limit 8
    set bad {}
    set count 0
    set renamed 0
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]] || [$base findInst [$inst getName]] ne "NULL"} {
            continue
        }
        incr count
        set name [clean [$inst getName]]
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            lappend bad "$name has no clock"
            continue
        }
        set driver [driver_of $clock]
        set buffer [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        set sinks 0
        foreach iterm [$clock getITerms] {
            incr sinks [$iterm isInputSignal]
        }
        set leaf "[clean [$clock getName]] ($sinks sinks, driver [expr {$buffer eq {} ? {none} : $buffer}])"
        if {![string match clkbuf_* $buffer] || [$base findInst $buffer] eq "NULL"} {
            lappend bad "$name is clocked by $leaf, not by a clock buffer of the base"
        }
        if {$sinks > $fanout_limit} {
            lappend bad "$name is on $leaf, above $fanout_limit sinks"
        }

        # Check the scan input
        set scan [$inst findITerm SCD]
        set scan_net [expr {$scan eq "NULL" ? "NULL" : [$scan getNet]}]
        if {$scan_net eq "NULL"} {
            lappend bad "$name has no scan input"
        } else {
            set scan_driver [driver_of $scan_net]
            set from_port [llength [$scan_net getBTerms]]
            if {!$from_port && ($scan_driver eq "NULL" || [string match *tie* [[[$scan_driver getInst] getMaster] getName]])} {
                lappend bad "$name SCD is on [clean [$scan_net getName]], which is undriven or tied"
            }
        }

        # Compare with the spare it replaces
        set spare [renamed_from $inst]
        if {$spare eq "NULL"} {
            lappend bad "$name is not a renamed spare flop"
            continue
        }
        incr renamed
        set old_clock [[$spare findITerm CLK] getNet]
        set old_driver [expr {$old_clock eq "NULL" ? "NULL" : [driver_of $old_clock]}]
        set old_buffer [expr {$old_driver eq "NULL" ? "" : [[$old_driver getInst] getName]}]
        if {$old_clock eq "NULL" || [$old_clock getName] ne [$clock getName] || $old_buffer ne $buffer} {
            set was [expr {$old_clock eq "NULL" ? "no clock" : "[clean [$old_clock getName]] from $old_buffer"}]
            lappend bad "$name left the leaf of [$spare getName] ($was), now $leaf"
        } else {
            puts "  $name from [$spare getName] on $leaf"
        }
    }
    show $bad
    result [expr {![llength $bad]}] "$count new flops, $renamed renamed spares, [llength $bad] problems"
}

# Changes against the base
# Fillers are left out, since the revision removes and refills them all. The
# sign-off command judges the counts.
section "changes" {
    set added 0
    set removed 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set old [$base findInst [$inst getName]]
        if {$old eq "NULL"} {
            incr added
            continue
        }
        if {[$inst getLocation] ne [$old getLocation] || [$inst getOrient] ne [$old getOrient]} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne [[$old getMaster] getName]} {
            incr resized
        }
    }
    foreach inst [$base getInsts] {
        if {![[$inst getMaster] isFiller] && [$block findInst [$inst getName]] eq "NULL"} {
            incr removed
        }
    }
    puts "  cells added $added, removed $removed, moved $moved, resized $resized"
    puts "  a renamed spare counts as one added and one removed"
}

puts ""
if {$failures} {
    puts "ECO CHECK FAIL ($failures checks failed)"
    exit 1
}
puts "ECO CHECK PASS"
