# Band threshold revision on the routed base

# Sourced by flow/eco.tcl between the incremental global route's start and
# end. The threshold register and compare are taken from the spare cells
# beside occ_config and occ_fetch_ctrl; gate copies on the class net, the
# threshold's buffers and the result header's narrow-band term are new cells.
# Every instance whose pins change is rerouted by the stage.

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

# Take a spare cell off its tie and out of dont_touch
proc eco_spare {name} {
    set inst [eco_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *_spare_tie_net [[$iterm getNet] getName]]} {
            $iterm disconnect
        }
    }
    return $inst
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

# Collect the flops that a pin reaches through logic, at most depth gates deep
# Buffers and inverters do not count as gates. Placement puts chains of them
# on the class net, and counted as gates they hid the result header's
# multiplexer behind a buffer, which was then taken for a decision use.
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
            set step 1
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                set step 0
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} {
                    lappend queue [list $next [expr {$level + $step}]]
                }
            }
            if {[llength [[$output getNet] getBTerms]]} {
                dict set flops port 1
            }
        }
    }
    return [dict keys $flops]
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
if {[[$nor getMaster] getName] ne "sg13g2_nor2_1" || !$shared} {
    eco_fail "the load of [$probe getName] is not mapped as a21oi and nor2"
}
puts "band threshold: configuration load from net [$load_n getName]"

# Build the threshold register
# Each bit holds unless the packet loads it from payload bits 24 to 26.
set load_inverter [eco_spare u_config_spare_inv_0]
eco_connect $load_inverter A $load_n
set load [eco_output $load_inverter Y eco_band_threshold_load]

set threshold {}
for {set bit 0} {$bit < 3} {incr bit} {
    set flop [eco_spare u_config_spare_flop_$bit]
    set select [eco_spare u_config_spare_mux2_$bit]
    set flop_name "u_config.band_threshold\\\[$bit\\\]\$_DFFE_PN0P_"
    $flop rename $flop_name
    set q [[$flop findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [eco_output $flop Q eco_band_threshold_$bit]
    }
    eco_connect $select A0 $q
    eco_connect $select A1 [eco_net "config_payload\\\[[expr {24 + $bit}]\\\]"]
    eco_connect $select S $load
    eco_connect $flop D [eco_output $select X eco_band_threshold_next_$bit]
    lappend threshold $q
    puts "band threshold: bit $bit in [$flop getName]"
}

# Compare the band width with the threshold
# narrow = width[5:3] == 0 and width[2:0] < threshold, taken bit by bit
# from the top with a multiplexer on each differing bit.
set width {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend width [eco_root [eco_net "d_width\\\[$bit\\\]"]]
}
lassign $threshold t0 t1 t2
lassign $width w0 w1 w2 w3 w4 w5

set cell [eco_spare u_fetch_ctrl_spare_inv_0]
eco_connect $cell A $t0
set t0_n [eco_output $cell Y eco_threshold_0_n]

set cell [eco_spare u_fetch_ctrl_spare_nor2_0]
eco_connect $cell A $w0
eco_connect $cell B $t0_n
set below_0 [eco_output $cell Y eco_below_0]

set cell [eco_spare u_fetch_ctrl_spare_xor2_0]
eco_connect $cell A $w1
eco_connect $cell B $t1
set differ_1 [eco_output $cell X eco_differ_1]

set cell [eco_spare u_fetch_ctrl_spare_mux2_0]
eco_connect $cell A0 $below_0
eco_connect $cell A1 $t1
eco_connect $cell S $differ_1
set below_1 [eco_output $cell X eco_below_1]

set cell [eco_spare u_config_spare_xor2_0]
eco_connect $cell A $w2
eco_connect $cell B $t2
set differ_2 [eco_output $cell X eco_differ_2]

set cell [eco_spare u_fetch_ctrl_spare_mux2_1]
eco_connect $cell A0 $below_1
eco_connect $cell A1 $t2
eco_connect $cell S $differ_2
set below [eco_output $cell X eco_below]

set cell [eco_spare u_fetch_ctrl_spare_nor2_1]
eco_connect $cell A $w4
eco_connect $cell B $w5
set high_45_n [eco_output $cell Y eco_high_45_n]

set cell [eco_spare u_fetch_ctrl_spare_inv_1]
eco_connect $cell A $high_45_n
set high_45 [eco_output $cell Y eco_high_45]

set cell [eco_spare u_fetch_ctrl_spare_nor2_2]
eco_connect $cell A $w3
eco_connect $cell B $high_45
set high_zero [eco_output $cell Y eco_high_zero]

set cell [eco_spare u_fetch_ctrl_spare_nand2_0]
eco_connect $cell A $high_zero
eco_connect $cell B $below
set wide [eco_output $cell Y eco_wide]

# Gate the band class with the compare
set class [eco_root [eco_net {d_class\[1\]}]]
set cell [eco_spare u_fetch_ctrl_spare_and2_0]
eco_connect $cell A $class
eco_connect $cell B $wide
set band_block [eco_output $cell X eco_band_block]

# Move every use of the band class onto the gated class
# Only the D register's own hold path keeps the class. The result headers'
# bit 17 moves too: synthesis folds each entry's write enable and the class
# it stores into shared gates, so no set of sinks separates the two. The
# headers get the class back below. A sink whose gates within three levels
# reach no hold path takes the gated class. Buffers and inverters are
# followed, with a copy on the gated side, and a gate that feeds both kinds of
# sink is copied, the copy taking the gated class and the other sinks.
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
    return [regexp {^u_band_sizer\.d_class\\?\[1\\?\]} $name]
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

proc eco_output_of {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    eco_fail "[$inst getName] has no output"
}

# Copy a gate beside the original with one input on another net
proc eco_copy {inst iterm net} {
    set copy [odb::dbInst_create [ord::get_db_block] [$inst getMaster] eco_band_[$inst getName]]
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setOrient [$inst getOrient]
    $copy setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin isOutputSignal] || [$pin_net isSpecial]} {
            continue
        }
        [$copy findITerm [[$pin getMTerm] getName]] connect [expr {$pin eq $iterm ? $net : $pin_net}]
    }
    set output [eco_output_of $inst]
    set out [eco_output $copy [[$output getMTerm] getName] eco_band_[$inst getName]_out]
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
                    odb::dbInst_destroy $copy
                    odb::dbNet_destroy $out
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

