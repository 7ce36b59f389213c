# Layout checks

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set script_dir [file dirname [file normalize [info script]]]
set odb_file $::env(CHECK_ODB)
set sdc_file [setting CHECK_SDC [file join $script_dir .. flow constraints anguilla_occ.sdc]]
set spef_file [setting CHECK_SPEF ""]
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

# Read the slow corner and the database
# Every SRAM view of the kit is read, and those without a macro here are
# set aside by the reader, which would list each of them.
suppress_message ORD 2056
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/*_slow_1p08V_125C.lib]] {
    read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_layout: $odb_file"

proc um2 {master} {
    upvar #0 dbu dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Classify a master as buffer, inverter, clock gate, flop or other
proc kind_of {master} {
    set name [$master getName]
    switch -glob -- $name {
        sg13g2_buf_*    { return buffer }
        sg13g2_dlygate* { return buffer }
        sg13g2_inv_*    { return inverter }
        sg13g2_slgcp_*  { return clock_gate }
        sg13g2_lgcp_*   { return clock_gate }
        sg13g2_antenna* { return diode }
    }
    if {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        return flop
    }
    return other
}

# Follow a clock pin back to its port, counting the buffers on the way
proc clock_source {iterm} {
    set net [$iterm getNet]
    set buffers 0
    for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $buffers]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch [kind_of [$inst getMaster]] {
            buffer     -
            inverter   { set net [[$inst findITerm A] getNet]; incr buffers }
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            default    { break }
        }
    }
    return [list "" $buffers]
}

# Utilization
# Fillers and decaps are left out, so the figure holds from placement to the
# finished database. The upper bound is the specification's 52% target.
section utilization {
    set low [setting CHECK_UTIL_MIN 45.0]
    set high [setting CHECK_UTIL_MAX 52.0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [um2 $master]}]
        } elseif {![$master isFiller] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + [um2 $master]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    result [expr {$utilization >= $low && $utilization <= $high}] \
        [format "utilization %.1f %%, window %.1f to %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
            $utilization $low $high $cell_area $macro_area $core_area]
}

# Port registers of each interface
# A port register captures an input port through logic only, or drives an
# output port through logic only.
set interfaces {vec_* fetch_req_* fetch_rsp_* res_* pass_in* pass_out*}
proc port_registers {pattern} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
    set registers {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [kind_of [$inst getMaster]] eq "flop"} {
            dict set registers [$inst getName] [list $inst $cell]
        }
    }
    return [dict values $registers]
}

# Find the port registers and decide whether a clock tree exists
# This runs before the constraints are read, which propagate the clocks only
# on a database with a tree.
set tree 0
section "port registers" {
    set port_flops {}
    set clock_of {}
    set total 0
    set unbuffered 0
    foreach pattern $interfaces {
        set flops [port_registers $pattern]
        dict set port_flops $pattern $flops
        foreach register $flops {
            set inst [lindex $register 0]
            lassign [clock_source [$inst findITerm CLK]] clock buffers
            dict set clock_of [$inst getName] $clock
            incr total
            if {$buffers == 0} {
                incr unbuffered
            }
        }
        puts [format "  %-12s %4d registers" $pattern [llength $flops]]
    }
    set tree [expr {$total > 0 && $unbuffered == 0}]
    result [expr {$total > 0}] "$total port registers found"
}
set ::clock_tree_built $tree

# Read the functional constraints and the parasitics
set ::MODE func
read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "check_layout: parasitics from $spef_file"
} else {
    source [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 setRC.tcl]
    estimate_parasitics -placement
    puts "check_layout: no SPEF, parasitics estimated from placement"
}

# Clock arrival at the port registers
# The hold check at D times the capture clock late, so its clock network delay
# is the register's late arrival with the derate, propagated or ideal as the
# constraints set it.
proc clock_latency {cell} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set path_end [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        error "no timed path ends at [get_full_name $cell]"
    }
    return [expr {[$path_end target_clk_delay] * 1e9}]
}

section "clock skew and insertion delay at port registers" {
    if {$tree} {
        puts "  clock tree present at all $total port registers, arrivals propagated"
    } elseif {$unbuffered == $total} {
        puts "  no clock tree at the port registers, arrivals are ideal"
    } else {
        puts "  clock tree incomplete, $unbuffered of $total port registers have no clock buffer, arrivals are ideal"
    }
    puts [format "  %-12s %-9s %9s %9s %9s %9s %9s" interface clock registers "min ns" "max ns" "mean ns" "skew ns"]
    set worst_skew 0.0
    set worst_name ""
    set unclocked {}
    foreach pattern $interfaces {
        set groups {}
        foreach register [dict get $port_flops $pattern] {
            lassign $register inst cell
            set clock [dict get $clock_of [$inst getName]]
            if {$clock eq ""} {
                lappend unclocked [string map {\\ ""} [$inst getName]]
                continue
            }
            dict lappend groups $clock [clock_latency $cell]
        }
        dict for {clock arrivals} $groups {
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set skew [expr {$high - $low}]
            puts [format "  %-12s %-9s %9d %9.3f %9.3f %9.3f %9.3f" $pattern $clock [llength $arrivals] $low $high $mean $skew]
            if {$skew >= $worst_skew} {
                set worst_skew $skew
                set worst_name "$pattern on $clock"
            }
        }
    }
    foreach name [lrange $unclocked 0 9] {
        puts "  no clock reaches $name"
    }
    result [expr {![llength $unclocked]}] "[llength $unclocked] port registers without a clock"
    set message [format "clock tree at %d of %d port registers, largest skew %.3f ns (%s)" \
        [expr {$total - $unbuffered}] $total $worst_skew $worst_name]
    if {$unbuffered == $total && [setting CHECK_PRE_TREE 0]} {
        puts "NOT JUDGED  $message, pre-tree run allowed by CHECK_PRE_TREE"
        lappend not_judged "clock skew"
    } else {
        result $tree $message
    }
}

# Clock network
# Each clock is walked forward from its source port through buffers, inverters
# and clock gates. A net of the network that clocks a flop is a leaf, and each
# net keeps the nearest clock gate above it.
proc trace_clock {clock net} {
    upvar #0 clock_nets clock_nets
    set queue [list $net ""]
    while {[llength $queue]} {
        set queue [lassign $queue net gate]
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        set driver [driver_of $net]
        set driver_kind [expr {$driver eq "NULL" ? "port" : [kind_of [[$driver getInst] getMaster]]}]
        set sinks 0
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[kind_of [$inst getMaster]] ne "diode"} {
                incr sinks
            }
            set pin [[$iterm getMTerm] getName]
            set next NULL
            set next_gate $gate
            switch [kind_of [$inst getMaster]] {
                buffer     { set next [[$inst findITerm X] getNet] }
                inverter   { set next [[$inst findITerm Y] getNet] }
                clock_gate {
                    if {$pin eq "CLK"} {
                        set next [[$inst findITerm GCLK] getNet]
                        set next_gate [$inst getName]
                    }
                }
                flop       { if {$pin eq "CLK"} { incr flops } }
            }
            if {$next ne "NULL"} {
                lappend queue $next $next_gate
            }
        }
        dict set clock_nets [$net getName] \
            [dict create net $net clock $clock gate $gate driver $driver_kind sinks $sinks flops $flops]
    }
}

# Return the clock net record of a pin, or an empty record when no clock reaches it
proc clock_net_of {iterm} {
    upvar #0 clock_nets clock_nets
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
        return [dict create net $net clock "" gate "" driver none sinks 0 flops 0]
    }
    return [dict get $clock_nets [$net getName]]
}

# Tell a leaf built by the tree, a buffer or inverter net that clocks a flop
proc is_tree_leaf {record} {
    return [expr {[dict get $record driver] in {buffer inverter} && [dict get $record flops] > 0}]
}

# Report a tree check as not judged or failed on a database without a tree
proc judge_tree {name} {
    upvar #0 tree tree unbuffered unbuffered total total
    if {$tree} {
        return 1
    }
    if {$unbuffered == $total && [setting CHECK_PRE_TREE 0]} {
        puts "NOT JUDGED  $name, no clock tree, pre-tree run allowed by CHECK_PRE_TREE"
        lappend ::not_judged $name
    } else {
        result 0 "$name needs a clock tree, and $unbuffered of $total port registers have no clock buffer"
    }
    return 0
}

set clock_nets {}
section "clock network" {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock [get_name $clock] has no source port in the database"
            }
            trace_clock [get_name $clock] [$bterm getNet]
        }
    }
    if {![dict size $clock_nets]} {
        error "no clock source port found"
    }
    set summary {}
    dict for {name record} $clock_nets {
        set clock [dict get $record clock]
        dict incr summary "$clock nets"
        if {[is_tree_leaf $record]} {
            dict incr summary "$clock leaves"
            dict incr summary "$clock flops" [dict get $record flops]
        }
    }
    foreach clock [lsort -unique [lmap {name record} $clock_nets {dict get $record clock}]] {
        puts [format "  %-9s %5d nets, %5d leaves clocking %5d flops" $clock \
            [dict get $summary "$clock nets"] \
            [expr {[dict exists $summary "$clock leaves"] ? [dict get $summary "$clock leaves"] : 0}] \
            [expr {[dict exists $summary "$clock flops"] ? [dict get $summary "$clock flops"] : 0}]]
    }
}

# Clock leaf fanout
# Leaves that clock the configuration and fetch decision flops keep two sinks
# free, so that the band threshold revision's flops join them. Antenna diodes
# are left out of every count, as Liberty's fanout and make check-tree leave
# them out, since they load a net only with capacitance.
section "clock leaf fanout" {
    if {[judge_tree "clock leaf fanout"]} {
        set tree_nets {}
        dict for {name record} $clock_nets {
            if {[dict get $record driver] in {buffer inverter}} {
                dict set tree_nets $name [dict get $record sinks]
            }
        }

        # Add tree cells that no clock reaches
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]] && ![string match clkinv* [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $tree_nets [$net getName]]} {
                    continue
                }
                set sinks 0
                foreach sink [$net getITerms] {
                    if {[$sink isInputSignal] && [kind_of [[$sink getInst] getMaster]] ne "diode"} {
                        incr sinks
                    }
                }
                dict set tree_nets [$net getName] $sinks
            }
        }
        if {![dict size $tree_nets]} {
            error "no clock buffer or inverter nets found"
        }

        set largest 0
        set largest_name ""
        set over {}
        dict for {name sinks} $tree_nets {
            if {$sinks > $largest} {
                set largest $sinks
                set largest_name $name
            }
            if {$sinks > 8} {
                lappend over "$name has $sinks sinks"
            }
        }
        foreach line [lrange $over 0 9] {
            puts "  $line"
        }
        result [expr {![llength $over]}] \
            "clock fanout: [dict size $tree_nets] buffer and inverter nets, largest fanout $largest ($largest_name), limit 8"

        # Collect the leaves of the configuration and fetch decision flops
        set unit_leaves {}
        set unclocked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match u_config.* $name] && ![string match u_fetch_ctrl.* $name]} {
                continue
            }
            if {[kind_of [$inst getMaster]] ne "flop"} {
                continue
            }
            set record [clock_net_of [$inst findITerm CLK]]
            if {![is_tree_leaf $record]} {
                lappend unclocked $name
                continue
            }
            dict set unit_leaves [[dict get $record net] getName] [list [dict get $record sinks] [dict get $record flops]]
        }
        if {![dict size $unit_leaves] && ![llength $unclocked]} {
            error "no flops found in u_config or u_fetch_ctrl"
        }
        foreach name [lrange $unclocked 0 9] {
            puts "  not on a tree leaf: [string map {\\ ""} $name]"
        }
        set largest 0
        set full {}
        dict for {name counts} $unit_leaves {
            lassign $counts sinks flops
            set largest [expr {max($largest, $sinks)}]
            if {$sinks > 6} {
                lappend full "$name has $sinks sinks, $flops of them flops"
            }
        }
        foreach line [lrange $full 0 9] {
            puts "  $line"
        }
        result [expr {![llength $full] && ![llength $unclocked]}] \
            "config and fetch leaves: [llength $full] of [dict size $unit_leaves] over 6 sinks, largest $largest sinks, [llength $unclocked] [expr {[llength $unclocked] == 1 ? {flop} : {flops}}] off the tree"
    }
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
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        switch [kind_of [$inst getMaster]] {
            buffer   -
            inverter { set net [[$inst findITerm A] getNet] }
            flop     { return [$inst getName] }
            default  { break }
        }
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
            switch [kind_of [$inst getMaster]] {
                buffer   { lappend queue [[$inst findITerm X] getNet] }
                inverter { lappend queue [[$inst findITerm Y] getNet] }
                flop     { if {[[$load getMTerm] getName] eq "SCD"} { lappend loads [$inst getName]/SCD } }
            }
        }
    }
    return $loads
}

# Spare cells
# The band threshold revision takes its logic from the spares and moves the
# compare gates beside the decision registers, so its database is not judged
# here (CHECK_SPARES=0); scripts/check_eco.tcl checks its new flops instead.
section "spare cells" {
    if {![setting CHECK_SPARES 1]} {
        puts "NOT JUDGED  spare cells, a revision that uses them (CHECK_SPARES=0)"
        lappend ::not_judged "spare cells"
    } elseif {[judge_tree "spare cells"]} {
        set limit 150.0
        set largest 0.0
        set flop_total 0
        set gate_total 0
        set problems {}
        foreach unit {u_config u_fetch_ctrl} {

            # Find the unit's flops, their centroid and their clock
            set x 0.0
            set y 0.0
            set count 0
            set clocks {}
            foreach inst [$block getInsts] {
                if {![string match $unit.* [$inst getName]] || [kind_of [$inst getMaster]] ne "flop"} {
                    continue
                }
                lassign [$inst getLocation] flop_x flop_y
                set x [expr {$x + $flop_x}]
                set y [expr {$y + $flop_y}]
                incr count
                dict set clocks [dict get [clock_net_of [$inst findITerm CLK]] clock] 1
            }
            if {!$count} {
                error "no flops found in $unit"
            }
            set x [expr {$x / $count}]
            set y [expr {$y / $count}]
            set clocks [dict keys $clocks]
            set unit_clock [lindex $clocks 0]
            if {[llength $clocks] != 1 || $unit_clock eq ""} {
                set names [lmap clock $clocks {expr {$clock eq "" ? "no clock" : $clock}}]
                lappend problems "$unit flops are clocked from [join $names { and }]"
            }

            # Judge each spare cell
            set flops 0
            set gates 0
            set unit_largest 0.0
            set farthest ""
            foreach inst [$block getInsts] {
                set name [$inst getName]
                if {[regexp "^${unit}_spare_flop_\[0-9\]+\$" $name]} {
                    incr flops
                    set record [clock_net_of [$inst findITerm CLK]]
                    if {![is_tree_leaf $record]} {
                        lappend problems "$name CLK is not on a clock leaf"
                    } elseif {[dict get $record clock] ne $unit_clock} {
                        lappend problems "$name is clocked from [dict get $record clock], its unit from $unit_clock"
                    }
                    set scan_in [scan_source [$inst findITerm SCD]]
                    if {$scan_in eq ""} {
                        lappend problems "$name SCD is not driven by a flop or scan input"
                    }
                    set scan_out [scan_loads [$inst findITerm Q]]
                    if {![llength $scan_out]} {
                        lappend problems "$name Q drives no SCD or scan output"
                    }
                } elseif {[regexp "^${unit}_spare_\[a-z0-9\]+_\[0-9\]+\$" $name]} {
                    incr gates
                } else {
                    continue
                }
                lassign [$inst getLocation] cell_x cell_y
                set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / $dbu}]
                if {$distance > $unit_largest} {
                    set unit_largest $distance
                    set farthest $name
                }
                if {$distance > $limit} {
                    lappend problems [format "%s is %.1f um from the flops of %s" $name $distance $unit]
                }
            }
            if {$flops < 6 || $gates < 20} {
                lappend problems "$unit has $flops spare flops and $gates spare gates"
            }
            puts [format "  %-13s %2d spare flops, %2d spare gates, %4d flops on %s, farthest %.1f um (%s)" \
                $unit $flops $gates $count $unit_clock $unit_largest $farthest]
            set largest [expr {max($largest, $unit_largest)}]
            incr flop_total $flops
            incr gate_total $gates
        }
        foreach line [lrange $problems 0 9] {
            puts "  $line"
        }
        if {[llength $problems] > 10} {
            puts "  and [expr {[llength $problems] - 10}] more"
        }
        result [expr {![llength $problems]}] [format \
            "spare cells: %d flops and %d gates (at least 6 and 20 a unit), largest distance %.1f um, limit %.0f um" \
            $flop_total $gate_total $largest $limit]
    }
}

# SRAM clocks on register leaves
# The SRAMs are clocked by the ungated clock, so a leaf below a ring entry's
# or a lane's clock gate fails as well.
section "SRAM clocks" {
    if {[judge_tree "SRAM clocks"]} {
        set srams {}
        foreach inst [$block getInsts] {
            if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
                dict set srams [$inst getName] $inst
            }
        }
        set on_leaves 0
        foreach name [lsort [dict keys $srams]] {
            set inst [dict get $srams $name]
            set pin [$inst findITerm A_CLK]
            if {$pin eq "NULL"} {
                error "$name has no A_CLK pin"
            }
            set record [clock_net_of $pin]
            set net [dict get $record net]
            set leaf [expr {$net eq "NULL" ? "unconnected" : [string map {\\ ""} [$net getName]]}]
            if {[dict get $record clock] eq ""} {
                set verdict "no clock"
            } elseif {![is_tree_leaf $record]} {
                set verdict "no flop on the leaf"
            } elseif {[dict get $record gate] ne ""} {
                set verdict "behind clock gate [string map {\\ ""} [dict get $record gate]]"
            } else {
                set verdict "register leaf"
                incr on_leaves
            }
            puts [format "  %-32s %-44s %2d sinks, %2d flops, %s" $name $leaf \
                [dict get $record sinks] [dict get $record flops] $verdict]
        }
        result [expr {[dict size $srams] == 8 && $on_leaves == 8}] \
            "SRAM clocks: $on_leaves of [dict size $srams] SRAMs on an ungated leaf that clocks flops, 8 expected"
    }
}

# Pass-through stage count
# Each pass_in bit is walked forward through buffers and inverters. A flop
# counts as a stage when the bit enters at D, and scan connections are skipped.
proc walk_stages {net stages inversions flops} {
    set reached {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]]} {
            lappend reached [list port [$bterm getName] $stages $inversions $flops]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        switch [kind_of [$inst getMaster]] {
            diode {
                continue
            }
            buffer {
                set next [[$inst findITerm X] getNet]
                lappend reached {*}[walk_stages $next $stages $inversions $flops]
            }
            inverter {
                set next [[$inst findITerm Y] getNet]
                lappend reached {*}[walk_stages $next $stages [expr {$inversions + 1}] $flops]
            }
            flop {
                if {$pin in {SCD SCE}} {
                    continue
                }
                if {$pin ne "D" || [llength $flops] > 4} {
                    lappend reached [list cell "[$inst getName]/$pin" $stages $inversions $flops]
                    continue
                }
                set next [[$inst findITerm Q] getNet]
                if {$next ne "NULL"} {
                    lappend reached {*}[walk_stages $next [expr {$stages + 1}] $inversions [concat $flops [list $inst]]]
                }
            }
            default {
                lappend reached [list cell "[$inst getName]/$pin" $stages $inversions $flops]
            }
        }
    }
    return $reached
}

section "pass-through stage count" {
    set checked 0
    set bad {}
    for {set bit 0} {$bit < 144} {incr bit} {
        set bterm [$block findBTerm "pass_in\[$bit\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend bad "pass_in\[$bit\] is missing"
            continue
        }
        incr checked
        set reached [walk_stages [$bterm getNet] 0 0 {}]
        set expected "pass_out\[$bit\]"
        set problem ""
        if {[llength $reached] != 1} {
            set names [lmap item $reached {lindex $item 1}]
            set problem "reaches [llength $reached] endpoints ([join [lrange $names 0 3] {, }])"
        } else {
            lassign [lindex $reached 0] kind name stages inversions flops
            set clocks [lsort -unique [lmap flop $flops {lindex [clock_source [$flop findITerm CLK]] 0}]]
            if {$kind ne "port" || $name ne $expected} {
                set problem "reaches $name instead of $expected"
            } elseif {$stages != 2} {
                set problem "has $stages [expr {$stages == 1 ? {stage} : {stages}}]"
            } elseif {$clocks ne "mem_clk"} {
                set problem "has stages on [join [lmap clock $clocks {expr {$clock eq {} ? {no clock} : $clock}}] {, }]"
            } elseif {$inversions % 2} {
                set problem "is inverted"
            }
        }
        if {$problem ne ""} {
            lappend bad "pass_in\[$bit\] $problem"
        }
    }
    foreach line [lrange $bad 0 9] {
        puts "  $line"
    }
    result [expr {$checked == 144 && ![llength $bad]}] \
        "pass-through: $checked bits checked, [expr {$checked - [llength $bad]}] with exactly two mem_clk stages"
}

puts ""
if {$failures} {
    puts "LAYOUT CHECK FAIL ($failures failed)"
    exit 1
}
if {[llength $not_judged]} {
    puts "LAYOUT CHECK PARTIAL ([join $not_judged {, }] not judged)"
    exit 0
}
puts "LAYOUT CHECK PASS"
