# Constraints of one mode (MODE) at the routed block, as handed to the chip. The interface file keeps
# the committed constraints with their comments, and only the mean clock arrival, which needs the
# project's timing helper, is resolved to the register clock pin that stands for it at SS and FF.
# With CONSTRAINTS_CHECK set, the session reads that file back in its place, so that both sessions'
# write_sdc can be compared. The helper propagates every clock as a side effect, so the check does too.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner slow $::env(RESULTS_DIR)/6_final_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_min.spef
set ::clock_tree_built 1

set mode $::env(MODE)
set source $::env(PROJECT_DIR)/constraints/$mode.sdc
set interface $::env(RESULTS_DIR)/iwf_$mode.sdc
if {[info exists ::env(CONSTRAINTS_CHECK)]} {
  read_sdc $interface
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(RESULTS_DIR)/iwf_${mode}_reread.sdc
  puts "constraints: iwf_$mode.sdc read back"
} else {
  read_sdc $source
  set resolved $::env(RESULTS_DIR)/iwf_${mode}_resolved.sdc
  write_sdc -no_timestamp $resolved

  # Reference pin of each clock, as write_sdc names it
  set reference {}
  set file [open $resolved]
  while {[gets $file line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin (\[get_pins \{[^\}]+\}\])} $line -> clock pin]} {
      if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
        error "mode_constraints: $clock has two reference pins"
      }
      dict set reference $clock $pin
    }
  }
  close $file

  # Interface file: the committed constraints, with the helper replaced by the pins found
  set file [open $source]
  set text [read $file]
  close $file
  set helper "source /opt/signoff/sdc.tcl"
  if {[string first $helper $text] < 0} {
    error "mode_constraints: $source does not source the timing helper"
  }
  set lines [list \
    "# Each clock's mean arrival at the routed block's registers, as the register clock pin nearest" \
    "# to it at SS and FF" \
    "proc at_mean_arrival {clock} \{" \
    "  switch -- \$clock \{"]
  dict for {clock pin} $reference {
    lappend lines "    $clock { return \[list -clock $clock -reference_pin $pin\] }"
  }
  lappend lines \
    "  \}" \
    "  error \"at_mean_arrival: no reference pin for \$clock\"" \
    "\}"
  set out [open $interface w]
  puts $out "# iwf, $mode mode at the chip boundary: constraints/$mode.sdc with the mean clock arrival of the"
  puts $out "# final layout. Written by flow/mode_constraints.tcl (make handoff)."
  puts -nonewline $out [string map [list $helper [join $lines \n]] $text]
  close $out
  puts "constraints: iwf_$mode.sdc written, reference pins for [dict keys $reference]"
}
