# Anguilla-OCC floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $::occ_flow scan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [to_um [$core xMin]]
set core_y [to_um [$core yMin]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set row_height 3.78
set site_width 0.48

# Snap a core offset to the row and site grid
proc snap_row {offset} {
    return [expr {round($offset / 3.78) * 3.78}]
}
proc snap_site {offset} {
    return [expr {round($offset / 0.48) * 0.48}]
}

# Swap in the scan flops before anything counts their area
replace_scan_flops

# Size the bands from south to north
set corridor [snap_row 132]
set sram_height 118.78
set channel_and_control [expr {$core_height - $corridor - 3 * $sram_height}]
set prev_y [expr {$core_y + $corridor}]
set next_y [expr {$core_y + [snap_row [expr {$corridor + $sram_height + $channel_and_control / 2}]]}]
set vector_y [expr {$core_y + $core_height - $sram_height}]
set channel_y0 [expr {$prev_y + $sram_height}]
set control_y0 [expr {$next_y + $sram_height}]
puts [format "floorplan: corridor %.2f, window channel %.2f, control band %.2f um" $corridor [expr {$next_y - $channel_y0}] [expr {$vector_y - $control_y0}]]

# Place the window SRAMs
# The previous-frame pair is mirrored so that both pairs face the channel.
# The database places them exactly, since place_macro shifts a macro by up to
# a track to align its pins and the lower halves must stay flush west.
set window_width 784.48
set window_gap 80
set window_hi_x [expr {$core_x + [snap_site [expr {$window_width + $window_gap}]]}]
foreach {name x y orient} [list \
        u_win_prev_lo $core_x $prev_y MX \
        u_win_prev_hi $window_hi_x $prev_y MX \
        u_win_next_lo $core_x $next_y R0 \
        u_win_next_hi $window_hi_x $next_y R0] {
    set macro [find_macro *$name*]
    $macro setOrient $orient
    $macro setLocation [to_dbu $x] [to_dbu $y]
    $macro setPlacementStatus FIRM
}

# Place the vector SRAMs along the north edge, row slot 0 to 3 from the west
# The middle gap is left for the vector stream pins and the ingress.
# Abutted SRAMs break the kit's Metal1 and N-well spacing at their shared
# edge (M1.b, NW.b1), so the two of each pair stand 4.8 um apart.
set vector_width 416.64
set vector_gap 190
set vector_pair_gap 4.8
set vector_x0 [expr {$core_x + [snap_site [expr {$core_width / 2 - $vector_gap / 2 - 2 * $vector_width - $vector_pair_gap}]]}]
set vector_x1 [expr {$vector_x0 + $vector_width + $vector_pair_gap}]
set vector_x2 [expr {$vector_x1 + [snap_site [expr {$vector_width + $vector_gap}]]}]
set vector_x3 [expr {$vector_x2 + $vector_width + $vector_pair_gap}]
set vector_macros {}
foreach macro [insts_of_master RM_IHPSG13_1P_256x32_c2_bm_bist] {
    lappend vector_macros [list [$macro getName] $macro]
}
set vector_macros [lmap pair [lsort -dictionary -index 0 $vector_macros] {lindex $pair 1}]
if {[llength $vector_macros] != 4} {
    error "floorplan: expected 4 vector SRAMs, found [llength $vector_macros]"
}
foreach macro $vector_macros x [list $vector_x0 $vector_x1 $vector_x2 $vector_x3] {
    $macro setOrient R0
    $macro setLocation [to_dbu $x] [to_dbu $vector_y]
    $macro setPlacementStatus FIRM
}

# Keep cells off the SRAM edges
# Rows stop 10 um short of every SRAM, which leaves the pin edge its access.
cut_rows -halo_width_x 10 -halo_width_y 10

# Thin out the channels between the window halves
# The fetch loop crosses the next-frame gap, and a full gap clogged both mouths.
set gap_x0 [expr {$core_x + $window_width}]
set gap_x1 $window_hi_x
foreach y [list $prev_y $next_y] {
    create_blockage -region [list $gap_x0 $y $gap_x1 [expr {$y + $sram_height}]] -max_density 50
}

# Fence the pass-through stages in the corridor
# Stage 1 sits at a third of the width and stage 2 at two thirds, which splits
# the crossing into three even segments. The fence is filled to about a third,
# since the placer refused a fence of 55 % as over 100 % full.
set stage_1 [get_fanout -from [get_ports pass_in*] -endpoints_only -only_cells -flat]
set stage_2 [get_fanin -to [get_ports pass_out*] -startpoints_only -only_cells -flat]
set corridor_y0 [expr {$core_y + 2 * $row_height}]
set corridor_y1 [expr {$prev_y - 4 * $row_height}]
foreach {name cells fraction} [list pass_stage1 $stage_1 [expr {1.0 / 3}] pass_stage2 $stage_2 [expr {2.0 / 3}]] {
    set members {}
    set area 0.0
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        lappend members $inst
        set area [expr {$area + [to_um [[$inst getMaster] getWidth]] * $row_height}]
    }
    set width [snap_site [expr {$area / (0.35 * ($corridor_y1 - $corridor_y0))}]]
    set x0 [expr {$core_x + [snap_site [expr {$core_width * $fraction - $width / 2}]]}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $corridor_y0] [to_dbu [expr {$x0 + $width}]] [to_dbu $corridor_y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %s holds %d flops in %.2f x %.2f um at x %.2f" $name [llength $cells] $width [expr {$corridor_y1 - $corridor_y0}] $x0]
}

# Place pins along an edge stretch, evenly and in list order
# An empty name leaves its slot free.
proc place_pin_group {side names from to} {
    set die [[ord::get_db_block] getDieArea]
    if {$side in {west east}} {
        set layer Metal3
        set pitch 0.84
        set size {0.8 0.2}
    } else {
        set layer Metal2
        set pitch 0.96
        set size {0.2 0.8}
    }
    set span [expr {($to - $from) - [llength $names] * $pitch}]
    if {$span < 0} {
        error "floorplan: [llength $names] pins do not fit in [expr {$to - $from}] um on the $side edge"
    }
    set position [expr {round(($from + $span / 2) / $pitch) * $pitch}]
    foreach name $names {
        if {$name eq ""} {
            set position [expr {$position + $pitch}]
            continue
        }
        switch $side {
            west  { set location [list 0.4 $position] }
            east  { set location [list [expr {[to_um [$die xMax]] - 0.4}] $position] }
            north { set location [list $position [expr {[to_um [$die yMax]] - 0.4}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# Expand a bus into its bit names
proc bits {name width {first 0}} {
    set names {}
    for {set bit $first} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pins of the corridor, west in and east out at the same heights
set corridor_pins [concat [bits pass_in 72] mem_clk mem_rst_n [bits pass_in 144 72]]
place_pin_group west $corridor_pins $core_y $prev_y
set corridor_pins [concat [bits pass_out 72] {{} {}} [bits pass_out 144 72]]
place_pin_group east $corridor_pins $core_y $prev_y

# Pins of the window channel
set channel_pins [concat [bits fetch_rsp_data 32] fetch_rsp_valid fetch_rsp_ready core_clk core_rst_n [bits fetch_rsp_data 64 32]]
place_pin_group west $channel_pins $channel_y0 $next_y
set result_pins [concat [bits res_data 96] res_valid res_ready]
place_pin_group east $result_pins $channel_y0 $next_y

# Pins of the control band
set control_pins [concat fetch_req_valid fetch_req_ready [bits fetch_req_addr 24] \
    test_mode scan_en [bits scan_in 8] [bits scan_out 8] scan_mem_in scan_mem_out]
place_pin_group west $control_pins $control_y0 $vector_y

# Pins of the vector stream, in the gap of the vector row
set vector_pins [concat [bits vec_data 36] vec_valid vec_ready]
place_pin_group north $vector_pins [expr {$vector_x1 + $vector_width}] $vector_x2
