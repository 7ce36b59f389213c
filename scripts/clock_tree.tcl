# Clock tree by level, with each leaf's load, wire and slew

# Walks each clock port's tree on a database, counts its cells by master and
# level (level 1 drives from the port; dummy loads and antenna diodes on
# clock nets are marked), and gives each leaf's sinks, pin and
# wire load and the worst sink slew, timed at the typical corner. A leaf is a
# tree cell that drives a register clock pin. Wires are estimated from the
# placement, or taken from a SPEF when one is given.
# With TREE_SLEW_LIMIT (ps) set, it ends with CLOCK TREE PASS or FAIL by the
# worst sink slew against that limit and by the fanout of every tree cell
# (antenna diodes left out) against the limit of 8, and exits with 1 on FAIL.
# Usage: CHECK_ODB=path [CHECK_SPEF=path] [TREE_LEAVES=file] [TREE_SLEW_LIMIT=ps]
#        openroad -no_init -no_splash -exit scripts/clock_tree.tcl

foreach name {CHECK_ODB PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "clock_tree: set $name"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "clock_tree: no database $::env(CHECK_ODB)"
    exit 1
}

# Typical corner: the kit's cells and SRAMs at 1.20 V, 25 C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x*_c2_bm_bist_typ_1p20V_25C.lib] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ports {}
foreach port {core_clk mem_clk} {
    if {[$block findBTerm $port] eq "NULL"} {
        puts "clock_tree: no port $port"
        exit 1
    }
    create_clock -name $port -period 7.518 [get_ports $port]
    lappend ports $port
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set wires "SPEF [file tail $::env(CHECK_SPEF)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
}

# A register sink ends the walk; any other cell with an output is a tree cell
proc is_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    return [expr {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]
                  || ([string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name])}]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Latest rising clock arrival over a leaf's sinks, in ns
proc latest_arrival {pin_names} {
    set latest 0.0
    foreach name $pin_names {
        set value [get_property [get_pins $name] arrival_max_rise]
        if {$value > $latest} { set latest $value }
    }
    return $latest
}
proc worst_slew {pin_names} {
    set worst 0.0
    foreach name $pin_names {
        set value [get_property [get_pins $name] slew_max]
        if {$value > $worst} { set worst $value }
    }
    return $worst
}
# Pin and wire capacitance of a net in pF, the larger of rise and fall
proc net_loads {out_pin} {
    set net [string map {\[ \\[ \] \\]} [get_full_name [get_nets -of_objects [get_pins $out_pin]]]]
    sta::redirect_string_begin
    report_net -digits 5 $net
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?} $text -> low high]
        || ![regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?} $text -> wlow whigh]} {
        error "clock_tree: no capacitance in report_net of $net: $text"
    }
    set pin [expr {$high eq "" ? $low : $high}]
    set wire [expr {$whigh eq "" ? $wlow : $whigh}]
    return [list $pin $wire]
}

set by_level [dict create]
set ::max_tree_fanout 0
set ::fanout_over {}
set leaves {}
set depth 0
set visited [dict create]
foreach port $ports {
    set frontier [list [list [[$block findBTerm $port] getNet] 1]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[is_sink $inst]} { continue }
                set out [output_iterm $inst]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    # an antenna diode or a dummy load
                    set master [[$inst getMaster] getName]
                    set kind [expr {[string match *antenna* $master] ? "antenna" : "dummy"}]
                    dict incr by_level "$port $level ${master}_($kind)"
                    continue
                }
                if {[dict exists $visited [$inst getName]]} { continue }
                dict set visited [$inst getName] 1
                set master [[$inst getMaster] getName]
                dict incr by_level "$port $level $master"
                if {$level > $depth} { set depth $level }
                set onet [$out getNet]
                # Fanout without antenna diodes, against the limit of 8
                set fanout 0
                foreach load [$onet getITerms] {
                    if {[$load isInputSignal] && ![string match *antenna* [[[$load getInst] getMaster] getName]]} {
                        incr fanout
                    }
                }
                if {$fanout > $::max_tree_fanout} {
                    set ::max_tree_fanout $fanout
                }
                if {$fanout > 8} {
                    lappend ::fanout_over "[$inst getName] $fanout"
                }
                set sinks {}
                set pin_cap 0.0
                foreach load [$onet getITerms] {
                    if {[$load isInputSignal]} {
                        if {[is_sink [$load getInst]]} {
                            lappend sinks [pin_name $load]
                        }
                    }
                }
                if {[llength $sinks] > 0} {
                    lassign [net_loads [pin_name $out]] pin wire
                    set loads 0
                    foreach load [$onet getITerms] {
                        if {[$load isInputSignal]} { incr loads }
                    }
                    lappend leaves [list $port $level [$inst getName] $master [llength $sinks] $loads \
                        $pin $wire [worst_slew $sinks] [latest_arrival $sinks]]
                }
                lappend next [list $onet [expr {$level + 1}]]
            }
        }
        set frontier $next
    }
}

if {[dict size $by_level] == 0} {
    puts "clock_tree: no tree cells found"
    exit 1
}

