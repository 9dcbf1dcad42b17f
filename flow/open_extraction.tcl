# The open extractor on a routed DEF, the same extraction as the sign-off's. The router's own
# extraction read 14% more capacitance than the sign-off's on the median net of run 10's layout, and
# less on some, so repairs and reports were judged on other wires.
proc open_extraction {def spef log} {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
    SET_RC_TCL=$::env(SET_RC_TCL) \
    openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl > $log 2>@1
}
