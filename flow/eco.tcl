# Anguilla-OCC timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set from [expr {[env_var_exists_and_non_empty ECO_FROM] ? $::env(ECO_FROM) : "base"}]
if {$from eq $::env(FLOW_VARIANT)} {
    error "eco: ECO_FROM and FLOW_VARIANT are both $from, and the stage would overwrite its own source"
}
load_design ../$from/5_route.odb ../$from/5_route.sdc
source [file join $::env(OCC_FLOW) setup.tcl]
set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
source $::env(OCC_SDC)

# Read the routed parasitics
# They come from eco_extract.tcl, run in a session of its own. Extraction
# rewrites every wire in place as ordered paths without the min-area patches,
# and the detailed router misreads those paths where they end on an SRAM pin
# or a port (DRT-1010), so this session never extracts before it routes.
set spef $::env(RESULTS_DIR)/5_eco_before.spef
if {![file exists $spef]} {
    error "eco: $spef is missing, run flow/eco_extract.tcl first"
}
read_corner_spefs $spef [file join $::env(OBJECTS_DIR) eco_spef]
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each instance's master, place and nets
set before {}
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Apply the hand edits, if any
remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_EDITS]} {
    puts "eco: applying $::env(ECO_EDITS)"
    source $::env(ECO_EDITS)
}

# Repair the clock sinks, slew and capacitance of the base
# A functional ECO (ECO_REPAIR = 0) keeps the clock tree and adds no cells
# beyond its own logic and the timing repair below. Its second round
# (ECO_REPAIR = timing) reads the first round's extraction and runs only the
# timing repair below. Both rounds leave the base's nets to the base: with the
# tightened limits below, a second round on the revision resized 28 drivers
# and buffered 29 nets of the base, and moved clock buffers in legalizing.
set ::eco_revision [expr {[env_var_equals ECO_REPAIR 0] || [env_var_equals ECO_REPAIR timing]}]
if {!$::eco_revision} {
    # Move far register sinks from branch nets onto leaves
    # The tree builder hangs a few registers straight on a branch buffer, up to
    # 370 um from it, and their clock pins then miss the 150 ps slew limit at the
    # typical corner. Each goes to the nearest free leaf of its clock that is not
    # gated and not kept for the band threshold revision.
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set sample NULL
        set reserved 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set sample $iterm
                if {[string match u_config.* [[$iterm getInst] getName]] || [string match u_fetch_ctrl.* [[$iterm getInst] getName]]} {
                    set reserved 1
                }
            }
        }
        if {$sample ne "NULL" && !$reserved && ![behind_clock_gate $sample]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $inst $net $x $y [clock_port $sample]]
        }
    }
    set moved_sinks 0
    set gated_far {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$inst getLocation] x y
            set far [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$far <= [to_dbu 100]} {
                continue
            }
            if {[behind_clock_gate $iterm]} {
                set clock_pin [get_pins "[$inst getName]/CLK"]
                if {[get_property $clock_pin slew_max] > 0.19} {
                    dict lappend gated_far [$net getName] $iterm
                }
                continue
            }
            set port [clock_port $iterm]
            set best {}
            set best_distance {}
            foreach leaf $leaves {
                lassign $leaf buffer leaf_net lx ly clock
                if {$clock ne $port || [llength [$leaf_net getITerms]] > 8} {
                    continue
                }
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq {} || $best_distance >= $far} {
                puts "eco: no nearer free leaf for [$inst getName], left [format %.1f [to_um $far]] um from its branch buffer"
                continue
            }
            $iterm disconnect
            $iterm connect [lindex $best 1]
            incr moved_sinks
            puts [format "eco: %s moved from %s to %s, %.1f um away" [$inst getName] [$net getName] [[lindex $best 1] getName] [to_um $best_distance]]
            # The leaf gets the sink's wire on top of its cluster, which the
            # extraction read here does not hold yet, so a leaf smaller than a
            # buf_8 is sized up to one. A buf_4 leaf that took a sink 219 um
            # away reached 180 ps at typical once rerouted.
            set leaf_buffer [lindex $best 0]
            if {[[$leaf_buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
                puts "eco: leaf [$leaf_buffer getName] sized up from [[$leaf_buffer getMaster] getName] to sg13g2_buf_8"
                replace_cell [$leaf_buffer getName] sg13g2_buf_8
            }
        }
    }
    puts "eco: $moved_sinks far register sinks moved onto leaves"

    # Buffer the far registers behind a clock gate
    # A gated tree has no other leaf of its own nearby, so a register over
    # 100 um from its buffer whose clock slew is over 190 ps at the slow corner
    # (the sizing limit below, which kept sign-off's 150 ps at typical) gets a
    # clock buffer of its own beside it. Taken by distance alone (over 190 um),
    # the step buffered 64 groups in the ring and the hold repair and reroute
    # that followed broke slew, hold and antenna rules there.
    # Registers of one gated net can lie far apart, so they are grouped first,
    # each group within 60 um of its first register. One buffer at the centre
    # of three registers, two at the SRAM edge and one 190 um away, drove
    # 240 fF of wire at 227 ps (RTL revision 6, first layout).
    set clock_buffers 0
    set group_reach [to_dbu 60]
    dict for {net_name iterms} $gated_far {
        set groups {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] sx sy members
                if {abs($x - $sx) + abs($y - $sy) <= $group_reach} {
                    lset groups $index [list $sx $sy [concat $members [list $iterm]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list $iterm]]
            }
        }
        foreach group $groups {
            set members [lindex $group 2]
            set pins {}
            set cx 0
            set cy 0
            foreach iterm $members {
                lassign [[$iterm getInst] getLocation] x y
                incr cx $x
                incr cy $y
                lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
            }
            set count [llength $members]
            if {[llength $pins] != $count} {
                error "eco: clock pins on $net_name not found"
            }
            incr clock_buffers
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins \
                -location [list [to_um [expr {$cx / $count}]] [to_um [expr {$cy / $count}]]] \
                -buffer_name eco_clock_$clock_buffers -net_name eco_clock_${clock_buffers}_net
            puts "eco: $count registers on $net_name get clock buffer eco_clock_$clock_buffers"
        }
    }
}

