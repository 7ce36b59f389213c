# Spare cell check

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow setup.tcl]
source [file join $root flow spares.tcl]
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
    error "check_spares: give the database in CHECK_ODB"
}
set odb_file $::env(CHECK_ODB)
puts "check_spares: $odb_file, reach $::spare_reach um"
read_db $odb_file
set block [ord::get_db_block]
set failures 0
set not_judged {}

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

# Print the first ten lines of a list
proc print_some {lines} {
    foreach line [lrange $lines 0 9] {
        puts "  $line"
    }
    if {[llength $lines] > 10} {
        puts "  and [expr {[llength $lines] - 10}] more"
    }
}

proc microns {dbu} {
    return [format %.1f [to_um $dbu]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Follow a pin back through buffers and inverters to an input port
proc input_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_buf_*    -
            sg13g2_dlygate* { }
            sg13g2_inv_*    { incr inversions }
            default         { break }
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inversions]
}

# Follow a scan data input back through buffers to a flop or a scan input port
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [string match scan*_in* [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return [$inst getName]
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Follow a flop output forward through buffers to scan data inputs and scan output ports
proc scan_loads {iterm} {
    set loads {}
    set queue [list [$iterm getNet]]
    for {set step 0} {$step < 20 && [llength $queue]} {incr step} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan*_out* [$bterm getName]]} {
                lappend loads [$bterm getName]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend loads [$inst getName]/SCD
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# Group the spare cells by cluster
# A cluster is spare_N_tie and the cells spare_N_<function>_<k>, with
# sg13g2_<function> as master. Every other spare_* name is an error.
set clusters {}
section "spare clusters" {
    set odd {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        if {[regexp {^spare_([0-9]+)_tie$} $name -> index]} {
            dict lappend clusters $index [list tie 0 $inst]
        } elseif {[regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> index function number]} {
            dict lappend clusters $index [list $function $number $inst]
        } else {
            lappend odd "$name does not follow spare_N_<function>_<k>"
        }
    }
    if {![dict size $clusters]} {
        error "no spare cells found"
    }

    # Count each cluster's cells against the mix
    set wanted [dict create tie 1 {*}$::spare_mix]
    set held {}
    set cluster_state {}
    set complete 0
    set incomplete {}
    foreach index [lsort -integer [dict keys $clusters]] {
        set found {}
        foreach member [dict get $clusters $index] {
            lassign $member function number inst
            set master [expr {$function eq "tie" ? "sg13g2_tielo" : "sg13g2_$function"}]
            if {[[$inst getMaster] getName] ne $master} {
                lappend odd "[$inst getName] is a [[$inst getMaster] getName], not a $master"
            } elseif {![dict exists $wanted $function] || $number >= [dict get $wanted $function]} {
                lappend odd "[$inst getName] is not in the mix"
            } else {
                dict incr found $function
            }
        }
        set missing {}
        dict for {function count} $wanted {
            set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
            dict incr held "$function cells" $have
            if {$have == $count} {
                dict incr held "$function clusters"
            } else {
                lappend missing "$have of $count $function"
            }
        }
        dict set cluster_state $index [expr {[llength $missing] ? "incomplete" : "complete"}]
        if {[llength $missing]} {
            lappend incomplete "spare_$index has [join $missing {, }]"
        } else {
            incr complete
        }
    }

    puts [format "  %d clusters, %d spare cells" [dict size $clusters] \
        [tcl::mathop::+ {*}[lmap {index members} $clusters {llength $members}]]]
    puts [format "  %-18s %11s %6s %17s" master "per cluster" cells "clusters complete"]
    dict for {function count} $wanted {
        set master [expr {$function eq "tie" ? "sg13g2_tielo" : "sg13g2_$function"}]
        set clusters_held [expr {[dict exists $held "$function clusters"] ? [dict get $held "$function clusters"] : 0}]
        puts [format "  %-18s %11d %6d %17d" $master $count [dict get $held "$function cells"] $clusters_held]
    }
    print_some [concat $odd $incomplete]
    result [expr {$complete == [dict size $clusters] && ![llength $odd]}] \
        "clusters: $complete of [dict size $clusters] complete against the mix, [llength $odd] cells outside it"
}
if {![dict size $clusters]} {
    puts "\nSPARE CHECK FAIL (no spare cells)"
    exit 1
}

# Reach of the clusters
# A cluster stands at the centroid of its cells. A register is a sequential
# cell other than a spare, clock gates included, at the centre of its box.
section "reach" {
    set reach [to_dbu $::spare_reach]
    set centres {}
    dict for {index members} $clusters {
        set x 0.0
        set y 0.0
        foreach member $members {
            lassign [centre [lindex $member 2]] cell_x cell_y
            set x [expr {$x + $cell_x}]
            set y [expr {$y + $cell_y}]
        }
        dict set centres $index [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    # Collect the registers and the SRAM signal pins
    set registers {}
    set pins {}
    set srams 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match spare_* $name]} {
            continue
        }
        if {[$master isBlock]} {
            incr srams
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    error "$name/[[$iterm getMTerm] getName] has no shape"
                }
                lappend pins [list $name/[[$iterm getMTerm] getName] $x $y]
            }
        } elseif {[$master isSequential] || [string match sg13g2_*gcp* [$master getName]]} {
            lappend registers [list [string map {\\ ""} $name] {*}[centre $inst]]
        }
    }
    if {![llength $registers]} {
        error "no registers found"
    }

    # Find the nearest cluster of every register and pin
    set assigned {}
    set farthest {}
    foreach kind {registers pins} {
        set beyond($kind) {}
        set worst($kind) {"" -1 ""}
        foreach target [set $kind] {
            lassign $target name x y
            set nearest ""
            set distance 0
            dict for {index point} $centres {
                lassign $point cluster_x cluster_y
                set d [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
                if {$nearest eq "" || $d < $distance} {
                    set nearest $index
                    set distance $d
                }
            }
            if {$kind eq "registers"} {
                dict incr assigned $nearest
                if {![dict exists $farthest $nearest] || $distance > [lindex [dict get $farthest $nearest] 1]} {
                    dict set farthest $nearest [list $name $distance]
                }
            }
            if {$distance > [lindex $worst($kind) 1]} {
                set worst($kind) [list $name $distance $nearest]
            }
            if {$distance > $reach} {
                lappend beyond($kind) "$name is [microns $distance] um from spare_$nearest"
            }
        }
    }

    # Print every cluster with its cells and farthest register
    foreach index [lsort -integer [dict keys $clusters]] {
        lassign [dict get $centres $index] x y
        set count [expr {[dict exists $assigned $index] ? [dict get $assigned $index] : 0}]
        set far [expr {[dict exists $farthest $index] ? [dict get $farthest $index] : {none 0}}]
        puts [format "  spare_%-3s at (%7s, %7s) um, %2d cells, %s, %4d registers, farthest %s at %s um" \
            $index [microns $x] [microns $y] [llength [dict get $clusters $index]] \
            [dict get $cluster_state $index] $count [lindex $far 0] [microns [lindex $far 1]]]
        set names [lsort -dictionary [lmap member [dict get $clusters $index] {[lindex $member 2] getName}]]
        puts "      [join [lmap name $names {string range $name [string length spare_${index}_] end}]]"
    }

    print_some $beyond(registers)
    lassign $worst(registers) name distance nearest
    result [expr {![llength $beyond(registers)]}] \
        "register reach: farthest of [llength $registers] registers is $name at [microns $distance] um from spare_$nearest, limit $::spare_reach um"
    print_some $beyond(pins)
    lassign $worst(pins) name distance nearest
    result [expr {$srams == 8 && [llength $pins] && ![llength $beyond(pins)]}] \
        "SRAM pin reach: farthest of [llength $pins] signal pins on $srams SRAMs (8 expected) is $name at [microns $distance] um from spare_$nearest, limit $::spare_reach um"
}

