# Cut resistance for extraction. The technology LEF gives the cuts none, so the extracted nets
# missed the via resistance that the platform's estimates and the sign-off's extraction count; the
# cuts take the platform's figures (kilohms there, ohms a cut here).
set rc_script [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_script] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    puts "extraction: $via at [expr {$kohm * 1000.0}] ohm a cut"
  }
}
close $rc_script
