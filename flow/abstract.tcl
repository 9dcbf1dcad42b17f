# Timing model of the routed block in one mode (MODE) at the one corner that this session loads, and
# in the functional mode its abstract.
# The constraints leave out the ports' driving cell, which would count into every arc of the model,
# and are read after the parasitics, so that the port budgets count from the routed tree.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The kit has one set of extraction rules, so the typical corner reads the same parasitics
set corner [lindex $::env(CORNERS) 0]
read_spef $::env(RESULTS_DIR)/6_final_[dict get {slow max typical max fast min} $corner].spef
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc $::env(RESULTS_DIR)/views_$mode.sdc
set_propagated_clock [all_clocks]

# the chip adds its own latency up to the clock pins
set_clock_latency -source 0 [all_clocks]
set name iwf_[dict get {func "" shift shift_} $mode][dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name $name $::env(RESULTS_DIR)/$name.lib
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/iwf.lef
}
puts "abstract: $name.lib written in mode $mode"
