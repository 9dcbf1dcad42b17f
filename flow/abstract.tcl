# Timing model of the routed block at the one corner that this session loads, and its abstract.
# The constraints leave out the ports' driving cell, which would count into every arc of the model,
# and are read after the parasitics, so that the port budgets count from the routed tree.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner [lindex $::env(CORNERS) 0]
read_spef $::env(RESULTS_DIR)/6_final_[dict get {slow max fast min} $corner].spef
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/views_func.sdc
set_propagated_clock [all_clocks]

# the chip adds its own latency up to the clock pins
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name iwf_$corner $::env(RESULTS_DIR)/iwf_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/iwf.lef
puts "abstract: iwf_$corner.lib and iwf.lef written"
