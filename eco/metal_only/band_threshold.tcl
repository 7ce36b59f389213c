# Band threshold revision on spare cells

# Sourced by flow/eco.tcl between the incremental global route's start and
# end. Every cell of the base stays where it is with its master: the new
# logic is mapped by function onto the nearest free spare cells, and only
# their nets and the nets they join change.

set block [ord::get_db_block]

proc eco_fail {message} {
    error "band threshold: $message"
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        eco_fail "no net $name"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net back through buffers to the net that the logic drives
proc eco_root {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Connect a pin of a spare cell to a net
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Give a spare cell's output a net of its own
proc eco_output {inst pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    eco_connect $inst $pin $net
    return $net
}

# Return the centre of a cell
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean centre of cells
proc eco_mean {insts} {
    if {![llength $insts]} {
        eco_fail "no cells to take a centre of"
    }
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [eco_centre $inst] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Collect the free spare cells by master
# A spare is free while every input is on its cluster's tie net and, for a
# gate, its output drives nothing.
proc eco_spare_tie {inst} {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> prefix]} {
        eco_fail "[$inst getName] is not a spare cell"
    }
    return ${prefix}_tie_net
}

set ::eco_pool {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* $master]} {
        continue
    }
    set tie [eco_spare_tie $inst]
    set sequential [[$inst getMaster] isSequential]
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$sequential && [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            if {$net eq "NULL" || [$net getName] ne $tie} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal] && !$sequential && $net ne "NULL"} {
            set free 0
        }
    }
    if {$free} {
        dict lappend ::eco_pool $master $inst
    }
}
dict for {master insts} $::eco_pool {
    puts "band threshold: [llength $insts] free spare $master"
}
set ::eco_used {}

# Take the free spare of a master nearest a point
# The optional test names a proc that a candidate must pass.
proc eco_take {master x y purpose {test ""}} {
    if {![dict exists $::eco_pool $master]} {
        eco_fail "no free spare $master for $purpose"
    }
    set best NULL
    set best_distance {}
    foreach inst [dict get $::eco_pool $master] {
        if {$test ne "" && ![$test $inst]} {
            continue
        }
        lassign [eco_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        eco_fail "no free spare $master for $purpose passes $test"
    }
    dict set ::eco_pool $master [lsearch -all -inline -not -exact [dict get $::eco_pool $master] $best]
    set tie [eco_spare_tie $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $tie} {
            $iterm disconnect
        }
    }
    lappend ::eco_used [list $best $purpose $tie]
    puts [format "band threshold: %s (%s) for %s, %.1f um from its target" [$best getName] $master $purpose [to_um $best_distance]]
    return $best
}

# Return a spare to the pool, tied as before
proc eco_release {inst} {
    set tie [eco_net [eco_spare_tie $inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
        } elseif {[$iterm isInputSignal] && (![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] eq "D")} {
            eco_connect $inst [[$iterm getMTerm] getName] $tie
        }
    }
    $inst setDoNotTouch 1
    dict lappend ::eco_pool [[$inst getMaster] getName] $inst
    set kept {}
    foreach entry $::eco_used {
        if {[lindex $entry 0] ne $inst} {
            lappend kept $entry
        }
    }
    set ::eco_used $kept
    puts "band threshold: [$inst getName] returned to the spares"
}

# Return the spare master that stands in for a base cell
proc eco_spare_master {master} {
    foreach {pattern spare} {sg13g2_buf_* sg13g2_buf_4 sg13g2_inv_* sg13g2_inv_1 sg13g2_nand2_* sg13g2_nand2_1 sg13g2_nor2_* sg13g2_nor2_1} {
        if {[string match $pattern $master]} {
            return $spare
        }
    }
    return $master
}

# Collect the flops that a pin reaches through logic, at most depth gates deep
proc eco_reach {iterm {depth 1000000}} {
    set seen {}
    set flops {}
    set queue [list [list $iterm 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry sink level
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            dict set flops [$inst getName] 1
            continue
        }
        if {[dict exists $seen [$inst getName]] || $level > $depth} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} {
                    lappend queue [list $next [expr {$level + 1}]]
                }
            }
            if {[llength [[$output getNet] getBTerms]]} {
                dict set flops port 1
            }
        }
    }
    return [dict keys $flops]
}