set ::eco_moved 0
set ::eco_kept 0
set ::eco_copies 0
eco_split_net $class $band_block $cell
if {$::eco_moved + $::eco_copies == 0} {
    eco_fail "no decision use of d_class\\[1\\] found"
}
puts "band threshold: $::eco_moved pins moved to the gated class, $::eco_copies gates copied, $::eco_kept kept"

# Centre of the placed pins on some nets, spare cells left out
proc eco_centre {nets} {
    set count 0
    set cx 0
    set cy 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *_spare_* [$inst getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            incr cx $x
            incr cy $y
            incr count
        }
    }
    if {$count == 0} {
        eco_fail "no placed pins on [lmap net $nets {$net getName}]"
    }
    return [list [expr {$cx / $count}] [expr {$cy / $count}]]
}

# Report the class of a narrow band in the result header
# With every use on the gated class, entry i's header bit 17 loads
# w_i ? gated class : q, where w_i is the entry's write enable of the
# revision (push and tail == i). The two classes differ only for a narrow
# band, which the revision decides as a block without a band: it is pushed
# whenever decide holds. So each bit 17 takes
#   D_i | (class & narrow & decide & tail == i),
# with decide = d_valid & ~pass_active & ~fetch_req_valid & ~fetch_rsp_ready
# & ~fill_last & ~queue_full, read from the registers themselves.
proc eco_flop {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$register\$" $name] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] registers named $register"
    }
    return [lindex $found 0]
}

proc eco_flop_q {register} {
    set net [[[eco_flop $register] findITerm Q] getNet]
    if {$net eq "NULL"} {
        eco_fail "$register has no Q net"
    }
    return $net
}

