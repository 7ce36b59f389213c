# Scan chains of a netlist

set netlist $::env(SCAN_NETLIST)
set table_file $::env(SCAN_TABLE)
set sync_instances $::env(SCAN_SYNC)
set failures 0

# Print one result and count a failure
proc result {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}

# Link the netlist on the cell and SRAM views
# Only connectivity is needed, so the Liberty views stay unread.
suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design anguilla_occ
set block [ord::get_db_block]
puts "scan_chains: linked $netlist, [llength [$block getInsts]] instances"

# Drop the escapes that the Verilog reader keeps in names
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Classify a master as buffer, inverter, clock gate or scan flop
proc kind_of {master} {
    set name [$master getName]
    if {[$master findMTerm SCD] ne "NULL"} {
        return scan_flop
    }
    switch -glob -- $name {
        sg13g2_buf_*      { return buffer }
        sg13g2_dlygate*   { return buffer }
        sg13g2_inv_*      { return inverter }
        sg13g2_slgcp_*    { return clock_gate }
        sg13g2_lgcp_*     { return clock_gate }
    }
    return other
}

# Follow a clock pin back to its input port
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return $port
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch [kind_of [$inst getMaster]] {
            buffer     -
            inverter   { set net [[$inst findITerm A] getNet] }
            clock_gate { set net [[$inst findITerm CLK] getNet] }
            default    { return "" }
        }
    }
    return ""
}

# Collect the scan flops and refuse plain registers
# Latches are sg13g2_dlh* and sg13g2_dll*; the delay cells sg13g2_dlygate* are not registers.
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[kind_of $master] eq "scan_flop"} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* [$master getName]] || [string match {sg13g2_dl[hl]*} [$master getName]]} {
        lappend plain $inst
    }
}
puts "registers"
result [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] registers without scan"

# Find each synchronizer's first stage
# The first stage is the synchronizer flop whose data input no other flop of
# the same synchronizer drives.
puts "synchronizers"
set sync_first {}
foreach sync $sync_instances {
    set members {}
    foreach flop $scan_flops {
        if {[string first "$sync." [$flop getName]] == 0} {
            lappend members $flop
        }
    }
    set firsts {}
    foreach flop $members {
        set net [[$flop findITerm D] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
        if {$driver eq "NULL" || [$driver getInst] ni $members} {
            lappend firsts $flop
        }
    }
    set names [lmap flop $firsts {plain_name $flop}]
    result [expr {[llength $members] >= 2 && [llength $firsts] == 1}] \
        "$sync has [llength $members] flops, first stage [join $names {, }]"
    lappend sync_first {*}$firsts
}

# Walk each chain back from its output port
# Buffers and inverters between the flops are passed, and the inverters are
# counted so that the simulation expects the right polarity.
set chains {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]" core_clk
}
lappend chains scan_mem_in scan_mem_out mem_clk

set owner [dict create]
set table {}
puts "chains"
foreach {in_name out_name clock} $chains {
    set members {}
    set invert 0
    set start ""
    set stop ""
    set bterm [$block findBTerm $out_name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$stop eq ""} {
        if {$net eq "NULL"} {
            set stop "an open net"
            break
        }
        set start [input_port_of $net]
        if {$start ne ""} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set stop "the undriven net [$net getName]"
            break
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        switch [kind_of [$inst getMaster]] {
            scan_flop {
                if {$inst in $members} {
                    set stop "a loop at [plain_name $inst]"
                    break
                }
                if {$pin eq "Q_N"} {
                    set invert [expr {!$invert}]
                } elseif {$pin ne "Q"} {
                    set stop "pin $pin of [plain_name $inst]"
                    break
                }
                lappend members $inst
                set net [[$inst findITerm SCD] getNet]
            }
            buffer {
                set net [[$inst findITerm A] getNet]
            }
            inverter {
                set invert [expr {!$invert}]
                set net [[$inst findITerm A] getNet]
            }
            default {
                set stop "[[$inst getMaster] getName] [plain_name $inst]"
            }
        }
    }
    set members [lreverse $members]
    set length [llength $members]
    foreach flop $members {
        dict lappend owner [$flop getName] $in_name
    }

    # Judge the chain
    set before $failures
    set clocks [lsort -unique [lmap flop $members {clock_port_of [$flop findITerm CLK]}]]
    puts "  $in_name -> $out_name: $length flops, clocks [join $clocks {, }], [expr {$invert ? {inverted} : {not inverted}}]"
    set origin [expr {$stop eq "" ? $start : $stop}]
    result [expr {$stop eq "" && $start eq $in_name}] "$out_name comes from $origin"
    result [expr {$length > 0 && $clocks eq [list $clock]}] "$in_name holds only $clock flops"
    if {$length > 0} {
        set last [lindex $members end]
        result [expr {$last ni $sync_first}] "$in_name ends on [plain_name $last]"
    }
    lappend table [list $in_name $out_name $length $invert [expr {$failures == $before ? "intact" : "faulty"}]]
}

# Every scan flop on exactly one chain
set missing 0
set repeated 0
foreach flop $scan_flops {
    set name [$flop getName]
    if {![dict exists $owner $name]} {
        incr missing
    } elseif {[llength [dict get $owner $name]] > 1} {
        incr repeated
    }
}
puts "coverage"
result [expr {$missing == 0}] "$missing of [llength $scan_flops] scan flops on no chain"
result [expr {$repeated == 0}] "$repeated scan flops on more than one chain"

# Write the table for the testbench
set file [open $table_file w]
foreach row $table {
    puts $file [join $row " "]
}
close $file

if {$failures} {
    puts "scan_chains: $failures structural failures"
    exit 1
}
puts "scan_chains: structure clean"
