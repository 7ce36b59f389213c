# Spare cells

# Reach of a cluster and its contents
# Every register and every SRAM signal pin must have a cluster within
# spare_reach (Manhattan), derived in doc/floorplan.rst. Clusters are chosen
# against spare_reach_placed, which leaves 20 um for legalization and repair
# to move the registers after global placement.
set ::spare_reach 250
set ::spare_reach_placed 230
set ::spare_mix {
    sdfrbpq_1 1
    inv_1 2
    buf_4 1
    nand2_1 2
    nand2_2 1
    nor2_1 1
    and2_1 1
    xor2_1 1
    mux2_1 1
    a21oi_1 1
    o21ai_1 1
    antennanp 2
}

# Return the free rectangles of the core
# The core is cut into bands at the macros' and fences' edges, and each band
# into the pieces between them. Pieces narrower than 20 um hold no cluster.
proc spare_free_rects {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set edges [list [$core yMin] [$core yMax]]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 > [$core yMin] && $y0 < [$core yMax]} {
            lappend edges $y0
        }
        if {$y1 > [$core yMin] && $y1 < [$core yMax]} {
            lappend edges $y1
        }
    }
    set edges [lsort -integer -unique $edges]
    set minimum [to_dbu 20]
    set rects {}
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        set middle [expr {($y0 + $y1) / 2}]
        set spans {}
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy0 <= $middle && $middle <= $oy1} {
                lappend spans [list $ox0 $ox1]
            }
        }
        set x [$core xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span ox0 ox1
            if {$ox0 - $x >= $minimum && $y1 - $y0 >= $minimum} {
                lappend rects [list $x $y0 $ox0 $y1]
            }
            set x [expr {max($x, $ox1)}]
        }
        if {[$core xMax] - $x >= $minimum && $y1 - $y0 >= $minimum} {
            lappend rects [list $x $y0 [$core xMax] $y1]
        }
    }
    return $rects
}

# Return the candidate cluster points
# Each free rectangle gets the fewest grid cells whose half width plus half
# height is within a fraction of the reach, with a point at each cell's
# centre. The fine grid gives the choice below points near the fences and SRAM
# edges.
proc spare_candidates {reach fraction} {
    set points {}
    foreach rect [spare_free_rects] {
        lassign $rect x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set height [expr {$y1 - $y0}]
        set best {}
        for {set nx 1} {$nx <= 40} {incr nx} {
            for {set ny 1} {$ny <= 10} {incr ny} {
                if {($width / double($nx) + $height / double($ny)) / 2.0 <= $reach * $fraction
                        && ($best eq {} || $nx * $ny < [lindex $best 0])} {
                    set best [list [expr {$nx * $ny}] $nx $ny]
                }
            }
        }
        lassign $best count nx ny
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                lappend points [list [expr {int($x0 + ($i + 0.5) * $width / $nx)}] \
                    [expr {int($y0 + ($j + 0.5) * $height / $ny)}]]
            }
        }
    }
    return $points
}

# Return the registers and SRAM signal pins that the clusters must reach
proc spare_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend targets [list $x $y]
                }
            }
        } elseif {[$master isSequential]} {
            set box [$inst getBBox]
            lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $targets
}

# Choose the cluster points
# The candidate that reaches the most registers and pins not yet reached is
# taken until all are reached, and a taken point whose targets all have
# another taken point within the reach is then dropped. The greedy choice
# depends on the grid: on release 1.1's placement, grids of a half to a fifth
# of the reach gave 37 to 46 clusters, so the smallest of eight is kept.
proc spare_points {} {
    set targets [spare_targets]
    set best {}
    foreach fraction {0.5 0.45 0.4 0.35 0.3333 0.3 0.25 0.2} {
        set points [spare_cover $targets $fraction]
        if {$best eq {} || [llength $points] < [llength $best]} {
            set best $points
        }
    }
    puts "spares: [llength $best] cluster points reach [llength $targets] registers and SRAM pins within $::spare_reach_placed um"
    return $best
}

