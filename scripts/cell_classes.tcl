# Placed cells by class

# Count the placed instances of a database by what they do, with their area.
# Usage: CHECK_ODB=path openroad -no_init -no_splash -exit scripts/cell_classes.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "cell_classes: no database, set CHECK_ODB"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Classify by master first, then by the name that the flow step gave
proc cell_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return sram }
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} { return fill }
    if {[string match *TAP* $name] || [string match sg13g2_tap* $master] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} { return tap }
    if {[string match sg13g2_antenna* $master]} { return antenna }
    if {[string match *_spare_* $name]} { return spare }
    if {[string match sg13g2_tie* $master]} { return tie }
    if {[string match sg13g2_*gcp* $master]} { return clock_gate }
    if {[string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} { return latch }
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} { return flop }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match cts* $name] || [string match eco_clock* $name]} { return clock_buffer }
    if {[string match hold* $name]} { return hold_buffer }
    if {[string match fanout* $name]} { return fanout_buffer }
    if {[string match place* $name]} { return placement_buffer }
    if {[string match *rebuffer* $name] || [string match eco_slew* $name] || [string match wire* $name] || [string match load_slew* $name] || [string match max_cap* $name] || [string match split* $name] || [string match input* $name] || [string match output* $name]} { return repair_buffer }
    if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} { return other_buffer }
    if {[string match sg13g2_inv* $master]} { return inverter }
    return logic
}

set counts [dict create]
set areas [dict create]
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    set class [cell_class $inst]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class ni {fill tap sram}} {
        incr total
        set total_area [expr {$total_area + $area}]
    }
}

puts [format "%-14s %8s %12s" class cells area_um2]
foreach class [lsort [dict keys $counts]] {
    puts [format "%-14s %8d %12.0f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-14s %8d %12.0f" "placed cells" $total $total_area]
puts "cell_classes: placed cells exclude SRAMs, taps and fill"