# Spare gates on their tie nets
section "spare gates" {
    set gates 0
    set ties 0
    set untied {}
    set loose {}
    foreach index [lsort -integer [dict keys $clusters]] {
        set tie_net spare_${index}_tie_net
        set net [$block findNet $tie_net]
        if {$net eq "NULL"} {
            lappend untied "spare_$index has no net $tie_net"
        } else {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${index}_tie"} {
                lappend untied "$tie_net is not driven by spare_${index}_tie"
            }
        }
        foreach member [dict get $clusters $index] {
            lassign $member function number inst
            if {[[$inst getMaster] isSequential]} {
                continue
            }
            if {![$inst isDoNotTouch]} {
                lappend loose "[$inst getName] is not dont_touch"
            }
            if {$function eq "tie"} {
                incr ties
                continue
            }
            incr gates
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin_net [$iterm getNet]
                set on [expr {$pin_net eq "NULL" ? "no net" : [$pin_net getName]}]
                if {$on ne $tie_net} {
                    lappend untied "[$inst getName]/[[$iterm getMTerm] getName] is on $on, not $tie_net"
                }
            }
        }
    }
    print_some $untied
    result [expr {$gates && ![llength $untied]}] \
        "spare gate inputs: $gates gates, [llength $untied] inputs or tie nets off the plan"
    print_some $loose
    result [expr {![llength $loose]}] \
        "dont_touch: $gates gates and $ties tie cells, [llength $loose] without it"
}

