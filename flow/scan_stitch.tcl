# Scan chains stitched by location after the first global placement. Each chain holds the flops of
# one clock: chains 0 to 10 core_clk, 11 cfg_clk, 12 to 15 rx_clk0..3, so no lockup latch is needed.
# A chain snakes through its strip of the die in bands of 10 um. A synchronizer's first stage is
# followed by its own second stage, so that its output gains no load beyond that flop and no chain
# ends on it; the nets between the stages are then kept from buffering.
proc scan_chain_plan {} {
  return {core_clk 11 cfg_clk 1 rx_clk0 1 rx_clk1 1 rx_clk2 1 rx_clk3 1}
}

# A register's name without the cell tag that synthesis appends ($_DFF_P_ and the like)
proc scan_register {name} {
  regsub {\$[^$]*$} $name {} register
  return $register
}

# The second stage of a synchronizer whose first stage this is, or ""
proc scan_second_stage {name} {
  set register [scan_register $name]
  if {[regsub {\.stage(\\?\[\d+\\?\])?$} $register {.q\1} second]} { return $second }
  if {[regsub {\.sync_stage_n$} $register {.sync_n} second]} { return $second }
  return ""
}

# Flops grouped into units that stay together in a chain: a first stage with its second stage
proc scan_units {insts} {
  set by_register {}
  foreach inst $insts { dict set by_register [scan_register [$inst getName]] $inst }
  set seconds {}
  foreach inst $insts {
    set second [scan_second_stage [$inst getName]]
    if {$second eq ""} continue
    if {![dict exists $by_register $second]} { error "scan: no second stage for [$inst getName]" }
    dict set seconds [$inst getName] [dict get $by_register $second]
  }
  set followers [lmap inst [dict values $seconds] {$inst getName}]
  set units {}
  foreach inst $insts {
    if {[$inst getName] in $followers} continue
    if {[dict exists $seconds [$inst getName]]} {
      lappend units [list $inst [dict get $seconds [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc scan_keep_stage_nets {} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {set inst} else continue
  }]
  set kept 0
  foreach unit [scan_units $flops] {
    if {[llength $unit] != 2} continue
    lassign $unit first second
    foreach net [list [[$first findITerm QN] getNet] [[$second findITerm D] getNet]] {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "scan: $kept synchronizer nets kept from buffering"
}

proc scan_order {insts chains} {
  set band 10.0
  set placed {}
  foreach unit [scan_units $insts] {
    lassign [[lindex $unit 0] getLocation] x y
    lappend placed [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $unit]
  }
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set rows {}
    foreach item $strip { dict lappend rows [expr {int([lindex $item 1] / $band)}] $item }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -real -index 0 [dict get $rows $row]]
      if {!$forward} { set line [lreverse $line] }
      set forward [expr {!$forward}]
      foreach item $line { lappend ordered {*}[lindex $item 2] }
    }
    lappend result $ordered
  }
  return $result
}

# A net of its own for a scan port. The RTL ties scan outputs low: the port leaves the tie's net,
# and a tie left without loads goes.
proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbNet_destroy $net
    }
  }
  # the net takes the port's name, so that netlists join them without an assignment
  set net [odb::dbNet_create $block $port]
  if {$net eq "NULL"} { error "scan: a net named $port is left on another port" }
  $bterm connect $net
  return $net
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set chain 0
  set report {}
  foreach {clock count} [scan_chain_plan] {
    set insts {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
      lappend insts $inst
    }
    if {[llength $insts] < $count} { error "scan: $clock has [llength $insts] scan flops for $count chains" }
    foreach ordered [scan_order $insts $count] {
      set previous [scan_port_net $block "scan_in\[$chain\]"]
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
      }
      set out_net [scan_port_net $block "scan_out\[$chain\]"]
      set out_bterm [$block findBTerm "scan_out\[$chain\]"]
      $out_bterm disconnect
      if {[llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
      $out_bterm connect $previous
      lappend report [format "chain %d %s %d %s %s" $chain $clock [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
      incr chain
    }
  }

  # every scan flop is on exactly one chain
  set open 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
  }
  puts [join $report "\n"]
  if {$open} { error "scan: $open scan flops are on no chain" }
  set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $out [join $report "\n"]
  close $out
}

stitch_scan_chains
scan_keep_stage_nets
write_def $::env(RESULTS_DIR)/3_1_place_gp_skip_io.def