# Move every decision use of the band class onto the gated class
# The class stays where it is data: where a sink reaches only bit 17 of a
# result header (the class that the result reports) or the D register's own
# hold path. A sink whose gates within three levels reach no such register is
# a decision use and takes the gated class. Buffers and inverters are
# followed, with a copy on the gated side, and a gate that feeds both kinds
# of sink is copied, the copy taking the gated class and the decision sinks.
proc eco_data_only {reached} {
    if {![llength $reached]} {
        return 0
    }
    foreach name $reached {
        if {![eco_data_flop $name]} {
            return 0
        }
    }
    return 1
}

proc eco_data_flop {name} {
    return [expr {[regexp {^u_result\.entries\\?\[[0-3]\\?\]\.header\\?\[17\\?\]} $name] || [regexp {^u_band_sizer\.d_class\\?\[1\\?\]} $name]}]
}

proc eco_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
        return keep
    }
    if {[eco_data_only [eco_reach $iterm]]} {
        return keep
    }
    set near 0
    foreach name [eco_reach $iterm 3] {
        if {[eco_data_flop $name]} {
            set near 1
        }
    }
    if {!$near} {
        return move
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        return descend
    }
    return split
}

# Find the packet load of the configuration register
# Each bit of occ_config is a21oi(~q, load_n, nor2(payload, load_n)), so the
# net shared by A2 and the NOR below B1 is the inverted load. A differently
# mapped register stops the script.
set probe [eco_inst {u_config.luma_frame\[0\]$_DFFE_PN0P_}]
set gate [[eco_driver [[$probe findITerm D] getNet]] getInst]
if {[[$gate getMaster] getName] ne "sg13g2_a21oi_1"} {
    eco_fail "[$probe getName] D is driven by [[$gate getMaster] getName], not a21oi"
}
set load_n [eco_root [[$gate findITerm A2] getNet]]
set nor [[eco_driver [[$gate findITerm B1] getNet]] getInst]
set shared 0
foreach pin {A B} {
    if {[eco_root [[$nor findITerm $pin] getNet]] eq $load_n} {
        set shared 1
    }
}
if {[[$gate getMaster] getName] ne "sg13g2_a21oi_1" || !$shared} {
    eco_fail "the load of [$probe getName] is not mapped as a21oi and nor2"
}
puts "band threshold: configuration load from net [$load_n getName]"

# Locate the band width registers
set width {}
set width_registers {}
for {set bit 0} {$bit < 6} {incr bit} {
    set net [eco_root [eco_net "d_width\\\[$bit\\\]"]]
    lappend width $net
    lappend width_registers [[eco_driver $net] getInst]
}
lassign [eco_mean $width_registers] wx wy
puts [format "band threshold: band width registers centred at (%.1f, %.1f)" [to_um $wx] [to_um $wy]]

# Build the threshold register beside the compare
# Its flops must be on core_clk and the configuration unit's reset. Each bit
# holds unless the packet loads it from payload bits 24 to 26; the payload and
# the inverted load reach it through a spare buffer taken beside their
# drivers, which drives the long wire alone.
set ::config_reset [eco_root [[$probe findITerm RESET_B] getNet]]
proc eco_config_flop {inst} {
    if {[clock_port [$inst findITerm CLK]] ne "core_clk"} {
        return 0
    }
    return [expr {[eco_root [[$inst findITerm RESET_B] getNet]] eq $::config_reset}]
}
proc eco_far {net purpose name} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
        eco_fail "[$net getName] has no driver"
    }
    lassign [eco_centre [$driver getInst]] x y
    set buffer [eco_take sg13g2_buf_4 $x $y $purpose]
    eco_connect $buffer A $net
    return [eco_output $buffer X $name]
}

set threshold {}
set threshold_flops {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [eco_take sg13g2_sdfrbpq_1 $wx $wy "threshold bit $bit" eco_config_flop]
    set spare_name [$flop getName]
    $flop rename "u_config.band_threshold\\\[$bit\\\]\$_DFFE_PN0P_"
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [eco_output $flop Q eco_band_threshold_$bit]
    }
    lappend threshold $q
    lappend threshold_flops $flop
    puts "band threshold: bit $bit in [$flop getName], formerly $spare_name"
}
lassign $threshold t0 t1 t2
lassign $width w0 w1 w2 w3 w4 w5

