# SRAM read captures

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set halo [to_dbu 10]

# Return the row whose span holds the given y, or NULL
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            return $row
        }
    }
    return NULL
}

# Return the rows next to an SRAM's pin edge, nearest first
# Rows stop at the 10 um halo, so the first row lies beyond it.
proc rows_beside {macro pins_on_top count} {
    set box [$macro getBBox]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_on_top && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        } elseif {!$pins_on_top && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set nearest {}
    foreach entry $rows {
        set row [lindex $entry 1]
        set y [[$row getBBox] yMin]
        if {[lsearch -exact [lmap known $nearest {[$known getBBox] yMin}] $y] < 0} {
            lappend nearest $row
        }
        if {[llength $nearest] == $count} {
            break
        }
    }
    return $nearest
}

# Return the placed cells of a row as sorted x intervals
proc row_blocked {row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]} {
            lappend taken [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    return [lsort -integer -index 0 $taken]
}

# Return the free x nearest to the wanted one for a cell of the given width
proc free_x {row taken wanted width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set best {}
    foreach offset [list 0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20 30 -30 40 -40] {
        set x [expr {$origin + (($wanted - $origin) / $site + $offset) * $site}]
        if {$x < $origin || $x + $width > [$box xMax]} {
            continue
        }
        set clear 1
        foreach interval $taken {
            lassign $interval x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
    }
    return {}
}

# Place the flop behind each SRAM data output at that pin
# An SRAM output drives a single short net then, which keeps it under its
# 64 fF limit. Alternate pins go to the first and second row beyond the
# halo, since a scan flop is wider than the 12 um pin pitch.
set placed 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [insts_of_master RM_IHPSG13_1P_*]] {
    set box [$macro getBBox]
    set outputs {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend outputs [list $x $y $iterm]
    }
    set outputs [lsort -integer -index 0 $outputs]
    set pins_on_top [expr {[lindex $outputs 0 1] > ([$box yMin] + [$box yMax]) / 2}]
    set rows [rows_beside $macro $pins_on_top 2]
    if {[llength $rows] != 2} {
        error "captures: no rows beside [$macro getName]"
    }
    set taken [list [row_blocked [lindex $rows 0]] [row_blocked [lindex $rows 1]]]

    set index 0
    foreach output $outputs {
        lassign $output x y iterm
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $macro} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
            error "captures: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one flop"
        }
        set flop [$loads getInst]
        set width [[$flop getMaster] getWidth]
        set slot [expr {$index % 2}]
        set row [lindex $rows $slot]
        set flop_x [free_x $row [lindex $taken $slot] [expr {$x - $width / 2}] $width]
        if {$flop_x eq {}} {
            error "captures: no room for [$flop getName] beside [$macro getName]"
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $flop_x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lset taken $slot [lsort -integer -index 0 [concat [lindex $taken $slot] [list [list $flop_x [expr {$flop_x + $width}]]]]]
        incr index
        incr placed
    }
    puts [format "captures: %d flops beside %s" $index [$macro getName]]
}
puts "captures: placed $placed SRAM read captures"
