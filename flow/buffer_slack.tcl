# Setup slack through each repair buffer of a flow database

# Counts the buffers that timing-driven placement, the fanout repair, the
# hold repair and the other repairs added (by their instance names, as in
# scripts/cell_classes.tcl), with the worst setup slack at the slow corner of
# the paths through each and the worst hold slack at the fast corner. The
# database is timed the way flow/report.tcl times it: the functional mode,
# each corner on sign-off's wire scaling, the routed SPEF when one is given.
# Usage: REPORT_ODB=... [REPORT_SPEF=...] through the flow's run target
#        (make buffer-slack STAGE=... VARIANT=...)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

source $::env(OCC_FLOW)/rc.tcl
set routed [expr {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]}]
if {$routed} {
    read_corner_spefs $::env(REPORT_SPEF) [file join $::env(OBJECTS_DIR) buffer_slack_spef]
}
set ::MODE func
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
source $::env(OCC_SDC)
if {$routed} {
    read_corner_spefs $::env(REPORT_SPEF) [file join $::env(OBJECTS_DIR) buffer_slack_spef]
} else {
    estimate_parasitics -placement
}
puts "buffer_slack: [file tail $::env(REPORT_ODB)], parasitics [expr {$routed ? [file tail $::env(REPORT_SPEF)] : "from placement"}]"

proc buffer_class {name} {
    if {[string match hold* $name]} { return hold }
    if {[string match fanout* $name]} { return fanout }
    if {[string match place* $name]} { return placement }
    foreach pattern {*rebuffer* eco_slew* wire* load_slew* max_cap* split* input* output*} {
        if {[string match $pattern $name]} { return repair }
    }
    return ""
}

# Slack bins in ns, by the worst setup slack through the buffer's output
set bins {0.0 0.5 1.0 2.0 4.0}
set counts [dict create]
set areas [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_slacks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set class [buffer_class $name]
    set master_name [[$inst getMaster] getName]
    if {$class eq "" || !([string match sg13g2_buf* $master_name] || [string match sg13g2_dlygate* $master_name])} {
        continue
    }
    set pin [get_pins "$name/X"]
    set slack [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$class eq "hold" && [string is double -strict $hold] && $hold < 1e10} {
        lappend hold_slacks $hold
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string is double -strict $slack] || $slack > 1e10} {
        set bin unconstrained
    } else {
        set bin "below [lindex $bins 0]"
        foreach edge $bins {
            if {$slack >= $edge} {
                set bin "from $edge"
            }
        }
    }
    dict incr counts "$class|$bin"
    if {![dict exists $areas "$class|$bin"]} {
        dict set areas "$class|$bin" 0.0
    }
    dict set areas "$class|$bin" [expr {[dict get $areas "$class|$bin"] + $area}]
}
puts [format "%-10s %-14s %7s %10s" class "setup slack" cells area_um2]
foreach key [lsort [dict keys $counts]] {
    lassign [split $key |] class bin
    puts [format "%-10s %-14s %7d %10.0f" $class $bin [dict get $counts $key] [dict get $areas $key]]
}
if {[llength $hold_slacks] > 0} {
    set sorted [lsort -real $hold_slacks]
    puts [format "buffer_slack: hold buffers' worst hold slack through them: min %.3f median %.3f max %.3f ns" \
        [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}
puts "buffer_slack: setup slack is the worst at the slow corner through the buffer's output, in ns; a bin holds slacks from its value to the next"
