# ECO on the routed database: electrical and timing repair on extracted parasitics, routed
# incrementally. Writes the database that the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/open_extraction.tcl

proc extract_both_corners {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  open_extraction $def $spef $::env(LOG_DIR)/5_4_eco_extract_$name.log
  file delete $def
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_figures {label} {
  set figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts [format "eco: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label {*}$figures]
  return $figures
}

# Instances by name with their master and place, to find what the repair touched
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Synchronizer stages that placement pulled apart. The nets between the stages are kept from
# buffering, so the second stage and the inverter ahead of its D move beside the first stage, and
# its clock pin joins the first stage's leaf so that its clock arrival stays as it was. Returns the
# nets whose pins moved or changed.
proc pull_synchronizer_stages {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set touched {}
  set moved 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} continue
    set first [$driver getInst]
    set second ""
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { set second [$iterm getInst] } else { lappend others [$iterm getInst] }
    }
    if {$second eq ""} continue
    lassign [$first getLocation] fx fy
    lassign [$second getLocation] sx sy
    if {abs($fx - $sx) + abs($fy - $sy) <= $limit} continue

    set row [ord::microns_to_dbu 0.27]
    set step [ord::microns_to_dbu 2.0]
    set x $fx
    foreach inst [concat [list $second] $others] {
      set x [expr {$x + $step}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set touched [[$iterm getNet] getName] 1 }
      }
      $inst setLocation $x [expr {$fy + $row}]
    }
    set first_clock [[$first findITerm CLK] getNet]
    set second_clock [$second findITerm CLK]
    if {[$second_clock getNet] ne $first_clock} {
      dict set touched [$first_clock getName] 1
      $second_clock disconnect
      $second_clock connect $first_clock
    }
    incr moved
    puts [format "eco: %s moved beside %s, %.0f um" [$second getName] [$first getName] \
      [ord::dbu_to_microns [expr {abs($fx - $sx) + abs($fy - $sy)}]]]
  }
  puts "eco: $moved synchronizer second stages moved"
  return [dict keys $touched]
}

# Inputs that the repairs left without a buffer get one at the pin, kept from later repairs, since
# every switching port needs one. Returns the nets whose pins changed.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set touched {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "port_buffer_net_$name"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $buffer setDoNotTouch 1
    lappend touched [$net getName] [$inner getName]
    puts "eco: [$bterm getName] buffered at its pin"
  }
  return $touched
}

extract_both_corners 5_4_eco_before
lassign [eco_figures before] setup_wns setup_tns hold_wns hold_tns
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set ::env(SETUP_SLACK_MARGIN) 0

# The functional constraints hold test_mode at 0, and the timer then takes its buffer tree as
# constant and leaves its slews out of repair. Sign-off judges them (the tree switches in test), so
# electrical repair runs with test_mode free.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
}

# Three rounds at most. The first repairs against the extracted wires of nets that it has just moved,
# so further rounds on the routed and extracted result take what misses remain.
foreach round {1 2 3} {
  if {$round > 1} {
    if {$setup_wns >= 0 && $hold_wns >= $hold_margin} break
  }
  set before [cell_state]
  remove_fillers
  global_route -start_incremental
  set touched {}
  if {$round == 1} {
    lappend touched {*}[pull_synchronizer_stages 20]
    lappend touched {*}[buffer_bare_inputs]
  }
  repair_electrical
  if {$setup_wns < 0 || $hold_wns < $hold_margin} { repair_timing_helper }
  detailed_placement
  check_placement -verbose

  # Nets on new, resized or moved cells, and nets that lost a pin, are routed again
  set block [ord::get_db_block]
  set after [cell_state]
  set nets {}
  foreach name $touched { dict set nets $name [$block findNet $name] }
  set changed 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round, $changed cells new, resized or moved, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  extract_both_corners 5_4_eco_round$round
  lassign [eco_figures "round $round"] setup_wns setup_tns hold_wns hold_tns
}
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_electrical.rpt
set_case_analysis 0 [get_ports test_mode]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