# Spare flops
# A spare flop takes its data from the tie, its scan enable from scan_en and
# a place in a scan chain. Its clock is judged once the tree is built.
section "spare flops" {
    set tree_cells 0
    set stitched 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]]} {
            incr tree_cells
        }
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
            incr stitched
        }
    }
    if {!$stitched} {
        puts "  no register has its scan data input connected, so the database is not stitched"
    }

    set flops 0
    set wired 0
    set chained 0
    set leaves 0
    foreach index [lsort -integer [dict keys $clusters]] {
        foreach member [dict get $clusters $index] {
            set inst [lindex $member 2]
            if {![[$inst getMaster] isSequential]} {
                continue
            }
            incr flops
            set name [$inst getName]
            set notes {}
            set ok 1

            # Check data, reset and scan enable
            set data [[$inst findITerm D] getNet]
            if {$data ne "NULL" && [$data getName] eq "spare_${index}_tie_net"} {
                lappend notes "D tied"
            } else {
                lappend notes "D [expr {$data eq "NULL" ? "open" : "on [$data getName]"}]"
                set ok 0
            }
            set reset [[$inst findITerm RESET_B] getNet]
            set reset_driver [expr {$reset eq "NULL" ? "NULL" : [net_driver $reset]}]
            if {$reset_driver eq "NULL" || [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} {
                lappend notes "RESET_B undriven"
                set ok 0
            } elseif {[lindex [input_port [$inst findITerm RESET_B]] 0] ne ""} {
                lappend notes "RESET_B on the raw reset [lindex [input_port [$inst findITerm RESET_B]] 0]"
                set ok 0
            } else {
                lappend notes "RESET_B on [$reset getName]"
            }
            lassign [input_port [$inst findITerm SCE]] port inversions
            if {$port eq "scan_en" && $inversions % 2 == 0} {
                lappend notes "SCE on scan_en"
            } else {
                lappend notes "SCE not on scan_en"
                set ok 0
            }
            incr wired $ok

            # Check the chain
            set source [scan_source [$inst findITerm SCD]]
            set loads [scan_loads [$inst findITerm Q]]
            lappend notes "SCD from [expr {$source eq "" ? "nothing" : $source}]"
            lappend notes "Q to [expr {[llength $loads] ? [join $loads ,] : "nothing"}]"
            if {$source ne "" && [llength $loads]} {
                incr chained
            }

            # Check the clock leaf
            set clock [$inst findITerm CLK]
            set clock_net [$clock getNet]
            if {!$tree_cells} {
                lappend notes "CLK on [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}]"
            } elseif {$clock_net eq "NULL"} {
                lappend notes "CLK open"
            } else {
                set driver [net_driver $clock_net]
                set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
                set port [clock_port $clock]
                if {![string match sg13g2_buf_* $driver_master] && ![string match sg13g2_inv_* $driver_master]} {
                    lappend notes "CLK on [$clock_net getName], not a tree leaf"
                } elseif {$port eq ""} {
                    lappend notes "CLK on [$clock_net getName], no clock port behind it"
                } elseif {[behind_clock_gate $clock]} {
                    lappend notes "CLK on [$clock_net getName], behind a clock gate"
                } else {
                    lappend notes "CLK on $port leaf [$clock_net getName]"
                    incr leaves
                }
            }
            puts "  $name: [string map {\\ ""} [join $notes {, }]]"
        }
    }
    if {!$flops} {
        error "no spare flops found"
    }

    result [expr {$wired == $flops}] \
        "spare flop inputs: $wired of $flops with D tied, RESET_B on a synchronized reset and SCE on scan_en"
    result [expr {$chained == $flops}] \
        "spare flop scan chains: $chained of $flops with SCD from a flop or scan input and Q to a scan data input or scan output"
    if {$tree_cells} {
        result [expr {$leaves == $flops}] \
            "spare flop clocks: $leaves of $flops on a clock tree leaf outside the clock gates ($tree_cells tree cells)"
    } else {
        puts "NOT JUDGED  spare flop clocks, no clock tree (no clkbuf or clkinv cells)"
        lappend not_judged "spare flop clocks"
    }
}

puts ""
if {$failures} {
    puts "SPARE CHECK FAIL ($failures failed)"
    exit 1
}
if {[llength $not_judged]} {
    puts "SPARE CHECK PASS ([join $not_judged {, }] not judged)"
    exit 0
}
puts "SPARE CHECK PASS"