# Size up the drivers of pins over the slew or capacitance limits
# This and the buffering below run in the base's first round and again in its
# second round (ECO_RESIZE = 1), on the first round's extraction: the first
# round's reroute of 1,625 nets took one scan-chained flop's output from 115 to
# 290 fF of wire, 332 fF at the slow corner against its 300 fF limit, after
# the first round had sized on the base's extraction. A revision leaves the
# base's drivers alone.
set ::eco_resize [expr {!$::eco_revision || [env_var_equals ECO_RESIZE 1]}]
if {$::eco_resize} {
    # Sign-off reads the slow corner's wires with 12% more capacitance than the
    # global-route estimate that the last repair saw, which left long nets from
    # single-strength drivers over the limits. repair_design on the extracted
    # wires placed its new buffers badly, so drivers are only resized here, which
    # keeps every wire and its extraction. A clock pin counts as over above
    # 190 ps at the slow corner, which kept sign-off's 150 ps at typical.
    set_max_transition 0.19 -clock_path [all_clocks]
    set_max_transition 2.25 [current_design]
    set_max_capacitance 0.27 [current_design]
    set ::eco_macro_slew [expr {0.9 * 0.5952}]
    proc eco_violating_drivers {} {
        with_output_to_variable violators {
            report_check_types -max_slew -max_capacitance -violators
        }
        set drivers {}
        foreach line [split $violators "\n"] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]]
            if {$pin eq ""} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set driver [expr {[$iterm isOutputSignal] ? $iterm : [net_driver [$iterm getNet]]}]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] $driver
            }
        }
        # SRAM inputs against their own limit with a tenth to spare
        # The SRAM views limit input slew to 0.5952 ns at the slow corner, and
        # three write-data pins came out up to 5.3 ps over it at sign-off after
        # the reroute, so a macro input counts as over above 0.9 of that.
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                set iterm [sta::sta_to_db_pin $pin]
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                if {[get_property $pin slew_max] <= $::eco_macro_slew} {
                    continue
                }
                set driver [net_driver $net]
                if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
                    dict set drivers [[$driver getInst] getName] $driver
                }
            }
        }
        return $drivers
    }

    proc eco_next_size {inst} {
        if {![regexp {^(sg13g2_.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
            return ""
        }
        foreach bigger {2 4 8 16} {
            if {$bigger > $size && [[ord::get_db] findMaster $family$bigger] ne "NULL"} {
                return $family$bigger
            }
        }
        return ""
    }

    # Resize while the extraction still holds
    for {set round 1} {$round <= 4} {incr round} {
        set resized 0
        dict for {name driver} [eco_violating_drivers] {
            set bigger [eco_next_size [$driver getInst]]
            if {$bigger ne ""} {
                replace_cell $name $bigger
                incr resized
            }
        }
        puts "eco: slew and capacitance round $round, $resized drivers resized"
        if {$resized == 0} {
            break
        }
    }
}

# The base's second round buffers too: after the first round's reroute an
# sg13g2_nand3_1, which has no larger size, drove 181 fF over 466 um and
# slewed 2.79 ns against its 2.51 ns limit at the slow corner.
if {$::eco_resize} {
    # Buffer the nets whose drivers have no stronger size
    # The buffer stands a sixth of the way from the driver to the loads' centre,
    # so that the weak driver sees a short wire and the buffer drives the rest.
    # It is placed once, since the new nets have no extraction to judge it by
    # until the reroute.
    set buffered 0
    dict for {name driver} [eco_violating_drivers] {
        set net [$driver getNet]
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            puts "eco: [$net getName] left over its limit, driven by $name"
            continue
        }
        set count 0
        set cx 0
        set cy 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found lx ly
                incr cx $lx
                incr cy $ly
                incr count
            }
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {$count == 0 || $sta_net eq ""} {
            puts "eco: [$net getName] left over its limit, driven by $name"
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set bx [to_um [expr {(5 * $dx + $cx / $count) / 6}]]
        set by [to_um [expr {(5 * $dy + $cy / $count) / 6}]]
        incr buffered
        insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [list $bx $by] \
            -buffer_name eco_slew_$buffered -net_name eco_slew_${buffered}_net
    }
    puts "eco: $buffered nets buffered for slew or capacitance"
}

# Repair setup by sizing on the extracted wires
# Sizing and pin swaps keep every net's extracted wire, whereas a new buffer's
# nets would be timed without wires until the reroute.
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap"

# Repair hold on the extracted fast corner
# A hold buffer splits a routed net, and both halves are rerouted below with
# the other touched nets. The margin is ECO_HOLD_MARGIN (0.1 ns), since an
# SRAM address pin came out 1.6 ps short after the reroute with 0.05 ns.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize
# On a revision every cell that is where it was, with the same master, is
# locked, so that only new and resized cells move and the base's clock tree
# and wires stay as they were.
set eco_locked {}
if {$::eco_revision} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked $inst
        }
    }
    puts "eco: [llength $eco_locked] unchanged cells locked for legalization"
}
# A cell that this round resized is legalized whatever its status: capture
# flops are FIRM (flow/captures.tcl), and on the 8fd7742 base a capture flop
# sized up to sg13g2_sdfrbpq_2 kept its place and overlapped its neighbour
# by one site, which detailed_placement does not move a FIRM cell to clear.
set eco_firm {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $before $name]
            && [[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        $inst setPlacementStatus PLACED
        lappend eco_firm $inst
    }
}
puts "eco: [llength $eco_firm] resized FIRM cells legalized"
detailed_placement
foreach inst $eco_locked {
    $inst setPlacementStatus PLACED
}
foreach inst $eco_firm {
    $inst setPlacementStatus FIRM
}
# The round stops here if any cell overlaps another or leaves its row,
# rather than at the sign-off's placement check hours later.
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# Collect the nets of every changed, moved, new or rewired instance
set reroute {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        lappend nets {*}[lindex [dict get $before $name] 3]
    }
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
            dict set reroute $net_name touched
        }
    }
}
set opens_file $::env(RESULTS_DIR)/5_eco_opens.txt
if {![file exists $opens_file]} {
    error "eco: $opens_file is missing, run scripts/spef_opens.py on the extraction first"
}
set opens_in [open $opens_file]
foreach net_name [split [string trim [read $opens_in]] "\n"] {
    if {$net_name ne ""} {
        if {[$block findNet $net_name] eq "NULL"} {
            error "eco: open net $net_name is not in the design"
        }
        dict set reroute $net_name open
    }
}
close $opens_in
if {[env_var_exists_and_non_empty ECO_NETS]} {
    foreach net_name $::env(ECO_NETS) {
        if {[$block findNet $net_name] eq "NULL"} {
            error "eco: ECO_NETS names $net_name, which is not in the design"
        }
        dict set reroute $net_name listed
    }
}

