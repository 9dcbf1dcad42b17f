# Constraints of one mode (MODE) at the routed block, with the port budgets resolved against the
# routed tree, as handed to the chip
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_max.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(MODE).sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/iwf_$::env(MODE).sdc
puts "constraints: iwf_$::env(MODE).sdc written"
