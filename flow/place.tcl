# Anguilla-OCC placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::occ_flow scan.tcl]
source [file join $::occ_flow spares.tcl]
source [file join $::occ_flow ties.tcl]

# Free scan and the reset bypass again, and buffer the two ports that
# buffer_ports skipped under the constants
if {[env_var_equals GPL_TIMING_DRIVEN 1]} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    unset_dont_touch [get_nets {core_rst_sync_n mem_rst_sync_n}]
    buffer_ports -inputs
}

# Add the spares before stitching, so that their flops join the chains
add_spare_cells

# Stitch the scan chains on the global placement
stitch_scan_chains

# Share the tie cells
share_tie_cells

# Tie the new cells to the supplies, then keep the spare gates
global_connect
keep_spare_gates