# Add the nets whose wires the router would misread
# The detailed router reads a point followed by an extended point as one
# piece from the point before them. Wires in its own form never have that
# shape, but ordered ones do, and the router then stops with DRT-1010.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} {
        continue
    }
    $decoder begin $wire
    set points {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code <= $odb::dbWireDecoder_VWIRE} {
            set points {}
        } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $points]} {
                lappend points [lindex $points end]
            }
        } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set start [expr {$code == $odb::dbWireDecoder_POINT ? "end" : "end-1"}]
            if {[llength $points] >= ($start eq "end" ? 1 : 2)} {
                lassign [lindex $points $start] x0 y0
                if {$x != $x0 && $y != $y0} {
                    puts "eco: misread piece on [$net getName] ([to_um $x0], [to_um $y0]) to ([to_um $x], [to_um $y])"
                    dict set reroute [$net getName] misread
                }
            }
            lappend points [list $x $y]
        }
    }
}

# Take the wires off the collected nets
set counts {}
foreach {net_name reason} $reroute {
    dict incr counts $reason
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [dict size $reroute] nets ($counts)"

# Route the collected nets again
# Any violation or router error fails the stage.
set start [clock seconds]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s with [detailed_route_num_drvs] violations"
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
    puts "eco: detailed route after antenna repair round $round left [detailed_route_num_drvs] violations"
}
if {[detailed_route_num_drvs] > 0} {
    error "eco: detailed route left [detailed_route_num_drvs] violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}
check_antennas

# Fill and connect the supplies
# The spare gates are dont_touch, which global_connect skips, so they are
# released for the connection and kept again after it.
filler_placement $::env(FILL_CELLS)
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

# Write the routed database for the finishing steps
# It is written ahead of the extraction below, which reorders the wires.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote $::env(RESULTS_DIR)/5_route.odb"

# Report on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_corner_spefs $::env(RESULTS_DIR)/5_eco_after.spef [file join $::env(OBJECTS_DIR) eco_spef]
report_worst_slack -max
report_worst_slack -min
report_tns
