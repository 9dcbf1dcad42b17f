# Clock-gate enable paths at one corner: the worst setup and hold paths into the enable pins of the
# clock gates, inferred and instantiated. Settings from the environment: CHECK_DEF, CHECK_SPEF,
# CHECK_SDC, CHECK_CORNER (ss or ff), CHECK_REPORT and CHECK_GATE_PATHS (paths to list of each kind).
# A negative slack, a layout without gates or an unread report fails.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

proc ps {value} { expr {[sta::time_ui_sta $value] * 1e12} }

set corner [string toupper [setting CHECK_CORNER]]
if {$corner ni {SS FF}} { error "CHECK_CORNER must be ss or ff" }
set platform [setting FLOW_HOME]/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef [input_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} { read_lef [input_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
foreach lef [lsort [glob $platform/lef/fake*.lef]] { read_lef $lef }
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} { error "no single Liberty file for $group $vt at $corner" }
    read_liberty [lindex $found 0]
  }
}
foreach lib [lsort [glob $lib_dir/fake*.lib]] { read_liberty $lib }
read_def [input_file [setting CHECK_DEF]]
set ::clock_tree_built 1
read_sdc [input_file [setting CHECK_SDC]]
set_propagated_clock [all_clocks]
read_spef [input_file [setting CHECK_SPEF]]

set count [setting CHECK_GATE_PATHS]
set inferred [get_pins -quiet -hierarchical {clockgate$*/ENA}]
set enables [get_pins -quiet -hierarchical */ENA -filter "direction == input"]
set enables [lmap pin $enables {
  if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {set pin} else continue
}]
if {![llength $enables]} { error "no clock-gate enable pins in the layout" }

set lines [list "Clock-gate enable paths, corner $corner" \
  "design      [setting CHECK_DEF]" "parasitics  extracted, [setting CHECK_SPEF]" \
  "constraints [setting CHECK_SDC]" "" \
  "[llength $enables] enable pins, [llength $inferred] of them on gates that synthesis inferred" ""]
set misses {}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no $kind path into the enable pins" }
  lappend lines "Worst $kind paths (ps)" \
    [format "%-9s %s" slack "endpoint <- startpoint"]
  foreach path $paths {
    set slack [ps [get_property $path slack]]
    lappend lines [format "%-9.1f %s <- %s" $slack [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} { lappend misses [format "%s %s slack %.1f ps" $kind [get_full_name [get_property $path endpoint]] $slack] }
  }
  lappend lines ""
}
foreach miss $misses { lappend lines "FAIL: $miss" }
lappend lines [format "gate-enable-report %s: %s" $corner [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]]
set out [open [setting CHECK_REPORT] w]
puts $out [join $lines "\n"]
close $out
puts [lindex $lines end]
