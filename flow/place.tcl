# Anguilla-OCC placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::occ_flow scan.tcl]
source [file join $::occ_flow spares.tcl]
source [file join $::occ_flow ties.tcl]

# Add the spares before stitching, so that their flops join the chains
add_spare_cells

# Stitch the scan chains on the global placement
stitch_scan_chains

# Share the tie cells
share_tie_cells

# Tie the new cells to the supplies, then keep the spare gates
global_connect
keep_spare_gates
