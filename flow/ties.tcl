# Shared tie cells

# Let each tie cell drive up to eight nearby pins
# Synthesis gives every constant pin its own tie cell, mostly the reset pins
# of flops that need none. Pins are grouped by a 40 um grid and by eight, and
# the tie cell nearest each group's centre keeps the group.
proc share_tie_cells {} {
    set block [ord::get_db_block]
    set bin [to_dbu 40]
    set kept 0
    set removed 0
    foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set groups [dict create]
        set ties {}
        foreach tie [insts_of_master $master] {
            if {[$tie isDoNotTouch] || [string match *_spare_tie [$tie getName]]} {
                continue
            }
            set net [[$tie findITerm $port] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} {
                continue
            }
            lappend ties $tie
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $tie} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                dict lappend groups [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $iterm]
            }
        }

        set spare $ties
        set used {}
        dict for {key loads} $groups {
            set loads [lsort -integer -index 0 $loads]
            for {set first 0} {$first < [llength $loads]} {incr first 8} {
                set group [lrange $loads $first [expr {$first + 7}]]
                set cx 0
                set cy 0
                foreach load $group {
                    incr cx [lindex $load 0]
                    incr cy [lindex $load 1]
                }
                set cx [expr {$cx / [llength $group]}]
                set cy [expr {$cy / [llength $group]}]

                # Keep the nearest unused tie cell
                set best {}
                set best_distance {}
                foreach tie $spare {
                    lassign [$tie getLocation] tx ty
                    set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
                    if {$best eq {} || $distance < $best_distance} {
                        set best $tie
                        set best_distance $distance
                    }
                }
                set spare [lsearch -all -inline -not -exact $spare $best]
                lappend used $best
                $best setLocation $cx $cy
                set net [[$best findITerm $port] getNet]
                foreach load $group {
                    set iterm [lindex $load 2]
                    if {[$iterm getNet] ne $net} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
            }
        }

        # Remove the tie cells left without loads
        foreach tie $spare {
            set net [[$tie findITerm $port] getNet]
            odb::dbInst_destroy $tie
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
        incr kept [llength $used]
    }
    puts "ties: kept $kept tie cells, removed $removed"
}
