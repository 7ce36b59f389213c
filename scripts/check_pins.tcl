# Pin check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow pins.tcl]
set odb_file $::env(CHECK_ODB)
set pin_file [file join $root flow pins.txt]
if {[info exists ::env(CHECK_PINS)]} {
    set pin_file $::env(CHECK_PINS)
}
puts "check_pins: $odb_file against $pin_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set pins [read_pin_table $pin_file]

# Check the table itself and the port lists of both sides
set problems [pin_table_problems $pins]
foreach problem $problems {
    puts "  FAIL  $problem"
}

# Print one differing field
proc mismatch {name field actual expected} {
    upvar #0 mismatches mismatches
    puts "  FAIL  $name: $field $actual in the database, $expected in the table"
    incr mismatches
}

# Return the die edges a box touches
proc touched_edges {x0 y0 x1 y1} {
    upvar #0 die die
    set edges {}
    if {$x0 == [$die xMin]} { lappend edges west }
    if {$x1 == [$die xMax]} { lappend edges east }
    if {$y1 == [$die yMax]} { lappend edges north }
    if {$y0 == [$die yMin]} { lappend edges south }
    return $edges
}

# Compare every listed pin with its terminal
set mismatches 0
set compared 0
foreach pin $pins {
    set name [dict get $pin name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        continue
    }
    incr compared
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        mismatch $name shapes [llength $boxes] 1
        continue
    }
    set box [lindex $boxes 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]

    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $pin layer]} {
        mismatch $name layer $layer [dict get $pin layer]
    }

    set edge [dict get $pin edge]
    set edges [touched_edges $x0 $y0 $x1 $y1]
    if {$edge ni $edges} {
        mismatch $name edge [expr {[llength $edges] ? [join $edges ,] : "none"}] $edge
        continue
    }

    # Measure along and across the edge
    if {$edge in {west east}} {
        set position [expr {($y0 + $y1) / 2.0 / $scale}]
        set width [expr {double($y1 - $y0) / $scale}]
        set depth [expr {double($x1 - $x0) / $scale}]
    } else {
        set position [expr {($x0 + $x1) / 2.0 / $scale}]
        set width [expr {double($x1 - $x0) / $scale}]
        set depth [expr {double($y1 - $y0) / $scale}]
    }
    foreach field {position width depth} {
        set expected [dict get $pin $field]
        if {round([set $field] * $scale) != round($expected * $scale)} {
            mismatch $name $field [format %.3f [set $field]] [format %.3f $expected]
        }
    }
}

# Report supplies, which the power grid places
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}

if {![llength $supplies]} {
    set supplies none
}

set failures [expr {[llength $problems] + $mismatches}]
puts [format "check_pins: %d pins in the table, %d signal ports, %d compared, %d table problems, %d mismatches (supplies not compared: %s)" \
    [llength $pins] [llength [signal_ports]] $compared [llength $problems] $mismatches [join $supplies ", "]]
if {$failures} {
    puts "check_pins: FAILED"
    exit 1
}
puts "check_pins: passed"
