# Netlist for the scan flush

set db_file $::env(SCAN_DB)
set netlist $::env(SCAN_NETLIST)
set mutation none
if {[info exists ::env(SCAN_MUTATE)] && $::env(SCAN_MUTATE) ne ""} {
    set mutation $::env(SCAN_MUTATE)
}
if {$mutation ni {none gate chain}} {
    error "scan_netlist: unknown mutation '$mutation'"
}

read_db $db_file
set block [ord::get_db_block]
puts "scan_netlist: read $db_file"

# Drive a pin from a new tie-low cell
proc tie_low {iterm} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_mutation_tie]
    set net [odb::dbNet_create $block scan_mutation_low]
    [$tie findITerm L_LO] connect $net
    $iterm disconnect
    $iterm connect $net
}

# Return the instances of a master pattern, sorted by name
proc sorted_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Apply the requested fault
# The gate fault leaves the chains intact, so only the simulation can see it.
switch $mutation {
    gate {
        set gates [sorted_insts sg13g2_slgcp_*]
        if {![llength $gates]} {
            error "scan_netlist: no clock gate to mutate"
        }
        set gate [lindex $gates 0]
        tie_low [$gate findITerm SCE]
        puts "scan_netlist: MUTATION test enable of [$gate getName] tied low"
    }
    chain {
        set flops [sorted_insts sg13g2_sdf*]
        if {![llength $flops]} {
            error "scan_netlist: no scan flop to mutate"
        }
        set flop [lindex $flops [expr {[llength $flops] / 2}]]
        tie_low [$flop findITerm SCD]
        puts "scan_netlist: MUTATION scan input of [$flop getName] tied low"
    }
}

# Leave out the fillers and decaps, which hold no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "scan_netlist: wrote $netlist"