# Centre of some registers
proc eco_flops_centre {registers} {
    set cx 0
    set cy 0
    foreach register $registers {
        lassign [[eco_flop $register] getLocation] x y
        incr cx $x
        incr cy $y
    }
    return [list [expr {$cx / [llength $registers]}] [expr {$cy / [llength $registers]}]]
}

proc eco_new {master name at} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        eco_fail "cannot create $name of $master"
    }
    lassign $at x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc eco_gate {master name at inputs} {
    set inst [eco_new $master $name $at]
    foreach {pin net} $inputs {
        eco_connect $inst $pin $net
    }
    set output [expr {[regexp {^sg13g2_(or|and|buf)} $master] ? "X" : "Y"}]
    return [eco_output $inst $output ${name}_out]
}

# The idle and narrow terms stand beside the fetch unit's registers that they
# read, each with a buffer that drives the wire of about 1 mm to the write
# term: a nor4 driving it alone left 3.5 ns of slew at the slow corner, over
# the limit of 2.5 ns. The write term stands beside the result's tail, which
# the four entries' gates share. Each tail bit already drives seven pins, so
# it gets one inverter, and a second inverter gives the true bit to the
# entries; eight pins is the fanout limit. The compare's wide term is on the
# fetch decision's worst path, so the narrow term reads it through a buffer
# beside the compare: read straight, its wire of 760 um put 183 fF on the
# compare's last gate, and sign-off missed setup by 0.059 ns on that path.
proc eco_buffered {master name at inputs} {
    set raw [eco_gate $master $name $at $inputs]
    return [eco_gate sg13g2_buf_4 ${name}_buffer $at [list A $raw]]
}
set class_data [eco_root [eco_net {d_class\[1\]}]]
set wide_net [eco_gate sg13g2_buf_4 eco_band_header_wide_buffer [eco_centre $width] [list A [eco_net eco_wide]]]
set idle [eco_buffered sg13g2_nor4_1 eco_band_header_idle \
    [eco_flops_centre {u_fetch_ctrl.fetch_req_valid u_fetch_ctrl.fetch_rsp_ready u_fetch_ctrl.fill_last u_result.queue_full}] \
    [list A [eco_flop_q u_fetch_ctrl.fetch_req_valid] B [eco_flop_q u_fetch_ctrl.fetch_rsp_ready] \
        C [eco_flop_q u_fetch_ctrl.fill_last] D [eco_flop_q u_result.queue_full]]]
set narrow_free [eco_buffered sg13g2_nor2_1 eco_band_header_narrow \
    [eco_flops_centre {u_fetch_ctrl.pass_active}] \
    [list A [eco_flop_q u_fetch_ctrl.pass_active] B $wide_net]]
set write_n [eco_gate sg13g2_nand4_1 eco_band_header_write_n \
    [eco_flops_centre {u_result.tail[0] u_result.tail[1]}] \
    [list A $class_data B [eco_flop_q u_band_sizer.d_valid] C $idle D $narrow_free]]
