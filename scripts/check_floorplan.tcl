# Floorplan and scan check

set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
read_db $odb_file
set block [ord::get_db_block]
set failures 0
puts "check_floorplan: $odb_file against $config_file"

# Print one result and count a failure
proc result {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Read a setting from the flow configuration
proc setting {name} {
    upvar #0 config_file config_file
    set file [open $config_file]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
        return ""
    }
    return $value
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline: 1.6:1 with the long side east-west
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts "outline"
result [expr {abs($aspect - 1.6) <= 0.02}] [format "core %.2f x %.2f um, aspect %.3f (1.6 +- 0.02)" [um [$core dx]] [um [$core dy]] $aspect]

# Utilization: cell and macro area over the core, 52 +- 3 %
# Before the clock tree the cell area is grown to its routed size, so that a
# placed database is judged against the final target. Revision 5's routed
# layout grew by 1.172 from global placement and by 1.157 from the repaired
# placement (runs/route_rev5.rst), once timing-driven placement buffered in
# global placement and tie cells were shared.
set cell_area 0.0
set macro_area 0.0
set tree_built 0
set repaired 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match clkbuf* [$inst getName]]} {
            set tree_built 1
        }
        if {[string match rebuffer* [$inst getName]]} {
            set repaired 1
        }
    }
}
set growth [expr {$tree_built ? 1.0 : ($repaired ? 1.15 : 1.17)}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
puts "utilization"
result [expr {abs($utilization - 52.0) <= 3.0}] [format "%.1f %% (cells %.0f um2 x %.3f, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $growth $macro_area $core_area]

# Macros: orientation, flush edges and halos
puts "macros"
set halo [expr {round(9.9 * [$block getDbUnitsPerMicron])}]
set rows {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    switch -glob -- $name {
        *win_prev_* { set expected MX }
        default     { set expected R0 }
    }
    result [expr {$orient eq $expected}] "$name orientation $orient, planned $expected"
    if {[string match *_lo* $name]} {
        result [expr {[$box xMin] == [$core xMin]}] "$name flush with the west core edge"
    }
    if {[string match *256x32* [[$inst getMaster] getName]]} {
        result [expr {[$box yMax] == [$core yMax]}] "$name flush with the north core edge"
    }
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach row $rows {
        if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] "$name keeps a 10 um halo free of rows ($intruders rows inside)"
}
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    }
}
result [expr {$partial >= 2}] "$partial partial blockages in the window SRAM gaps (2 planned)"

# Pins: each interface on its planned side, none beside a flush SRAM
puts "pins"
set die [$block getDieArea]
set sides {
    vec_*        north
    res_*        east
    pass_out*    east
    fetch_req_*  west
    fetch_rsp_*  west
    pass_in*     west
    scan_*       west
    test_mode    west
    core_clk     west
    core_rst_n   west
    mem_clk      west
    mem_rst_n    west
}
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] == [$core xMin]} {
        lappend blocked [list [$box yMin] [$box yMax]]
    }
}
set misplaced {}
set beside_sram {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set planned ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set actual ""
    if {[$box xMin] == [$die xMin]} { set actual west }
    if {[$box xMax] == [$die xMax]} { set actual east }
    if {[$box yMax] == [$die yMax]} { set actual north }
    if {[$box yMin] == [$die yMin]} { set actual south }
    if {$actual ne $planned} {
        lappend misplaced "$name on $actual, planned $planned"
    }
    if {$actual eq "west"} {
        foreach span $blocked {
            if {[$box yMax] > [lindex $span 0] && [$box yMin] < [lindex $span 1]} {
                lappend beside_sram $name
            }
        }
    }
}
result [expr {![llength $misplaced]}] "$signal_pins signal pins on their planned sides [lrange $misplaced 0 4]"
result [expr {![llength $beside_sram]}] "no pin on a west stretch blocked by a flush SRAM [lrange $beside_sram 0 4]"

# Routing layers: signals on Metal1 to Metal5, TopMetal2 left to the chip
puts "layers"
set top [setting MAX_ROUTING_LAYER]
result [expr {$top eq "Metal5"}] "MAX_ROUTING_LAYER is '$top' (Metal5)"
set bottom [setting MIN_ROUTING_LAYER]
result [expr {$bottom in {Metal1 Metal2}}] "MIN_ROUTING_LAYER is '$bottom' (Metal1 or Metal2)"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend high_pins [$bterm getName]
            }
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
                lappend high_pins [$bterm getName]/$layer
            }
        }
    }
}
result [expr {![llength $high_pins]}] "signal pins on Metal1 to Metal5, supply pins on TopMetal1 [lrange $high_pins 0 4]"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                incr top_metal2
            }
        }
    }
}
result [expr {$top_metal2 == 0}] "no shape on TopMetal2 and no signal wire above Metal5 ($top_metal2 found)"

# Scan: eight core_clk chains and one mem_clk chain, one clock each
puts "scan"
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir scan.tcl]

# Return the scan inputs and output ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
            lappend found port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found flop $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

set flops [insts_of_master sg13g2_sdf*]
set plain [llength [insts_of_master sg13g2_df*]]
result [expr {$plain == 0}] "[llength $flops] scan flops, $plain flops without scan"
set chains {}
set seen 0
set broken {}
foreach {clock count in_name} {core_clk 8 scan_in mem_clk 1 scan_mem_in} {
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$count > 1 ? "$in_name\[$chain\]" : $in_name}]
        set loads [scan_loads [[$block findBTerm $port] getNet]]
        set length 0
        set clocks {}
        set last ""
        while {[llength $loads] == 2 && [lindex $loads 0] eq "flop"} {
            set flop [lindex $loads 1]
            incr length
            dict set clocks [clock_port [$flop findITerm CLK]] 1
            set last $flop
            set loads [scan_loads [[$flop findITerm Q] getNet]]
            if {$length > [llength $flops]} {
                break
            }
        }
        set ends [expr {[llength $loads] == 2 && [lindex $loads 0] eq "port"}]
        set pure [expr {[dict keys $clocks] eq $clock}]
        set sync_end [expr {$last ne "" && [is_sync_first $last]}]
        result [expr {$length > 0 && $ends && $pure && !$sync_end}] \
            "chain $port: $length flops, clocks [dict keys $clocks], ends at [lmap item $loads {expr {[string match _*odb* $item] ? [$item getName] : $item}}][expr {$sync_end ? ", on a synchronizer's first stage" : ""}]"
        incr seen $length
    }
}
result [expr {$seen == [llength $flops]}] "chains hold $seen of [llength $flops] scan flops"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
