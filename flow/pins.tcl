# Pin table

# Read the pin table into a list of pin dicts
# Any line that does not parse stops the read, so that a pin is never lost
# to a typing slip.
proc read_pin_table {path} {
    if {![file readable $path]} {
        error "pins: cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set header {pin edge layer position width depth}
    set pins {}
    set problems {}
    set header_seen 0
    set number 0
    foreach line $lines {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {!$header_seen} {
            if {$fields ne $header} {
                lappend problems "$path:$number: expected the header '$header'"
            }
            set header_seen 1
            continue
        }
        if {[llength $fields] != 6} {
            lappend problems "$path:$number: expected 6 fields, found [llength $fields]"
            continue
        }
        lassign $fields name edge layer position width depth
        if {$edge ni {west east north south}} {
            lappend problems "$path:$number: $name: unknown edge '$edge'"
            continue
        }
        set numbers_ok 1
        foreach value [list $position $width $depth] {
            if {![string is double -strict $value]} {
                lappend problems "$path:$number: $name: '$value' is not a number"
                set numbers_ok 0
            }
        }
        if {!$numbers_ok} {
            continue
        }
        lappend pins [dict create name $name edge $edge layer $layer \
            position $position width $width depth $depth line $number]
    }
    if {!$header_seen} {
        lappend problems "$path: no header and no pins"
    }
    if {[llength $problems]} {
        error [join $problems "\n"]
    }
    return $pins
}

# Return a pin's box on the die as {x0 y0 x1 y1} in database units
proc pin_box {pin} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set position [expr {round([dict get $pin position] * $scale)}]
    set half [expr {round([dict get $pin width] * $scale / 2.0)}]
    set depth [expr {round([dict get $pin depth] * $scale)}]
    switch [dict get $pin edge] {
        west  { return [list [$die xMin] [expr {$position - $half}] [expr {[$die xMin] + $depth}] [expr {$position + $half}]] }
        east  { return [list [expr {[$die xMax] - $depth}] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]] }
        south { return [list [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [expr {[$die yMin] + $depth}]] }
        north { return [list [expr {$position - $half}] [expr {[$die yMax] - $depth}] [expr {$position + $half}] [$die yMax]] }
    }
}

# Return the signal ports of the block, supplies left out
proc signal_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    return $ports
}

# List what is wrong with the pin table on the loaded block
proc pin_table_problems {pins} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set problems {}

    # Match the table against the ports
    set listed {}
    foreach pin $pins {
        set name [dict get $pin name]
        if {[dict exists $listed $name]} {
            lappend problems "$name: listed twice, on lines [dict get $listed $name] and [dict get $pin line]"
        } else {
            dict set listed $name [dict get $pin line]
        }
    }
    set ports {}
    foreach name [signal_ports] {
        dict set ports $name 1
        if {![dict exists $listed $name]} {
            lappend problems "$name: port missing from the pin table"
        }
    }
    foreach name [dict keys $listed] {
        if {![dict exists $ports $name]} {
            lappend problems "$name: line [dict get $listed $name] names no port of [$block getName]"
        }
    }

    # Check each pin against the die and the track grid
    # West and east pins stand on the horizontal tracks, so their position is
    # a track's y. North and south pins take a vertical track's x.
    set grids {}
    set last_position {}
    set boxes {}
    foreach pin $pins {
        dict with pin {}
        if {[dict get $listed $name] != $line} {
            continue
        }
        set layer_object [$tech findLayer $layer]
        if {$layer_object eq "NULL" || [$layer_object getType] ne "ROUTING"} {
            lappend problems "$name: $layer is not a routing layer"
            continue
        }
        if {$width <= 0 || $depth <= 0} {
            lappend problems "$name: width and depth must be positive"
            continue
        }
        lassign [pin_box $pin] x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            lappend problems "$name: $position um lies off the $edge edge"
        }
        set axis [expr {$edge in {west east} ? "y" : "x"}]
        if {![dict exists $grids $layer $axis]} {
            set tracks {}
            set grid [$block findTrackGrid $layer_object]
            if {$grid ne "NULL"} {
                foreach track [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}] {
                    dict set tracks $track 1
                }
            }
            dict set grids $layer $axis $tracks
        }
        set coordinate [expr {round($position * [$block getDbUnitsPerMicron])}]
        if {![dict exists $grids $layer $axis $coordinate]} {
            lappend problems "$name: $position um is off the $layer track grid"
        }
        if {[dict exists $last_position $edge] && $position < [dict get $last_position $edge]} {
            lappend problems "$name: listed out of order on the $edge edge"
        }
        dict set last_position $edge $position
        dict lappend boxes $layer [list $x0 $y0 $x1 $y1 $name]
    }

    # Look for overlapping pins on each layer
    dict for {layer shapes} $boxes {
        set shapes [lsort -integer -index 0 $shapes]
        set count [llength $shapes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $shapes $j] bx0 by0 bx1 by1 b
                if {$bx0 >= $ax1} {
                    break
                }
                if {$by0 < $ay1 && $ay0 < $by1} {
                    lappend problems "$a and $b overlap on $layer"
                }
            }
        }
    }
    return $problems
}
