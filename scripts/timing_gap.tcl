# Flow and sign-off timing views

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set script_dir [file dirname [file normalize [info script]]]
set odb_file $::env(GAP_ODB)
set sdc_file [setting GAP_SDC [file join $script_dir .. flow constraints anguilla_occ.sdc]]
set corners [string map {, " "} [setting GAP_CORNERS "slow fast"]]
set parasitics [setting GAP_PARASITICS placement]
set scratch [setting GAP_SCRATCH /tmp]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set ::env(PLATFORM_DIR) $platform_dir
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Choose the Liberty views
set default_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set default_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach sram $srams {
    lappend default_libs(slow) $sram_dir/${sram}_slow_1p08V_125C.lib
    lappend default_libs(fast) $sram_dir/${sram}_fast_1p32V_m55C.lib
}

# Load the libraries and the database
define_corners {*}$corners
foreach corner $corners {
    foreach lib [string map {, " "} [setting GAP_LIBS_[string toupper $corner] $default_libs($corner)]] {
        read_liberty -corner $corner $lib
    }
}
read_db $odb_file
puts "gap: [file tail $odb_file], corners $corners, parasitics $parasitics"

# Write a copy of a SPEF with its capacitance unit scaled
# Sign-off derives its slow and fast SPEF from one extraction by rewriting
# *C_UNIT (1.12 and 0.88 PF), so the same is done here to a flow SPEF.
proc scaled_spef {spef factor corner} {
    if {$factor == 1.0} {
        return $spef
    }
    set copy [file join $::scratch [file rootname [file tail $spef]]_${corner}_[pid].spef]
    set in [open $spef r]
    set out [open $copy w]
    set header 1
    while {$header && [gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $factor}] $unit"
            set header 0
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    return $copy
}

# Read the parasitics of every corner
proc load_parasitics {} {
    foreach corner $::corners {
        set spef [setting GAP_SPEF_[string toupper $corner] [setting GAP_SPEF ""]]
        set factor [setting GAP_SPEF_CAP_[string toupper $corner] 1.0]
        set spef [scaled_spef $spef $factor $corner]
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
        if {$factor != 1.0} {
            file delete $spef
        }
        puts "gap: $corner parasitics from $spef"
    }
}

# Set the wire estimates
source [setting GAP_LAYER_RC $platform_dir/setRC.tcl]

# Read SPEF ahead of the SDC as sign-off does
# The port budgets take the mean clock arrival, which is timed with whatever
# parasitics are loaded when the SDC is read.
if {$parasitics eq "spef" && [setting GAP_SPEF_FIRST 1]} {
    load_parasitics
}

# Read the constraints
set ::MODE [setting GAP_MODE func]
set ::env(MODE) $::MODE
set ::clock_tree_built [setting GAP_CLOCK_TREE [expr {[llength [get_cells -quiet clkbuf*]] > 0}]]
source $sdc_file
if {[setting GAP_SIGNOFF_CHECKS 1]} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
puts "gap: mode $::MODE, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Load the parasitics
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        if {![grt::have_routes]} {
            error "[file tail $odb_file] holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    spef {
        load_parasitics
    }
    default {
        error "unknown GAP_PARASITICS '$parasitics'"
    }
}

# Return the worst slack of one side at one corner, optionally within a group
proc worst {side corner {group ""}} {
    set options [list -path_delay $side -corner $corner -sort_by_slack]
    if {$group ne ""} {
        lappend options -path_group $group
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.3f [get_property $path slack]]
}

# Escape a name for a pattern
proc literal {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Report the figures
set setup_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
set hold_corner [expr {"fast" in $corners ? "fast" : [lindex $corners end]}]
puts "gap: setup $setup_corner worst [worst max $setup_corner], core_clk [worst max $setup_corner core_clk], mem_clk [worst max $setup_corner mem_clk]"
puts "gap: hold $hold_corner worst [worst min $hold_corner], core_clk [worst min $hold_corner core_clk], mem_clk [worst min $hold_corner mem_clk]"

# Report the watched path
set from_cell [setting GAP_FROM {u_win_align.ring_read[0]$_DFFE_PP_}]
set to_pin [setting GAP_TO {u_win_align.aligned_row[65]$_DFF_P_/D}]
set path [lindex [find_timing_paths -path_delay max -corner $setup_corner \
    -from [get_cells [literal $from_cell]] -to [get_pins [literal $to_pin]]] 0]
set path_slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
puts "gap: path $from_cell to $to_pin, setup $setup_corner $path_slack"

# Write the path stage by stage
set report [setting GAP_REPORT ""]
if {$report ne ""} {
    report_checks -path_delay max -corner $setup_corner -from [get_cells [literal $from_cell]] \
        -to [get_pins [literal $to_pin]] -format full_clock_expanded -fields {cap slew fanout} -digits 4 > $report
    report_checks -path_delay min -corner $hold_corner -group_path_count 1 \
        -format full_clock_expanded -fields {cap slew} -digits 4 >> $report
    puts "gap: paths written to $report"
}
