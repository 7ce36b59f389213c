# Anguilla-OCC placement

source [file join [file dirname [info script]] setup.tcl]
source [file join $::occ_flow scan.tcl]

# Stitch the scan chains on the global placement
stitch_scan_chains

# Tie the new buffers to the supplies
global_connect
