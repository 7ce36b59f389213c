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

# Check for a cell without function
proc physical_only {master} {
    set type [$master getType]
    return [expr {[$master isFiller] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]}]
}

# Return the revision cell of a base cell, following a rename
proc current_of {inst} {
    upvar #0 renamed_to renamed_to block block
    if {[dict exists $renamed_to [$inst getName]]} {
        return [dict get $renamed_to [$inst getName]]
    }
    return [$block findInst [$inst getName]]
}

proc tied {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Return the loads of a net as instance/pin, with renamed base cells under their new names
proc loads_of {net {names {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[dict exists $names $name]} {
            set name [dict get $names $name]
        }
        lappend loads $name/[[$iterm getMTerm] getName]
    }
    foreach port [$net getBTerms] {
        lappend loads [$port getName]
    }
    return [lsort $loads]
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

# Match renamed spare cells
# A spare renamed in place keeps its database id. A spare of the base that is
# missing by name is taken as renamed when the revision cell with its id has a
# new name and the same master, location and orientation.
set new_by_id {}
foreach inst [$block getInsts] {
    if {[$base findInst [$inst getName]] eq "NULL"} {
        dict set new_by_id [$inst getId] $inst
    }
}
set renamed {}
set renamed_to {}
set renamed_names {}
foreach spare [$base getInsts] {
    if {![string match spare_* [$spare getName]] || [$block findInst [$spare getName]] ne "NULL"
            || ![dict exists $new_by_id [$spare getId]]} {
        continue
    }
    set now [dict get $new_by_id [$spare getId]]
    if {[place_of $now] eq [place_of $spare]} {
        dict set renamed [$now getName] $spare
        dict set renamed_to [$spare getName] $now
        dict set renamed_names [$spare getName] [$now getName]
    }
}
puts "check_eco: [dict size $renamed] spare cells renamed in place"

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

# Base layers
# A metal-only revision keeps every cell of the base, fill and antenna cells
# included, with its master, location and orientation, and adds none.
section "base layers" {
    set bad {}
    set count 0
    set changed 0
    foreach inst [$base getInsts] {
        incr count
        set now [current_of $inst]
        if {$now eq "NULL"} {
            lappend bad "[clean [$inst getName]] is removed, was [describe $inst]"
            incr changed
        } elseif {[place_of $now] ne [place_of $inst]} {
            lappend bad "[clean [$inst getName]] is [describe $now], was [describe $inst]"
            incr changed
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[$base findInst [$inst getName]] eq "NULL" && ![dict exists $renamed [$inst getName]]} {
            lappend bad "[clean [$inst getName]] is new, [describe $inst]"
            incr added
        }
    }
    show $bad
    result [expr {$count > 0 && !$changed && !$added}] \
        "$count cells in the base, $changed removed or changed, $added new"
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
# A new flop must be a spare flop renamed in place, and must stay on the
# spare's leaf, which the base tree already drove.
section "new flops" {
    set fanout_limit 8
    set bad {}
    set count 0
    set from_spares 0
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
        if {![dict exists $renamed [$inst getName]]} {
            lappend bad "$name is not a spare flop renamed in place"
            continue
        }
        set spare [dict get $renamed [$inst getName]]
        incr from_spares
        set old_clock [[$spare findITerm CLK] getNet]
        set old_driver [expr {$old_clock eq "NULL" ? "NULL" : [driver_of $old_clock]}]
        set old_buffer [expr {$old_driver eq "NULL" ? "" : [[$old_driver getInst] getName]}]
        if {$old_clock eq "NULL" || [$old_clock getName] ne [$clock getName] || $old_buffer ne $buffer} {
            set was [expr {$old_clock eq "NULL" ? "no clock" : "[clean [$old_clock getName]] from $old_buffer"}]
            lappend bad "$name left the leaf of [clean [$spare getName]] ($was), now $leaf"
        } else {
            puts "  $name from [clean [$spare getName]] on $leaf"
        }
    }
    show $bad
    result [expr {![llength $bad]}] "$count new flops, $from_spares renamed spares, [llength $bad] problems"
}

# Spare cells
# A spare is used when a pin that its tie cell held is on another net, or when
# an output drives other loads than in the base. Loads are compared, not
# counted, because a spare flop already drives the next flop of its chain.
section "spare cells" {
    set count 0
    set used {}
    set used_masters {}
    set left {}
    foreach spare [$base getInsts] {
        set master [[$spare getMaster] getName]
        if {![string match spare_* [$spare getName]] || [string match sg13g2_tie* $master]} {
            continue
        }
        incr count
        set name [clean [$spare getName]]
        set now [current_of $spare]
        if {$now eq "NULL"} {
            lappend used "$name ($master) is removed"
            dict incr used_masters $master
            continue
        }
        if {[$now getName] ne [$spare getName]} {
            append name " as [clean [$now getName]]"
        }

        # Compare each pin with the base
        set inputs {}
        set outputs {}
        foreach iterm [$spare getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set now_net [[$now findITerm $pin] getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [tied $net]
                    && ($now_net eq "NULL" || [$now_net getName] ne [$net getName])} {
                lappend inputs $pin
            }
            if {[$iterm isOutputSignal]} {
                set before [expr {$net eq "NULL" ? {} : [loads_of $net $renamed_names]}]
                set after [expr {$now_net eq "NULL" ? {} : [loads_of $now_net]}]
                if {$before ne $after} {
                    lappend outputs "$pin fans out to [llength $after], [llength $before] in the base"
                }
            }
        }
        set changes $outputs
        if {[llength $inputs]} {
            set changes [linsert $changes 0 "[join [lsort $inputs] {, }] off the tie"]
        }
        if {[llength $changes]} {
            lappend used "$name ([[$now getMaster] getName]): [join $changes {; }]"
            dict incr used_masters [[$now getMaster] getName]
        } else {
            dict incr left [[$now getMaster] getName]
        }
    }
    if {!$count} {
        error "no spare_* cells in the base"
    }
    foreach line $used {
        puts "  used $line"
    }
    foreach {label masters} [list used $used_masters left $left] {
        set by_master {}
        foreach master [lsort [dict keys $masters]] {
            lappend by_master "$master [dict get $masters $master]"
        }
        puts "  $label by master: [join $by_master {, }]"
    }
    result 1 "$count spare cells in the base, [llength $used] used, [expr {$count - [llength $used]}] left"
}

# Changes against the base
# Cells are matched by name, and fill, decap, antenna, tap and endcap cells
# are left out. A cell is moved when its location or orientation differs and
# resized when its master does, and can be both. This gives the sign-off
# command's frozen figures on release 1.1's revision, whose one added antenna
# diode the command does not count. A spare renamed in place counts as
# renamed here, and as one cell added and one removed in those figures.
section "changes" {
    set added 0
    set removed 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]] || [dict exists $renamed [$inst getName]]} {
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
        if {![physical_only [$inst getMaster]] && [current_of $inst] eq "NULL"} {
            incr removed
        }
    }
    set renames [dict size $renamed]
    puts "  cells added $added, removed $removed, renamed $renames, moved $moved, resized $resized"
    puts "  sign-off figures: cells_added [expr {$added + $renames}], cells_removed [expr {$removed + $renames}],\
        cells_resized $resized, cells_moved $moved"
}

puts ""
if {$failures} {
    puts "ECO CHECK FAIL ($failures checks failed)"
    exit 1
}
puts "ECO CHECK PASS"