proc spare_cover {targets fraction} {
    set reach [to_dbu $::spare_reach_placed]
    set points [spare_candidates $reach $fraction]
    set reached [lrepeat [llength $points] {}]
    for {set t 0} {$t < [llength $targets]} {incr t} {
        lassign [lindex $targets $t] tx ty
        set any 0
        for {set p 0} {$p < [llength $points]} {incr p} {
            lassign [lindex $points $p] px py
            if {abs($px - $tx) + abs($py - $ty) <= $reach} {
                lset reached $p [concat [lindex $reached $p] $t]
                set any 1
            }
        }
        if {!$any} {
            error "spares: target at ([to_um $tx], [to_um $ty]) has no candidate within $::spare_reach_placed um"
        }
    }

    set open [lrepeat [llength $targets] 1]
    set left [llength $targets]
    set kept {}
    while {$left > 0} {
        set best -1
        set best_count 0
        for {set p 0} {$p < [llength $points]} {incr p} {
            set count 0
            foreach t [lindex $reached $p] {
                incr count [lindex $open $t]
            }
            if {$count > $best_count} {
                set best $p
                set best_count $count
            }
        }
        lappend kept $best
        foreach t [lindex $reached $best] {
            if {[lindex $open $t]} {
                lset open $t 0
                incr left -1
            }
        }
    }

    set covers [lrepeat [llength $targets] 0]
    foreach p $kept {
        foreach t [lindex $reached $p] {
            lset covers $t [expr {[lindex $covers $t] + 1}]
        }
    }
    set final {}
    foreach p [lreverse $kept] {
        set needed 0
        foreach t [lindex $reached $p] {
            if {[lindex $covers $t] == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend final $p
        } else {
            foreach t [lindex $reached $p] {
                lset covers $t [expr {[lindex $covers $t] - 1}]
            }
        }
    }

    set result {}
    foreach p [lsort -integer $final] {
        lappend result [lindex $points $p]
    }
    puts "spares: grid of $fraction of the reach, [llength $result] of [llength $points] candidate points"
    return $result
}

# Tell whether a reset net comes from a port through buffers alone
# The reset synchronizers' own flops take the raw reset, which no other
# register may share.
proc spare_raw_reset {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Return the registers with a free clock and a synchronized reset
proc spare_neighbours {} {
    set gated {}
    set found {}
    foreach inst [insts_of_master sg13g2_sdf*] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver $reset]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[spare_raw_reset $reset]} {
            continue
        }
        set clock_net [[$clock getNet] getName]
        if {![dict exists $gated $clock_net]} {
            dict set gated $clock_net [behind_clock_gate $clock]
        }
        if {![dict get $gated $clock_net]} {
            lappend found [list $inst {*}[$inst getLocation]]
        }
    }
    if {![llength $found]} {
        error "spares: no register with a free clock and a synchronized reset"
    }
    return $found
}

# Return the nearest of those registers to a point
proc spare_neighbour {neighbours x y} {
    set best {}
    set best_distance {}
    foreach entry $neighbours {
        lassign $entry inst fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Place one cluster
# The flop takes the clock and reset of the nearest register outside the
# clock gates, so that the tree builder hangs it on a leaf there, and the scan
# enable, so that it joins a chain. Every input is tied low.
proc add_spare_cluster {neighbours index x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix spare_$index
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L_LO] connect $low

    set neighbour [spare_neighbour $neighbours $x $y]
    set clock [[$neighbour findITerm CLK] getNet]
    set reset [[$neighbour findITerm RESET_B] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set step [to_dbu 4]
    set column 1
    set row 0
    set count 0
    dict for {function number} $::spare_mix {
        set master [$db findMaster sg13g2_$function]
        if {$master eq "NULL"} {
            error "spares: no master sg13g2_$function"
        }
        for {set k 0} {$k < $number} {incr k} {
            set cell [odb::dbInst_create $block $master ${prefix}_${function}_$k]
            $cell setLocation [expr {$x + $column * $step}] [expr {$y + $row * $step}]
            $cell setPlacementStatus PLACED
            if {[$master isSequential]} {
                [$cell findITerm CLK] connect $clock
                [$cell findITerm RESET_B] connect $reset
                [$cell findITerm SCE] connect $scan_enable
                [$cell findITerm D] connect $low
            } else {
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
            }
            incr count
            incr column
            if {$column == 5} {
                set column -4
                set row [expr {$row == 0 ? 1 : ($row > 0 ? -$row : 1 - $row)}]
            }
        }
    }
    return $count
}

# Place the spare clusters
proc add_spare_cells {} {
    set neighbours [spare_neighbours]
    set index 0
    set cells 0
    foreach point [spare_points] {
        lassign $point x y
        incr cells [add_spare_cluster $neighbours $index $x $y]
        incr index
    }
    puts "spares: $index clusters with $cells cells"
}

# Keep the spare gates from repair
# global_connect skips cells that are dont_touch, so this follows it. Spare
# flops stay free, since the tree builder stops on a dont_touch sink.
proc keep_spare_gates {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
}
