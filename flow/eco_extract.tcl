# Anguilla-OCC parasitics for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
set from [expr {[env_var_exists_and_non_empty ECO_FROM] ? $::env(ECO_FROM) : "base"}]
load_design ../$from/5_route.odb ../$from/5_route.sdc

# Extract the routed wires of the source variant
# Extraction rewrites every wire in the database, so this session writes
# only the SPEF and never a database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
puts "eco: wrote $::env(RESULTS_DIR)/5_eco_before.spef from $from"
