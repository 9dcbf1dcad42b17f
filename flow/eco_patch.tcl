# Functional ECO of release 1.2 on release 1.1's routed database: the elastic buffers' new flush
# handshake from flow/eco_cones.py's patch, spare cells, incremental placement and routing, and
# repair of what the patch reaches. Writes the database that the final stage reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/open_extraction.tcl
source $::env(FLOW_DIR)/spares.tcl

proc extract_both_corners {name} {
  set def $::env(RESULTS_DIR)/$name.def
  set spef $::env(RESULTS_DIR)/$name.spef
  write_def $def
  open_extraction $def $spef $::env(LOG_DIR)/eco_extract_$name.log
  file delete $def
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_figures {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $setup \
    [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
  return [list $setup $hold]
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::eco_touched [$net getName] 1 }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Database names escape the brackets of register names
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc plain_name {name} { string map {\\ {}} $name }

# A net of the patch: an existing pin, a port, a constant, or a net of a copied cell
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no cell $name in the layout" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} [plain_name $name] _]_[string tolower $pin]"]
        [$inst findITerm $pin] connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} { error "eco: port $name has no net" }
      return $net
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::eco_ties]"]
      set net [odb::dbNet_create $block "eco_tie_net_$::eco_ties"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::eco_new_cells $tie
      return $net
    }
    new {
      # nets never take a cell's name, which a netlist cannot hold
      set net_name "eco_net_[string trim $name _]"
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# The patch: copied cells, new registers, rewired register inputs and moved loads
proc apply_patch {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle

  foreach line $lines {
    switch [lindex $line 0] {
      register {
        lassign $line - name master clock data
        # the scan twin of the synthesized flop, as the scan swap chose it
        regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name $name]]
        set output [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} $name {}] _]_qn"]
        [$inst findITerm QN] connect $output
        lappend ::eco_new_cells $inst
        lappend ::eco_new_registers [list $inst $clock]
      }
      cell {
        lassign $line - name master pins
        set cell_name "eco_[string trim $name _]"
        if {[string is digit [string trim $name _]]} { set cell_name "eco_cell_[string trim $name _]" }
        set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
        lappend ::eco_new_cells $inst
        dict set ::eco_cell_pins $inst $pins
      }
    }
  }
  foreach inst $::eco_new_cells {
    if {![dict exists $::eco_cell_pins $inst]} continue
    foreach {pin reference} [dict get $::eco_cell_pins $inst] {
      set net [patch_net $reference]
      [$inst findITerm $pin] connect $net
      touch $net
    }
  }

  set rewired 0
  set moved 0
  foreach line $lines {
    switch [lindex $line 0] {
      register {
        lassign $line - name master clock data
        move_pin [[$block findInst $name] findITerm D] [patch_net $data]
      }
      input {
        lassign $line - name pin reference
        set iterm [[$block findInst $name] findITerm $pin]
        lappend ::eco_orphans [$iterm getNet]
        move_pin $iterm [patch_net $reference]
        incr rewired
      }
      loads {
        lassign $line - name pin reference
        set old [[[$block findInst $name] findITerm $pin] getNet]
        set target [patch_net $reference]
        if {[llength [$old getBTerms]]} { error "eco: net [$old getName] drives a port" }
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} { move_pin $iterm $target; incr moved }
        }
        lappend ::eco_orphans $old
      }
    }
  }
  set renamed 0
  foreach line $lines {
    if {[lindex $line 0] ne "rename"} continue
    lassign $line - name new_name
    [$block findInst $name] rename [db_name $new_name]
    dict set ::eco_renamed [db_name $new_name] [db_name $name]
    incr renamed
  }
  puts "eco: [llength $::eco_new_cells] cells and registers added, $rewired register inputs rewired, $moved loads moved, $renamed registers renamed"
}

# Cells left without loads go, and the cells that fed only them, back to the registers
proc sweep_dead_logic {} {
  set block [ord::get_db_block]
  set removed {}
  set queue [lmap net $::eco_orphans {if {$net ne "NULL"} {$net getName} else continue}]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] \
        || [string match ICG* [$master getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset ::eco_touched [$net getName]
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
  }
  puts "eco: [llength $removed] cells without loads removed"
  return $removed
}

