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

# Read the pin table
source [file join $::occ_flow pins.tcl]
set pin_file [file join $::occ_flow pins.txt]
if {[info exists ::env(OCC_PINS)]} {
    set pin_file $::env(OCC_PINS)
}
set pins [read_pin_table $pin_file]
puts "floorplan: [llength $pins] pins from $pin_file"

# Stop on any error in the table
set problems [pin_table_problems $pins]
foreach problem $problems {
    puts "floorplan: $problem"
}
if {[llength $problems]} {
    error "floorplan: [llength $problems] problems in $pin_file"
}

# Place every pin at its table position
foreach pin $pins {
    lassign [pin_box $pin] x0 y0 x1 y1
    set centre [list [to_um [expr {($x0 + $x1) / 2.0}]] [to_um [expr {($y0 + $y1) / 2.0}]]]
    set size [list [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]]]
    place_pin -pin_name [dict get $pin name] -layer [dict get $pin layer] -location $centre -pin_size $size -force_to_die_boundary
}