# Find where the gated class goes
# The AND that gates the class stands at the decision use of the class with
# the least setup slack.
set class [eco_root [eco_net {d_class\[1\]}]]
set critical NULL
set critical_slack {}
foreach iterm [$class getITerms] {
    if {![$iterm isInputSignal] || [eco_kind $iterm] eq "keep"} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin eq ""} {
        eco_fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {$critical eq "NULL" || $slack < $critical_slack} {
        set critical $iterm
        set critical_slack $slack
    }
}
if {$critical eq "NULL"} {
    eco_fail "no decision use of d_class\\[1\\] found"
}
lassign [eco_centre [$critical getInst]] ax ay
puts [format "band threshold: the decision use of the class with the least slack is %s/%s, %.3f ns, at (%.1f, %.1f)" \
    [[$critical getInst] getName] [[$critical getMTerm] getName] $critical_slack [to_um $ax] [to_um $ay]]

# Compare the band width with the threshold
# narrow = width[5:3] == 0 and width[2:0] < threshold, and the gated class
# is class & ~narrow. Bit by bit from the bottom: below_0 = ~w0 & t0 (an
# AOI with both AND inputs on w0), below_1 = majority(~w1, t1, below_0) as
# two NANDs and an OAI, and bit 2 selects t2 where it differs from w2. The
# band test and the class meet in one OAI beside the gated class's sinks:
# ~gated = ~((w3 | ~(~(w4 | w5) & below)) & class). Everything but that OAI
# and its inverter comes from the one cluster nearest the width registers,
# so the chain has a single long wire. Two earlier layouts took a
# multiplexer and an XOR for bit 1 (-0.217 ns at the fetch tags), or an
# inverter and a NOR for the high bits (-0.028 ns), from a cluster 128 um
# away and back.
set cell [eco_take sg13g2_inv_1 $wx $wy "inverted threshold bit 0"]
eco_connect $cell A $t0
set threshold_0_n [eco_output $cell Y eco_threshold_0_n]

set cell [eco_take sg13g2_a21oi_1 $wx $wy "compare of bit 0"]
eco_connect $cell A1 $w0
eco_connect $cell A2 $w0
eco_connect $cell B1 $threshold_0_n
set below_0 [eco_output $cell Y eco_below_0]

set cell [eco_take sg13g2_inv_1 $wx $wy "inverted width bit 1"]
eco_connect $cell A $w1
set width_1_n [eco_output $cell Y eco_width_1_n]

set cell [eco_take sg13g2_o21ai_1 $wx $wy "compare of bit 1, carry term"]
eco_connect $cell A1 $width_1_n
eco_connect $cell A2 $t1
eco_connect $cell B1 $below_0
set carry_1_n [eco_output $cell Y eco_carry_1_n]

set cell [eco_take sg13g2_nand2_1 $wx $wy "compare of bit 1, own term"]
eco_connect $cell A $width_1_n
eco_connect $cell B $t1
set own_1_n [eco_output $cell Y eco_own_1_n]

set cell [eco_take sg13g2_nand2_1 $wx $wy "compare of bit 1"]
eco_connect $cell A $carry_1_n
eco_connect $cell B $own_1_n
set below_1 [eco_output $cell Y eco_below_1]

set cell [eco_take sg13g2_xor2_1 $wx $wy "width bit 2 against threshold"]
eco_connect $cell A $w2
eco_connect $cell B $t2
set differ_2 [eco_output $cell X eco_differ_2]

set cell [eco_take sg13g2_mux2_1 $wx $wy "compare of bit 2"]
eco_connect $cell A0 $below_1
eco_connect $cell A1 $t2
eco_connect $cell S $differ_2
set below [eco_output $cell X eco_below]

set cell [eco_take sg13g2_nor2_1 $wx $wy "width bits 4 and 5"]
eco_connect $cell A $w4
eco_connect $cell B $w5
set high_45_n [eco_output $cell Y eco_high_45_n]

set cell [eco_take sg13g2_nand2_2 $wx $wy "band test of bits 4 and 5 and the compare"]
eco_connect $cell A $high_45_n
eco_connect $cell B $below
set wide_45 [eco_output $cell Y eco_wide_45]

