# Scan replacement and stitching

# Scan twin of every flop the mapper uses
set ::scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_chains {core_clk 8 mem_clk 1}
set ::scan_ports {
    core_clk {scan_in scan_out}
    mem_clk {scan_mem_in scan_mem_out}
}

# Swap every flop for its scan twin
# scan_replace crashes on this kit once the grid exists, and it must keep
# the register names, so the swap is done on the database before the grid.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $master]} {
            continue
        }
        set twin [$db findMaster [dict get $::scan_twin $master]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr count
    }
    puts "scan: replaced $count flops"

    # Refuse any register left without a scan twin
    set plain [insts_of_master sg13g2_df*]
    foreach pattern {sg13g2_dl[hl]* sg13g2_sdfbbp*} {
        lappend plain {*}[insts_of_master $pattern]
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] registers have no scan twin, first [[lindex $plain 0] getName]"
    }
}

# Add a buffer beside a port's pin
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set name scan_port_[regsub -all {\W} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set core [$block getCoreArea]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set margin [to_dbu 5]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a net that drives nothing, with its tie cell
proc release_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL")} {
        return
    }
    if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Return the net behind an input port's buffer
proc scan_input_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[string match *buf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set buffer [port_buffer $bterm]
    set inner [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    return $inner
}

# Drive a chain's output port from the last flop
# The RTL ties scan outputs low, so the tie is cut away first.
proc drive_scan_out {port_name source} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set port_net [$bterm getNet]
    set input NULL
    foreach iterm [$port_net getITerms] {
        if {[string match *buf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "X"} {
            set input [[$iterm getInst] findITerm A]
        }
    }
    if {$input eq "NULL"} {
        set old [net_driver $port_net]
        if {$old ne "NULL"} {
            set tie [$old getInst]
            $old disconnect
            if {[string match *tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        set buffer [port_buffer $bterm]
        [$buffer findITerm X] connect $port_net
        set input [$buffer findITerm A]
    }
    set old [$input getNet]
    $input disconnect
    if {$old ne "NULL"} {
        release_net $old
    }
    $input connect $source
}

# Return the net on a flop's Q, adding one if Q is open
proc flop_output {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_q_[incr ::scan_open_outputs]]
        $q connect $net
    }
    return $net
}

# Tell a synchronizer's first stage by its tied-high data input
proc is_sync_first {flop} {
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# Order flops in a serpentine of horizontal strips
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $strip}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$flop getName] $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Stitch the chains by location, one clock per chain
# Order a domain's flops one clock net at a time
# A chain that steps from a flop on the free clock to one behind a clock gate
# sees the gate's delay as hold. The flops behind each gate are kept together
# and come first, nearest gate first, and the free clock's flops last, so a
# chain crosses from a free flop onto a gated one at most once.
proc gate_groups {flops strip} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set gated {}
    set free {}
    dict for {net members} $groups {
        if {[behind_clock_gate [[lindex $members 0] findITerm CLK]]} {
            set x 0
            set y 0
            foreach flop $members {
                lassign [$flop getLocation] fx fy
                incr x $fx
                incr y $fy
            }
            set count [llength $members]
            lappend gated [list [expr {$y / $count / $strip}] [expr {$x / $count}] $net $members]
        } else {
            lappend free {*}$members
        }
    }
    set ordered {}
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $gated]]] {
        lappend ordered {*}[serpentine [lindex $group 3] $strip]
    }
    lappend ordered {*}[serpentine $free $strip]
    return $ordered
}

proc stitch_scan_chains {} {
    set strip [to_dbu 40]
    set domains {}
    foreach flop [insts_of_master sg13g2_sdf*] {
        dict lappend domains [clock_port [$flop findITerm CLK]] $flop
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $::scan_chains $clock]} {
            error "scan: [llength [dict get $domains $clock]] flops are clocked from '$clock'"
        }
    }

    dict for {clock count} $::scan_chains {
        set flops [gate_groups [dict get $domains $clock] $strip]
        lassign [dict get $::scan_ports $clock] in_name out_name
        set total [llength $flops]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set members [lrange $flops $first $last]

            # Keep a synchronizer's first stage off the chain's end
            if {[is_sync_first [lindex $members end]]} {
                set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
            }

            set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
            set source [scan_input_net $in_name$suffix]
            foreach flop $members {
                [$flop findITerm SCD] connect $source
                set source [flop_output $flop]
            }
            drive_scan_out $out_name$suffix $source
            puts "scan: chain $in_name$suffix has [llength $members] flops on $clock"
        }
    }
}
