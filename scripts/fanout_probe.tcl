# Clock fanout probe for the layout check
#
# Writes one copy of a finished database with a planted fault, for
# scripts/check_layout_test.sh to judge with scripts/check_layout.tcl:
#   PROBE=diodes  antenna diodes join the tree leaf with the most real sinks
#                 (at most eight), at least two and enough for more than
#                 eight input pins (the leaf must still pass: diodes are not
#                 sinks)
#   PROBE=over    flop clock pins move from other leaves onto that leaf
#                 until it has nine real sinks
#   PROBE=unit    flop clock pins move onto the leaf of a u_config or
#                 u_fetch_ctrl flop until it has seven real sinks
# The planted net's name, its real sinks and its diodes go to PROBE_OUT.net.
# Usage: CHECK_ODB=in.odb PROBE=kind PROBE_OUT=out.odb openroad -no_init -no_splash -exit scripts/fanout_probe.tcl

foreach name {CHECK_ODB PROBE PROBE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fanout_probe: set $name"
        exit 1
    }
}
if {![file exists $::env(CHECK_ODB)]} {
    puts "fanout_probe: no database at $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc is_flop_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]
                  && [$master findMTerm Q] ne "NULL"}]
}

# Real sinks of a net: input pins other than antenna diodes
proc real_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

# Leaves of the tree: nets driven by a clock buffer that clock a flop
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_flop_clock $iterm]} {
            lappend leaves $net
            break
        }
    }
}
if {![llength $leaves]} {
    puts "fanout_probe: no clock buffer leaf found"
    exit 1
}
puts "fanout_probe: [llength $leaves] clock buffer leaves"

# Find the target leaf
set target NULL
switch $::env(PROBE) {
    diodes -
    over {
        # The leaf with the most real sinks within the limit
        set most 0
        foreach net $leaves {
            set count [real_sinks $net]
            if {$count <= 8 && $count > $most} {
                set most $count
                set target $net
            }
        }
        set want [expr {$::env(PROBE) eq "over" ? 9 : $most}]
    }
    unit {
        foreach net $leaves {
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[is_flop_clock $iterm] && ([string match u_config.* $name] || [string match u_fetch_ctrl.* $name])} {
                    set target $net
                    break
                }
            }
            if {$target ne "NULL"} {
                break
            }
        }
        set want 7
    }
    default {
        puts "fanout_probe: unknown PROBE $::env(PROBE)"
        exit 1
    }
}
if {$target eq "NULL"} {
    puts "fanout_probe: no leaf for probe $::env(PROBE)"
    exit 1
}
set before [real_sinks $target]
puts "fanout_probe: target [$target getName] with $before real sinks"

if {$::env(PROBE) eq "diodes"} {
    # Two diodes beside the leaf's driver, on its net
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        puts "fanout_probe: sg13g2_antennanp not found"
        exit 1
    }
    set driver_inst NULL
    foreach iterm [$target getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_inst [$iterm getInst]
        }
    }
    lassign [$driver_inst getLocation] x y
    # Enough diodes that the net has more than eight input pins
    set count [expr {max(2, 9 - $before)}]
    for {set index 0} {$index < $count} {incr index} {
        set diode [odb::dbInst_create $block $master "fanout_probe_diode_$index"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $target
    }
} else {
    # Flop clock pins from other leaves, not from u_config or u_fetch_ctrl
    foreach net $leaves {
        if {[real_sinks $target] >= $want} {
            break
        }
        if {$net eq $target || [real_sinks $net] < 2} {
            continue
        }
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[is_flop_clock $iterm] && ![string match u_config.* $name] && ![string match u_fetch_ctrl.* $name]} {
                $iterm disconnect
                $iterm connect $target
                puts "fanout_probe: moved $name/CLK from [$net getName]"
                break
            }
        }
    }
}

set after [real_sinks $target]
if {$after != $want} {
    puts "fanout_probe: [$target getName] has $after real sinks, $want wanted"
    exit 1
}
set diodes 0
foreach iterm [$target getITerms] {
    if {[is_diode [$iterm getInst]]} {
        incr diodes
    }
}
puts "fanout_probe: [$target getName] now has $after real sinks and $diodes diodes"
write_db $::env(PROBE_OUT)
set channel [open $::env(PROBE_OUT).net w]
puts $channel "[$target getName] $after $diodes"
close $channel
