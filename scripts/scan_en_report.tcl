# Report of the paths from scan_en on a routed layout: how many scan flop SE pins and clock-gate test
# pins a mode's constraints time, hold by case analysis or leave without a check, their worst setup and
# hold slack, and the delay of the enable tree from the port to the pins. One corner a session. It is
# a report, not a check: the sign-off command's timing judges these paths.
#
# Environment: CHECK_CORNER (ss or ff), CHECK_NETLIST, CHECK_SPEF (the corner's extraction), CHECK_SDC,
# CHECK_REPORT (the report written), PLATFORM_DIR.
set corner [string toupper $::env(CHECK_CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*] 0]
  }
}
foreach lib [lsort [glob $lib_dir/fake*.lib]] { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design iwf
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set lines [list "scan_en report at $corner: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_NETLIST)]"]
proc test_pins {pattern} {
  lmap cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] { get_pins [get_full_name $cell]/SE }
}
foreach {kind pins} [list "scan flop SE" [test_pins SDF*] "clock gate test (SE)" [test_pins ICG*]] {
  set constant 0
  set timed 0
  set unchecked 0
  set worst_setup INF
  set worst_hold INF
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { incr constant }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} { incr unchecked; continue }
    incr timed
    if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} { set worst_hold $hold }
  }
  set format_slack {{value} { expr {$value eq "INF" ? "none" : [format "%.1f ps" $value]} }}
  lappend lines [format "%s pins: %d; held constant by case analysis %d; with a setup or hold check %d; without %d; worst setup %s, worst hold %s" \
    $kind [llength $pins] $constant $timed $unchecked [apply $format_slack $worst_setup] [apply $format_slack $worst_hold]]
}

# the enable tree: delay from the port to each pin past the input delay, over every path end
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    lappend lines "scan_en $side paths: none"
    continue
  }
  set delays [lmap end $ends {
    set path [$end path]
    expr {[sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]}
  }]
  set slacks [lmap end $ends { sta::time_sta_ui [$end slack] }]
  lappend lines [format "scan_en %s paths: %d ends, port to pin %.1f to %.1f ps, slack %.1f to %.1f ps" $side [llength $ends] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}
lappend lines "worst path from scan_en:"
set handle [open $::env(CHECK_REPORT) w]
puts $handle [join $lines "\n"]
close $handle
report_checks -from [get_ports scan_en] -path_delay max -digits 1 >> $::env(CHECK_REPORT)
puts [join $lines "\n"]
