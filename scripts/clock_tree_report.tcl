# Clock insertion, skew and port-register offsets at one corner, settings from the environment

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc input_file {path} {
  if {![file readable $path]} { error "missing input $path" }
  return $path
}

proc ps {value} { expr {[sta::time_ui_sta $value] * 1e12} }

proc load_design {} {
  set corner [string toupper [setting CHECK_CORNER]]
  if {$corner ni {SS FF}} { error "CHECK_CORNER must be ss or ff" }
  set platform [setting FLOW_HOME]/platforms/asap7
  set lib_dir $platform/lib/NLDM

  read_lef [input_file $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} { read_lef [input_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
  foreach lef [lsort [glob $platform/lef/fake*.lef]] { read_lef $lef }

  # one corner a session; the macros have a typical view only
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
      if {[llength $found] != 1} { error "no single Liberty file for $group $vt at $corner" }
      read_liberty [lindex $found 0]
    }
  }
  foreach lib [lsort [glob $lib_dir/fake*.lib]] { read_liberty $lib }

  if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set design [input_file $::env(CHECK_ODB)]
    read_db $design
  } else {
    set design [input_file [setting CHECK_DEF]]
    read_def $design
  }

  # The tree is built, so the constraints' port budgets count from the propagated mean arrival.
  set ::clock_tree_built 1
  read_sdc [input_file [setting CHECK_SDC]]
  set_propagated_clock [all_clocks]

  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [input_file $::env(CHECK_SPEF)]
    set parasitics "extracted, $::env(CHECK_SPEF)"

    # a SPEF of another layout leaves loaded nets without parasitics
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set lines [split [string trim $text] "\n"]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
      error "unparsed parasitic annotation report: [lindex $lines 0]"
    }
    set loaded {}
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    if {[llength $loaded]} {
      error "[llength $loaded] loaded nets have no parasitics in the SPEF, such as the one driven by [lindex $loaded 0]"
    }
  } else {
    source [input_file $platform/setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  return [list $corner $design $parasitics]
}

# Clock sinks: registers and macros, with no clock gate
proc clock_sinks {clock} {
  set sinks {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set gate 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set gate 1 }
      }
      if {$gate} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq ""} { error "no arrival at [get_full_name $pin]" }
      set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
      dict set sinks [get_full_name $cell] [list [get_full_name $pin] \
        [expr {[ps $early] / 2 + [ps $late] / 2 - $edge_time * 1e12}] [[[sta::sta_to_db_inst $cell] getMaster] isBlock]]
    }
  }
  return $sinks
}

proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc clock_tree_report {} {
  lassign [load_design] corner design parasitics
  set skew_limit [setting CHECK_SKEW_PS]
  set insertion_limit [setting CHECK_INSERTION_PS]
  set offset_limit [setting CHECK_PORT_OFFSET_PS]
  set insertion_clocks [setting CHECK_INSERTION_CLOCKS]
  set window_clocks [setting CHECK_WINDOW_CLOCKS]
  set port_groups [setting CHECK_PORT_GROUPS]
  set block [ord::get_db_block]
  set misses {}
  set lines {}
  lappend lines "Clock tree report, corner $corner" "design      $design" "parasitics  $parasitics" \
    "constraints $::env(CHECK_SDC)" ""

  # Per clock: sinks, insertion and skew
  lappend lines "Latency at each sink, midway between early and late arrival (ps)" ""
  lappend lines [format "%-10s %6s %6s %8s %8s %8s %8s %10s %6s" \
    clock sinks macros min mean max skew insertion result]
  set clock_sinks {}
  set cell_clock {}
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set sinks [clock_sinks $clock]
    if {![dict size $sinks]} {
      lappend misses "$clock reaches no register"
      continue
    }
    dict set clock_sinks $clock $sinks

    # a port net that still reaches the sinks directly means no tree was built
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} { error "clock $clock has no port of its name" }
    set port_net [$port getNet]
    set direct 0
    dict for {cell item} $sinks {
      set pin [sta::sta_to_db_pin [get_pins [lindex $item 0]]]
      if {[$pin getNet] eq $port_net} { incr direct }
    }
    if {$direct} { lappend misses "$clock has no tree: $direct sinks hang on the port's net" }

    set latencies [lmap {cell item} $sinks {lindex $item 1}]
    set macros [llength [lsearch -all -exact [lmap {cell item} $sinks {lindex $item 2}] 1]]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    set result PASS
    if {$skew > $skew_limit} {
      set result FAIL
      lappend misses [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
    set insertion -
    if {[matches $clock $insertion_clocks]} {
      set insertion [format %.1f $high]
      if {$high > $insertion_limit} {
        set result FAIL
        lappend misses [format "%s insertion %.1f ps over %s ps" $clock $high $insertion_limit]
      }
    }
    dict for {cell item} $sinks { dict set cell_clock $cell [list $clock [lindex $item 1]] }
    lappend lines [format "%-10s %6d %6d %8.1f %8.1f %8.1f %8.1f %10s %6s" \
      $clock [dict size $sinks] $macros $low $mean $high $skew $insertion $result]
  }
  lappend lines "" "Limits: skew $skew_limit ps within each clock, insertion $insertion_limit ps for $insertion_clocks"

  # Clocks that share one window
  set window {}
  foreach clock $window_clocks {
    if {![dict exists $clock_sinks $clock]} { error "window clock $clock has no sinks" }
    dict for {cell item} [dict get $clock_sinks $clock] { lappend window [lindex $item 1] }
  }
  set spread [expr {[tcl::mathfunc::max {*}$window] - [tcl::mathfunc::min {*}$window]}]
  set result [expr {$spread > $skew_limit ? "FAIL" : "PASS"}]
  if {$result eq "FAIL"} { lappend misses [format "%s window %.1f ps over %s ps" [join $window_clocks " and "] $spread $skew_limit] }
  lappend lines "" [format "One window for %s: %d sinks within %.1f ps, limit %s ps, %s" \
    [join $window_clocks " and "] [llength $window] $spread $skew_limit $result]

  # Port registers against their clock's mean arrival, as the port budgets count
  lappend lines "" "Port registers, offset from the clock's mean register arrival (ps)" ""
  lappend lines [format "%-10s %-10s %9s %8s %8s  %-6s %s" group clock registers mean worst result register]
  foreach group $port_groups {
    set ports [get_ports $group]
    if {![llength $ports]} { error "port group $group matches no port" }
    set pins {}
    set inputs [get_ports $group -filter "direction == input"]
    set outputs [get_ports $group -filter "direction == output"]
    if {[llength $inputs]} { lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only] }
    if {[llength $outputs]} { lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only] }
    set registers {}
    foreach pin $pins {
      if {[sta::object_type $pin] ne "Pin"} continue
      set cell [get_full_name [$pin instance]]
      if {[dict exists $cell_clock $cell]} { dict set registers $cell [dict get $cell_clock $cell] }
    }
    if {![dict size $registers]} {
      lappend misses "port group $group reaches no register"
      continue
    }
    set by_clock {}
    dict for {cell item} $registers { dict lappend by_clock [lindex $item 0] [list $cell [lindex $item 1]] }
    dict for {clock items} $by_clock {
      set mean [ps [mean_clock_arrival $clock]]
      set worst -1
      foreach item $items {
        set offset [expr {abs([lindex $item 1] - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set worst_cell [lindex $item 0]
        }
      }
      set result [expr {$worst > $offset_limit ? "FAIL" : "PASS"}]
      if {$result eq "FAIL"} {
        lappend misses [format "%s register %s is %.1f ps from the %s mean, over %s ps" \
          $group $worst_cell $worst $clock $offset_limit]
      }
      lappend lines [format "%-10s %-10s %9d %8.1f %8.1f  %-6s %s" \
        $group $clock [llength $items] $mean $worst $result $worst_cell]
    }
  }
  lappend lines "" "Limit: $offset_limit ps from the mean"

  lappend lines ""
  foreach miss $misses { lappend lines "FAIL: $miss" }
  if {[llength $misses]} {
    lappend lines "clock-tree-report $corner: FAIL, [llength $misses] misses"
  } else {
    lappend lines "clock-tree-report $corner: PASS"
  }
  return [list [join $lines "\n"] [llength $misses]]
}

if {[catch {clock_tree_report} outcome]} {
  puts "clock-tree-report: FAIL: $outcome"
  exit 1
}
lassign $outcome text miss_count
set handle [open [setting CHECK_REPORT] w]
puts $handle $text
close $handle
puts $text
exit [expr {$miss_count ? 1 : 0}]