set tail_q {}
set tail_n {}
for {set bit 0} {$bit < 2} {incr bit} {
    set register "u_result.tail\[$bit\]"
    set at [eco_flops_centre [list $register]]
    set inverted [eco_gate sg13g2_inv_1 eco_band_header_tail_n_$bit $at [list A [eco_flop_q $register]]]
    lappend tail_n $inverted
    lappend tail_q [eco_gate sg13g2_inv_1 eco_band_header_tail_$bit $at [list A $inverted]]
}
for {set entry 0} {$entry < 4} {incr entry} {
    set flop [eco_inst "u_result.entries\\\[$entry\\\].header\\\[17\\\]\$_DFFE_PP_"]
    set d [[$flop findITerm D] getNet]
    set at [$flop getLocation]
    # nor3 of the tail bits that must be 0 for this entry and the inverted write
    set t0 [expr {$entry & 1 ? [lindex $tail_n 0] : [lindex $tail_q 0]}]
    set t1 [expr {$entry & 2 ? [lindex $tail_n 1] : [lindex $tail_q 1]}]
    set hit [eco_gate sg13g2_nor3_1 eco_band_header_hit_$entry $at [list A $t0 B $t1 C $write_n]]
    set data [eco_gate sg13g2_or2_1 eco_band_header_data_$entry $at [list A $d B $hit]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $data
    puts "band threshold: [$flop getName] reports the class of a narrow band"
}

# Place the compare beside the registers it reads
# The fetch unit's spares stand at the centre of occ_fetch_ctrl's flops, about
# 1,200 um west of the decision registers d_width and d_class, and a compare
# left there put two long wires into the one-cycle fetch decision (3.1 ns
# short at sign-off). The compare's gates move beside the d_width registers
# and the gated class's AND beside the d_class register. The threshold
# register stays on the configuration unit's leaves; it changes only with a
# packet, and its outputs have the slack for the distance. Every other cell is
# locked while the moved and copied cells are legalized, so none of them move.
set compare_cells {
    u_fetch_ctrl_spare_inv_0 u_fetch_ctrl_spare_nor2_0 u_fetch_ctrl_spare_xor2_0
    u_fetch_ctrl_spare_mux2_0 u_config_spare_xor2_0 u_fetch_ctrl_spare_mux2_1
    u_fetch_ctrl_spare_nor2_1 u_fetch_ctrl_spare_inv_1 u_fetch_ctrl_spare_nor2_2
    u_fetch_ctrl_spare_nand2_0
}
set movable {}
lassign [eco_centre $width] wx wy
foreach name $compare_cells {
    set inst [eco_inst $name]
    $inst setLocation $wx $wy
    $inst setPlacementStatus PLACED
    lappend movable $inst
}
set gate [eco_inst u_fetch_ctrl_spare_and2_0]
lassign [eco_centre [list $class $band_block]] cx cy
$gate setLocation $cx $cy
$gate setPlacementStatus PLACED
lappend movable $gate

# Drive the threshold to the compare
# The threshold register stays on the configuration unit's leaves, about
# 850 um from the compare. A sign-off of the revision without these buffers
# found its outputs the worst start of the fetch decision (-0.228 ns, with
# the flops sized up to drive 304 fF), so each bit gets a buffer beside its
# flop that drives the compare alone, and the gated class's AND and the last
# compare gate are sized up, as is a copied buffer on the class net.
set index 0
foreach q $threshold {
    set flop [eco_driver $q]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_band_threshold_buffer_$index]
    lassign [[$flop getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $q
    set far [odb::dbNet_create $block eco_band_threshold_far_$index]
    [$buffer findITerm X] connect $far
    set moved 0
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $compare_cells [[$iterm getInst] getName]] >= 0} {
            $iterm disconnect
            $iterm connect $far
            incr moved
        }
    }
    if {$moved == 0} {
        eco_fail "threshold bit $index drives no compare gate"
    }
    puts "band threshold: [$buffer getName] drives $moved compare pins of bit $index"
    incr index
}
proc eco_resize {inst master} {
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        eco_fail "[$inst getName] could not take $master"
    }
}
eco_resize $gate sg13g2_and2_2
eco_resize [eco_inst u_fetch_ctrl_spare_nand2_0] sg13g2_nand2_2
foreach inst [$block getInsts] {
    if {[string match eco_band_* [$inst getName]] && [regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} {
        eco_resize $inst sg13g2_buf_4
        puts "band threshold: [$inst getName] sized to sg13g2_buf_4"
    }
}

foreach inst [$block getInsts] {
    if {[string match eco_band_* [$inst getName]]} {
        lappend movable $inst
    }
}
puts [format "band threshold: compare placed at (%.1f, %.1f), gated class at (%.1f, %.1f)" \
    [to_um $wx] [to_um $wy] [to_um $cx] [to_um $cy]]

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $movable {
    lassign [$inst getLocation] x y
    puts [format "band threshold: %s at (%.1f, %.1f)" [$inst getName] [to_um $x] [to_um $y]]
}