# The clock port that a clock net comes from through the tree's buffers, or "" behind a gate
proc clock_root {net} {
  while {1} {
    if {[dict exists $::clock_roots [$net getName]]} { return [dict get $::clock_roots [$net getName]] }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set ::clock_roots {}

# Flops of one clock near a point, nearest first: those on a leaf of the free tree, whose scan input
# does not hang on a kept synchronizer net
proc scan_flops {} {
  if {![info exists ::scan_flops]} {
    set ::scan_flops [lmap inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {set inst} else continue
    }]
  }
  return $::scan_flops
}

proc nearby_flops {x y clock radius_um} {
  set radius [ord::microns_to_dbu $radius_um]
  set found {}
  foreach inst [scan_flops] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance > $radius} continue
    set leaf [[$inst findITerm CLK] getNet]
    set scan [[$inst findITerm SI] getNet]
    if {$leaf eq "NULL" || $scan eq "NULL" || [$scan isDoNotTouch]} continue
    if {![dict exists $::clock_roots [$leaf getName]]} { dict set ::clock_roots [$leaf getName] [clock_root $leaf] }
    set root [dict get $::clock_roots [$leaf getName]]
    if {$root eq "" || ($clock ne "" && $root ne $clock)} continue
    lappend found [list $distance $inst]
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# A flop (or a synchronizer's two stages) joins the clock leaf and the scan_en net of a nearby flop
# of its clock, and enters that flop's chain just ahead of it. Returns the neighbour.
proc join_neighbour {unit x y clock} {
  foreach radius {15 40 120 500} {
    set near [nearby_flops $x $y $clock $radius]
    if {[llength $near]} break
  }
  if {![llength $near]} { error "eco: no flop of $clock near [[lindex $unit 0] getName]" }
  set neighbour [lindex $near 0]
  set leaf [[$neighbour findITerm CLK] getNet]
  set enable [[$neighbour findITerm SE] getNet]
  foreach inst $unit {
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
  }
  touch $leaf
  touch $enable

  # chain: ... -> first -> (second) -> neighbour
  set scan_in [$neighbour findITerm SI]
  set previous [$scan_in getNet]
  foreach inst $unit {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  move_pin $scan_in $previous
  return $neighbour
}

# New registers: each synchronizer stage with its second stage, the rest alone, beside the register
# of the same clock whose name they share most of
proc join_new_registers {} {
  set block [ord::get_db_block]
  set by_name {}
  foreach item $::eco_new_registers {
    lassign $item inst clock
    dict set by_name [plain_name [$inst getName]] $item
  }
  set seconds {}
  dict for {name item} $by_name {
    if {[regsub {\.stage(\[\d+\]\$)} $name {.q\1} second] && [dict exists $by_name $second]} {
      dict set seconds $name $second
    }
  }
  set followers [dict values $seconds]
  set new {}
  foreach inst $::eco_new_cells { dict set new $inst 1 }
  dict for {name item} $by_name {
    if {$name in $followers} continue
    lassign $item inst clock
    set unit [list $inst]
    if {[dict exists $seconds $name]} {
      set second [lindex [dict get $by_name [dict get $seconds $name]] 0]
      lappend unit $second
    }

    # place beside the existing register of this clock whose name shares the most with it
    set best ""
    set best_length -1
    regsub {\$.*$} $name {} register
    foreach other [scan_flops] {
      if {[dict exists $new $other]} continue
      set other_name [plain_name [$other getName]]
      if {[string first "[lindex [split $register .] 0]." $other_name] != 0} continue
      set length 0
      while {$length < [string length $register] && [string index $register $length] eq [string index $other_name $length]} {
        incr length
      }
      if {$length <= $best_length} continue
      set root [clock_root [[$other findITerm CLK] getNet]]
      if {$root ne $clock} continue
      set best $other
      set best_length $length
    }
    if {$best eq ""} { error "eco: no register of $clock for $name" }
    lassign [$best getLocation] x y
    set offset 0
    foreach member $unit {
      $member setLocation [expr {$x + $offset}] $y
      $member setPlacementStatus PLACED
      incr offset [ord::microns_to_dbu 1.5]
      # the elastic buffer's fence holds its pointer, handshake and synchronizer flops
      if {[$best getGroup] ne "NULL" && [regexp {\.(write|read)_(gray|binary|flush|ack)|_sync\.|_to_(write|read)\.} $name]} {
        [$best getGroup] addInst $member
      }
    }
    set neighbour [join_neighbour $unit $x $y $clock]
    # the stages' nets are kept from buffering, as the stitch keeps them
    if {[llength $unit] == 2} {
      [[$inst findITerm QN] getNet] setDoNotTouch 1
      [[[lindex $unit 1] findITerm D] getNet] setDoNotTouch 1
    }
    puts "eco: [join [lmap member $unit {plain_name [$member getName]}] { and }] on $clock leaf [[[$neighbour findITerm CLK] getNet] getName], ahead of [plain_name [$neighbour getName]] in its chain"
  }
}

# New cells start at the middle of the placed cells that they connect to, by their small nets
# first: a wide net would pull them toward far loads
proc place_new_cells {} {
  foreach {pass widest} {1 8 2 8 3 8 4 40} {
    foreach inst $::eco_new_cells {
      if {[$inst getPlacementStatus] ne "NONE" && ($pass == 1 || $pass == 4)} continue
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
          lassign [$peer getLocation] px py
          incr xs $px
          incr ys $py
          incr count
        }
      }
      if {!$count} continue
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::eco_new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: no place for [$inst getName]" }
  }
}

# Only cells that the start layout lacks move: the others are locked while the placer legalizes
proc legalize_new_cells {start} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
  check_placement -verbose
}

