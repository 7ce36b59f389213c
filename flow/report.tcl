# Timing report of a flow database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)

# Load the corner parasitics
source $::env(OCC_FLOW)/rc.tcl
set routed [expr {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]}]
if {$routed} {
    read_corner_spefs $::env(REPORT_SPEF) [file join $::env(OBJECTS_DIR) report_spef]
}

# Read the sign-off mode on the database's clocks
# The SDC is read with the parasitics in place, since the port budgets take
# the mean clock arrival from them, and the SPEF again after it, since its
# loads are timed wrongly until then.
set ::MODE func
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
source $::env(OCC_SDC)
if {$routed} {
    read_corner_spefs $::env(REPORT_SPEF) [file join $::env(OBJECTS_DIR) report_spef]
    puts "report: parasitics from [file tail $::env(REPORT_SPEF)] by corner"
} else {
    estimate_parasitics -placement
    puts "report: parasitics estimated from placement by corner"
}
puts "report: [file tail $::env(REPORT_ODB)], mode func, clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"

# Sum setup slack by clock at the slow corner
with_output_to_variable endpoints {
    report_checks -path_delay max -corner slow -group_path_count 1000000 -format end
}
set group ""
set worst {}
set total {}
set count {}
foreach line [split $endpoints \n] {
    regexp {group (\S+)\s*$} $line -> group
    if {[regexp {([-0-9.]+) \(VIOLATED\)\s*$} $line -> slack] && $group ne ""} {
        dict incr count $group
        dict set total $group [expr {[dict exists $total $group] ? [dict get $total $group] + $slack : $slack}]
    }
}
foreach clock {core_clk mem_clk} {
    set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -corner slow] 0]
    set wns [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    set tns [expr {[dict exists $total $clock] ? [format %.2f [dict get $total $clock]] : "0.00"}]
    set failing [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]
    puts "report: setup $clock WNS $wns ns, TNS $tns ns, $failing failing endpoints"
}
report_checks -path_delay min -corner fast -group_path_count 1 -format end

# Worst paths by group
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3

# Fetch loop
# The loop starts at the fetch controller's state and the decision register
# and ends at the window SRAM addresses and the front-end registers. The band
# threshold revision's threshold register feeds the decision too.
set loop_from {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[string match u_fetch_ctrl.* $name] || [string match u_band_sizer.d_* $name] || [string match u_config.band_threshold* $name]} {
        lappend loop_from $register
    }
}
set window_macros [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set window_address [get_pins -of_objects $window_macros -filter "name =~ A_ADDR*"]
puts "report: fetch loop to the window SRAM addresses"
report_checks -path_delay max -corner slow -from $loop_from -to $window_address -fields {fanout cap} -digits 3
puts "report: fetch loop to registers"
report_checks -path_delay max -corner slow -from $loop_from -to [all_registers -data_pins] -digits 3