puts "clock_tree: [file tail $::env(CHECK_ODB)], wires from $wires, typical corner"
puts [format "%-9s %5s %-22s %6s %10s" clock level master cells area_um2]
set totals [dict create]
foreach key [lsort -dictionary [dict keys $by_level]] {
    lassign $key port level master
    set m [[ord::get_db] findMaster [string map {_(dummy) {} _(antenna) {}} $master]]
    set area [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
    set count [dict get $by_level $key]
    puts [format "%-9s %5d %-22s %6d %10.0f" $port $level $master $count [expr {$count * $area}]]
    dict incr totals "$master count" $count
    if {![dict exists $totals "$master area"]} { dict set totals "$master area" 0.0 }
    dict set totals "$master area" [expr {[dict get $totals "$master area"] + $count * $area}]
}
set cells 0
set area 0.0
foreach key [lsort [dict keys $totals "* count"]] {
    set master [lindex $key 0]
    set count [dict get $totals "$master count"]
    set a [dict get $totals "$master area"]
    puts [format "clock_tree: master %-18s %6d cells %10.0f um2" $master $count $a]
    incr cells $count
    set area [expr {$area + $a}]
}
puts [format "clock_tree: %d tree cells, %.0f um2, %d levels at most" $cells $area $depth]
puts "clock_tree: largest fanout of a tree cell $::max_tree_fanout, [llength $::fanout_over] over 8"
foreach item $::fanout_over {
    puts "clock_tree: fanout over 8: $item"
}

# Leaves: count, sinks, loads and slews
set n [llength $leaves]
set slews {}
set sinks {}
set pins {}
set wires_ff {}
foreach leaf $leaves {
    lassign $leaf port level name master nsinks nloads pin wire slew arrival
    if {![string is double -strict $slew] || ![string is double -strict $pin] || ![string is double -strict $wire]
        || ![string is double -strict $arrival]} {
        error "clock_tree: unreadable figures for leaf $name: $leaf"
    }
    lappend slews [expr {$slew * 1000.0}]
    lappend sinks $nsinks
    lappend pins [expr {$pin * 1000.0}]
    lappend wires_ff [expr {$wire * 1000.0}]
    lappend arrivals($port) [expr {$arrival * 1000.0}]
}
proc stats {values} {
    set sorted [lsort -real $values]
    set n [llength $sorted]
    set sum 0.0
    foreach v $sorted { set sum [expr {$sum + $v}] }
    return [format "min %.1f median %.1f mean %.1f max %.1f" [lindex $sorted 0] \
        [lindex $sorted [expr {$n / 2}]] [expr {$sum / $n}] [lindex $sorted end]]
}
puts "clock_tree: $n leaves"
puts "clock_tree: leaf sinks      [stats $sinks]"
puts "clock_tree: leaf pin fF     [stats $pins]"
puts "clock_tree: leaf wire fF    [stats $wires_ff]"
puts "clock_tree: leaf slew ps    [stats $slews]"
foreach port $ports {
    if {[info exists arrivals($port)]} {
        puts "clock_tree: $port sink arrival ps [stats $arrivals($port)]"
    }
}
set masters [dict create]
foreach leaf $leaves { dict incr masters [lindex $leaf 3] }
dict for {master count} $masters {
    puts "clock_tree: leaf master $master $count"
}
if {[info exists ::env(TREE_LEAVES)] && $::env(TREE_LEAVES) ne ""} {
    set out [open $::env(TREE_LEAVES) w]
    puts $out "clock,level,leaf,master,sinks,loads,pin_fF,wire_fF,slew_ps,arrival_ps"
    foreach leaf $leaves {
        lassign $leaf port level name master nsinks nloads pin wire slew arrival
        puts $out [format "%s,%d,%s,%s,%d,%d,%.2f,%.2f,%.1f,%.1f" $port $level $name $master $nsinks $nloads \
            [expr {$pin * 1000}] [expr {$wire * 1000}] [expr {$slew * 1000}] [expr {$arrival * 1000}]]
    }
    close $out
    puts "clock_tree: leaves written to $::env(TREE_LEAVES)"
}

if {[info exists ::env(TREE_SLEW_LIMIT)] && $::env(TREE_SLEW_LIMIT) ne ""} {
    set limit $::env(TREE_SLEW_LIMIT)
    set worst_leaf {}
    set worst 0.0
    foreach leaf $leaves {
        set slew [expr {[lindex $leaf 8] * 1000.0}]
        if {$slew > $worst} {
            set worst $slew
            set worst_leaf [lindex $leaf 2]
        }
    }
    set over 0
    foreach leaf $leaves {
        if {[lindex $leaf 8] * 1000.0 > $limit} {
            incr over
        }
    }
    puts [format "clock_tree: worst sink slew %.1f ps on leaf %s, limit %.1f ps, %d leaves over" $worst $worst_leaf $limit $over]
    puts "clock_tree: [llength $::fanout_over] tree cells over the fanout limit of 8"
    if {$over > 0 || [llength $::fanout_over] > 0} {
        puts "CLOCK TREE FAIL"
        exit 1
    }
    puts "CLOCK TREE PASS"
}
