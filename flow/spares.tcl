# Spare cells

# Spares beside the configuration and fetch decision flops
set ::spare_sites {
    u_config     {flops 6 gates {nand2 4 nor2 4 inv 4 mux2 3 a21oi 2 o21ai 2 and2 2 xor2 1}}
    u_fetch_ctrl {flops 6 gates {nand2 4 nor2 4 inv 4 mux2 3 a21oi 2 o21ai 2 and2 2 xor2 1}}
}

# Return the flops of a unit and their centre
proc unit_flops {prefix} {
    set flops {}
    set x 0
    set y 0
    foreach inst [insts_of_master sg13g2_sdf*] {
        if {[string match $prefix.* [$inst getName]]} {
            lappend flops $inst
            lassign [$inst getLocation] fx fy
            incr x $fx
            incr y $fy
        }
    }
    if {![llength $flops]} {
        error "spares: no flops found in $prefix"
    }
    return [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Add a tie-low cell and its net
proc spare_tie {name x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm L_LO] connect $net
    return $net
}

# Place spare flops and gates beside each unit
# Spare flops share the unit's clock, reset and scan enable, so that they join
# its clock leaves and a scan chain. Their data input is tied low. Spare gates
# have every input tied low and are kept from repair.
proc add_spare_cells {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set step [to_dbu 4]
    dict for {unit plan} $::spare_sites {
        lassign [unit_flops $unit] flops x y
        set sample [lindex $flops 0]
        set clock [[$sample findITerm CLK] getNet]
        set reset [[$sample findITerm RESET_B] getNet]
        set tie [spare_tie ${unit}_spare_tie $x $y]

        for {set index 0} {$index < [dict get $plan flops]} {incr index} {
            set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] ${unit}_spare_flop_$index]
            $flop setLocation [expr {$x + $index * $step}] [expr {$y + $step}]
            $flop setPlacementStatus PLACED
            [$flop findITerm CLK] connect $clock
            [$flop findITerm RESET_B] connect $reset
            [$flop findITerm D] connect $tie
            [$flop findITerm SCE] connect $scan_enable
        }

        set count 0
        dict for {function number} [dict get $plan gates] {
            set master [$db findMaster sg13g2_${function}_1]
            for {set index 0} {$index < $number} {incr index} {
                set gate [odb::dbInst_create $block $master ${unit}_spare_${function}_$index]
                $gate setLocation [expr {$x + $count * $step}] [expr {$y - $step}]
                $gate setPlacementStatus PLACED
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                incr count
            }
        }
        puts "spares: [dict get $plan flops] flops and $count gates beside $unit"
    }
}

# Keep the spare gates from repair
# global_connect skips cells that are dont_touch, so this follows it.
proc keep_spare_gates {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_spare_* [$inst getName]] && ![string match *_spare_flop_* [$inst getName]] && ![string match *_spare_tie [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