# Scan chains as they now stand, in the stitch's format, clocks from release 1.1's list
proc write_scan_chains {release_list path} {
  set block [ord::get_db_block]
  set clocks {}
  set handle [open $release_list]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] >= 3} { dict set clocks [lindex $line 1] [lindex $line 2] }
  }
  close $handle
  set report {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
      set next ""
      set queue [list $net]
      while {[llength $queue] && $next eq ""} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            set next $inst
            break
          }
          if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
      }
      if {$next eq ""} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    }
    lappend report [format "chain %d %s %d %s %s" $index [dict get $clocks $index] [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  set handle [open $path w]
  puts $handle [join $report "\n"]
  close $handle
  puts [join $report "\n"]
}

# Parasitics of the start layout, for the figures before the ECO
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_START_SPEF) }
lassign [eco_figures before] setup_wns hold_wns
set ::eco_touched {}
set ::eco_orphans {}
set ::eco_new_cells {}
set ::eco_new_registers {}
set ::eco_cell_pins {}
set ::eco_ties 0
set start [cell_state]

# Patch, dead logic, new registers into their clock trees and chains, spares
remove_fillers
global_route -start_incremental
set ::eco_renamed {}
apply_patch $::env(ECO_PATCH)
# a renamed register stays where it stands
dict for {new_name name} $::eco_renamed { dict set start $new_name [dict get $start $name] }
set removed [sweep_dead_logic]
join_new_registers
place_new_cells
set spares [seed_spares]
legalize_new_cells $start

# Nets whose pins were added, removed or moved are routed again
proc reroute_touched {before label} {
  set block [ord::get_db_block]
  set after [cell_state]
  set changed 0
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] { touch [$iterm getNet] }
  }
  set nets 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr nets
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $label, $changed cells new, resized or moved, $nets nets routed again"
  set ::eco_touched {}
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$label.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
reroute_touched $start patch

extract_both_corners eco_patch
lassign [eco_figures patch] setup_wns hold_wns

# Repair rounds on the extracted layout, as the routed ECO of release 1.1 runs them. Setup is
# repaired to 10 ps: this extraction read a path of the patch 1.4 ps better than sign-off does.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_margin 10
set ::env(SETUP_SLACK_MARGIN) $setup_margin
foreach round {1 2 3} {
  if {$setup_wns >= $setup_margin && $hold_wns >= $hold_margin} break
  set before [cell_state]
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
  # Setup or hold only as it misses: hold repair also pads endpoints that meet it narrowly, across
  # the whole block, which the ECO leaves alone
  if {$setup_wns < $setup_margin} { repair_timing_helper -setup }
  if {$hold_wns < $hold_margin} { repair_timing_helper -hold }
  legalize_new_cells $start
  reroute_touched $before "round_$round"
  extract_both_corners eco_round$round
  lassign [eco_figures "round $round"] setup_wns hold_wns
}
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical.rpt
set_case_analysis 0 [get_ports test_mode]

# Records for the frozen check and the scan shift check
set handle [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle
write_scan_chains $::env(ECO_START_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
puts "eco: [llength $removed] cells removed, [llength $spares] spare cells"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
