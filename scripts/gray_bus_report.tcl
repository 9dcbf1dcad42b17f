# Gray pointer buses of the lane elastic buffers at one corner, settings from the environment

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

proc pin_arrival {pin kind} {
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${kind}_$edge]
    if {$value ne ""} { lappend times [ps $value] }
  }
  if {![llength $times]} { error "no arrival at [get_full_name $pin]" }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

proc clock_names {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [join $names ","]
}

proc gray_bus_report {} {
  lassign [load_design] corner design parasitics
  set spread_limit [setting CHECK_GRAY_SPREAD_PS]
  set delay_limit [setting CHECK_GRAY_DELAY_PS]
  set expected [setting CHECK_GRAY_BUSES]
  set misses {}
  set lines {}
  lappend lines "Gray pointer bus report, corner $corner" "design      $design" "parasitics  $parasitics" \
    "constraints $::env(CHECK_SDC)" ""

  # First synchronizer stages of each buffer's pointer synchronizers, by name in the flat netlist
  set buses {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^(.+)\.(write|read)_pointer_sync\.stage(?:\[(\d+)\])?(?:\$\S*|_reg\S*)?$} $name -> buffer side bit]} continue
    if {$bit eq ""} { set bit 0 }
    dict set buses [list $buffer $side] $bit $cell
  }
  if {[dict size $buses] != $expected} {
    error "found [dict size $buses] pointer synchronizers, expected $expected"
  }

  lappend lines "Per bit, arrival at the synchronizer and delay from the source clock pin (ps)" ""
  lappend lines [format "%-44s %-6s %-10s %-10s %8s %8s %8s" bus bit source destination early late delay]
  set summary {}
  set untreed {}
  foreach key [lsort [dict keys $buses]] {
    lassign $key buffer side
    set bits [dict get $buses $key]
    set bus "$buffer $side pointer"
    if {[dict size $bits] < 2} { lappend misses "$bus has [dict size $bits] bit" }
    set earliest {}
    set latest {}
    set delays {}
    foreach bit [lsort -integer [dict keys $bits]] {
      set sync [dict get $bits $bit]
      set data_pin [get_pins -of_objects $sync -filter "direction == input && is_register_clock == 0"]
      set data_pin [lsearch -all -inline -glob [lmap pin $data_pin {get_full_name $pin}] */D]
      if {[llength $data_pin] != 1} { error "[get_full_name $sync] has no single D pin" }
      set data_pin [get_pins $data_pin]

      # the source must be the buffer's own Gray register of that side, alone
      set sources {}
      foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
        if {[sta::object_type $start] ne "Pin"} {
          lappend sources [get_full_name $start]
          continue
        }
        lappend sources [get_full_name [$start instance]]
      }
      set sources [lsort -unique $sources]
      set expected "$buffer.${side}_gray\[$bit\]"
      if {[llength $sources] != 1 || [string first $expected [lindex $sources 0]] != 0} {
        lappend misses "$bus bit $bit is reached from [join $sources {, }], not from $expected alone"
        continue
      }
      set source_clock_pin [lindex [get_pins -of_objects [get_cells [lindex $sources 0]] -filter "is_register_clock == 1"] 0]
      set sync_clock_pin [lindex [get_pins -of_objects $sync -filter "is_register_clock == 1"] 0]

      # without a tree the arrivals mean nothing
      foreach pin [list $source_clock_pin $sync_clock_pin] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] && [lsearch -exact $untreed [$net getName]] < 0} {
          lappend untreed [$net getName]
          lappend misses "clock [$net getName] has no tree: its port's net reaches [get_full_name $pin]"
        }
      }
      # The clock part of an arrival is taken midway between early and late, so that the derates
      # on the clock path that the bits share do not count as spread between them.
      set launch_early [get_property $source_clock_pin arrival_min_rise]
      set launch_late [get_property $source_clock_pin arrival_max_rise]
      if {$launch_early eq "" || $launch_late eq ""} { error "no clock arrival at [get_full_name $source_clock_pin]" }
      set launch_early [ps $launch_early]
      set launch_late [ps $launch_late]
      set launch [expr {($launch_early + $launch_late) / 2}]
      set delay [expr {[pin_arrival $data_pin max] - $launch_late}]
      set early [expr {$launch + [pin_arrival $data_pin min] - $launch_early}]
      set late [expr {$launch + $delay}]
      lappend earliest $early
      lappend latest $late
      lappend delays $delay
      lappend lines [format "%-44s %-6s %-10s %-10s %8.1f %8.1f %8.1f" $bus $bit \
        [clock_names $source_clock_pin] [clock_names $sync_clock_pin] $early $late $delay]
      if {$delay > $delay_limit} {
        lappend misses [format "%s bit %s: %.1f ps from source to first synchronizer flop, over %s ps" \
          $bus $bit $delay $delay_limit]
      }
    }
    if {[llength $latest] == [dict size $bits]} {
      set spread [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]
      set worst [tcl::mathfunc::max {*}$delays]
      set result PASS
      if {$spread > $spread_limit} {
        set result FAIL
        lappend misses [format "%s spread %.1f ps, over %s ps" $bus $spread $spread_limit]
      }
      if {$worst > $delay_limit} { set result FAIL }
      lappend summary [format "%-44s %4d %10.1f %10.1f  %s" $bus [dict size $bits] $spread $worst $result]
    }
  }

  lappend lines "" "Per bus: spread is the latest late arrival less the earliest early arrival of its bits (ps)" ""
  lappend lines [format "%-44s %4s %10s %10s  %s" bus bits spread delay result]
  lappend lines {*}$summary
  lappend lines "" "Limits: spread $spread_limit ps, source to first synchronizer flop $delay_limit ps" ""
  foreach miss $misses { lappend lines "FAIL: $miss" }
  if {[llength $misses]} {
    lappend lines "gray-bus-report $corner: FAIL, [llength $misses] misses"
  } else {
    lappend lines "gray-bus-report $corner: PASS, [dict size $buses] buses"
  }
  return [list [join $lines "\n"] [llength $misses]]
}

if {[catch {gray_bus_report} outcome]} {
  puts "gray-bus-report: FAIL: $outcome"
  exit 1
}
lassign $outcome text miss_count
set handle [open [setting CHECK_REPORT] w]
puts $handle $text
close $handle
puts $text
exit [expr {$miss_count ? 1 : 0}]