# Load the threshold register
set payload {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend payload [eco_far [eco_root [eco_net "config_payload\\\[[expr {24 + $bit}]\\\]"]] \
        "payload bit [expr {24 + $bit}]" eco_band_threshold_payload_$bit]
}
set load_far [eco_far $load_n "inverted configuration load" eco_band_threshold_load_n]
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [lindex $threshold_flops $bit]
    lassign [eco_centre $flop] fx fy
    set select [eco_take sg13g2_mux2_1 $fx $fy "hold of threshold bit $bit"]
    eco_connect $select A0 [lindex $payload $bit]
    eco_connect $select A1 [lindex $threshold $bit]
    eco_connect $select S $load_far
    eco_connect $flop D [eco_output $select X eco_band_threshold_next_$bit]
}

proc eco_output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    eco_fail "[$inst getName] has no output"
}

# Copy a gate onto the nearest spare of its function
# The copy takes one input from another net and the rest from the original.
proc eco_copy {inst iterm net} {
    set master [eco_spare_master [[$inst getMaster] getName]]
    lassign [eco_centre $inst] x y
    set copy [eco_take $master $x $y "copy of [$inst getName] ([[$inst getMaster] getName])"]
    foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin isOutputSignal] || [$pin_net isSpecial]} {
            continue
        }
        eco_connect $copy [[$pin getMTerm] getName] [expr {$pin eq $iterm ? $net : $pin_net}]
    }
    set output [eco_output_of $inst]
    set out [eco_output $copy [[$output getMTerm] getName] eco_band_[$copy getName]_out]
    incr ::eco_copies
    return [list $copy $out]
}

proc eco_split_net {old new gate} {
    foreach iterm [$old getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} {
            continue
        }
        set inst [$iterm getInst]
        switch [eco_kind $iterm] {
            keep {
                incr ::eco_kept
            }
            move {
                $iterm disconnect
                $iterm connect $new
                incr ::eco_moved
                puts "band threshold: [$inst getName]/[[$iterm getMTerm] getName] takes the gated class"
            }
            descend {
                lassign [eco_copy $inst $iterm $new] copy out
                eco_split_net [[eco_output_of $inst] getNet] $out NULL
                if {[llength [$out getITerms]] <= 1} {
                    eco_release $copy
                    incr ::eco_copies -1
                } else {
                    puts "band threshold: [$inst getName] followed, its copy drives the gated side"
                }
            }
            split {
                lassign [eco_copy $inst $iterm $new] copy out
                set output [[eco_output_of $inst] getNet]
                set moved 0
                foreach branch [$output getITerms] {
                    if {![$branch isInputSignal]} {
                        continue
                    }
                    set reached [eco_reach $branch]
                    if {[eco_data_only $reached]} {
                        continue
                    }
                    foreach name $reached {
                        if {[eco_data_flop $name]} {
                            eco_fail "[$inst getName] feeds [[$branch getInst] getName], which reaches both kinds of register"
                        }
                    }
                    $branch disconnect
                    $branch connect $out
                    incr moved
                }
                puts "band threshold: [$inst getName] copied for $moved decision sinks"
            }
        }
    }
}

# Gate the band class with the compare
set cell [eco_take sg13g2_o21ai_1 $ax $ay "gated band class, inverted"]
eco_connect $cell A1 $w3
eco_connect $cell A2 $wide_45
eco_connect $cell B1 $class
set band_block_n [eco_output $cell Y eco_band_block_n]

set cell [eco_take sg13g2_inv_1 $ax $ay "gated band class"]
eco_connect $cell A $band_block_n
set band_block [eco_output $cell Y eco_band_block]

set ::eco_moved 0
set ::eco_kept 0
set ::eco_copies 0
eco_split_net $class $band_block [[eco_driver $band_block_n] getInst]
if {$::eco_moved + $::eco_copies == 0} {
    eco_fail "no decision use of d_class\\[1\\] found"
}
puts "band threshold: $::eco_moved pins moved to the gated class, $::eco_copies gates copied, $::eco_kept kept"

# Check every spare in use
# Each input must be on a net of the revision and each output must drive.
foreach entry $::eco_used {
    lassign $entry inst purpose tie
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] eq $tie)} {
            eco_fail "[$inst getName] ($purpose) has [[$iterm getMTerm] getName] unconnected or tied"
        }
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
            eco_fail "[$inst getName] ($purpose) drives nothing"
        }
    }
}
set left 0
dict for {master insts} $::eco_pool {
    incr left [llength $insts]
}
puts "band threshold: [llength $::eco_used] spares used, $left left"
