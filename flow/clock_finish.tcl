# After the clock tree: SRAM clock pins, constraints at the built tree, repair at both corners

# Nets below NET, through the tree's buffers, that drive flip-flops
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } elseif {[string match *DF* $master]} {
        incr flops
      }
    }
    if {$flops} { lappend leaves $current }
  }
  return $leaves
}

# Leaves for the SRAMs of a gated tree: nets below the root, through the tree's buffers, that drive
# flip-flops or the clock gates that synthesis inferred (clockgate$*), and that arrive at the slow
# corner no earlier than SRAM_CLOCK_LEAD ps before the median flip-flop leaf and no later than
# SRAM_CLOCK_WINDOW ps after it. Around the ring SRAMs nearly every register stands behind a gate,
# so the nets that feed the gates are the nearest leaves; they arrive a gate's delay ahead of the
# registers, which the SRAMs' 50 ps hold time on their inputs welcomes. The bounds keep out nets
# high in the tree (an SRAM hung there widened the skew to 98 ps in a trial) and late ones (which
# needed hold cells on the write data). The bounds widen until a leaf is in them.
proc timed_leaves {root} {
  estimate_parasitics -placement
  set flop_arrivals {}
  set candidates {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set flops 0
    set gates 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } elseif {[string match *DF* $master]} {
        incr flops
      } elseif {[string match ICG* $master] && [string match {clockgate$*} [$inst getName]]} {
        incr gates
      }
    }
    if {!$flops && !$gates} continue
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    if {$flops} { lappend flop_arrivals $arrival }
    lappend candidates [list $current $arrival]
  }
  if {![llength $flop_arrivals]} { return [lmap item $candidates { lindex $item 0 }] }
  set sorted [lsort -real $flop_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set lead $::env(SRAM_CLOCK_LEAD)
  set late $::env(SRAM_CLOCK_WINDOW)
  while {$lead < 1000} {
    set kept [lmap item $candidates {
      set arrival [lindex $item 1]
      if {$arrival >= $median - $lead && $arrival <= $median + $late} { lindex $item 0 } else continue
    }]
    if {[llength $kept]} { return $kept }
    set lead [expr {$lead * 2}]
    set late [expr {$late * 2}]
  }
  return {}
}

# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the net that feeds the
# nearest register leaf of its clock, so that it is clocked with the registers around it.
# SRAM_CLOCK_LEAF = timed takes the nearest of the leaves that timed_leaves keeps.
proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  set pins_of {}
  dict for {key net_name} $::sram_clock_nets { dict lappend pins_of [lindex $key 0] [list [lindex $key 1] $net_name] }
  set index 0
  dict for {name pins} $pins_of {
    set inst [$block findInst $name]
    set net_name [lindex $pins 0 1]
    set root [$block findNet $net_name]
    if {$root eq "NULL"} { error "clock tree: net $net_name of SRAM $name is gone" }
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found x y
    set best ""
    set best_distance 0
    if {$::env(SRAM_CLOCK_LEAF) eq "timed"} {
      set leaves [timed_leaves $root]
    } else {
      set leaves [clock_leaves $root]
    }
    foreach leaf $leaves {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "clock tree: no leaf of $net_name for SRAM $name" }
    set leaf_buffer [$best getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    # beside the pin edge, clear of the macro's keep-out
    set box [$inst getBBox]
    set step [ord::microns_to_dbu 3.0]
    set bx [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step : [$box xMax] + $step}]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buffer_$index"]
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach item $pins { [$inst findITerm [lindex $item 0]] connect $net }
    puts [format "clock tree: %s on sram_clock_buffer_%d beside leaf %s" $name $index [$leaf_buffer getName]]
    incr index
  }
}

# The core_clk trunk from its port: at each level the buffer whose branch leads nearest to X Y
proc core_trunk {x y} {
  set trunk {}
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  while {1} {
    set next ""
    set best 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$next eq "" || $distance < $best} {
        set next $inst
        set best $distance
      }
    }
    if {$next eq ""} break
    lappend trunk $next
    set net [[$next findITerm Y] getNet]
  }
  return $trunk
}

# Rising arrival at PIN at CORNER, midway between early and late (ps)
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock tree: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Mean register arrival of CLOCK at CORNER, over at most about 600 of its registers
proc clock_mean {clock corner} {
  set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 600)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [clock_arrival [lindex $pins $i] $corner]}]
    incr count
  }
  expr {$sum / $count}
}

# core_clk mean arrival less cfg_clk's, at each corner
proc window_gaps {} {
  estimate_parasitics -placement
  lmap corner {slow fast} { expr {[clock_mean core_clk $corner] - [clock_mean cfg_clk $corner]} }
}

# cfg_clk gets copies of the first COUNT buffers of the core trunk toward the cfg registers, each
# beside its original and of its size, so that the two clocks see the same cells and wires and
# track across corners
proc repeat_core_trunk {count} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  set loads [$port_net getITerms]
  set xs 0
  set ys 0
  set sinks 0
  foreach pin [all_registers -clock cfg_clk -clock_pins] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    incr xs $px
    incr ys $py
    incr sinks
  }
  set trunk [lrange [core_trunk [expr {$xs / $sinks}] [expr {$ys / $sinks}]] 0 [expr {$count - 1}]]
  set net $port_net
  set row [ord::microns_to_dbu 0.27]
  set index 0
  foreach original $trunk {
    set copy [odb::dbInst_create $block [$original getMaster] "cfg_trunk_buffer_$index"]
    lassign [$original getLocation] bx by
    $copy setLocation $bx [expr {$by + $row}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create $block "cfg_trunk_net_$index"]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $index
}

# Takes the copies out again
proc remove_core_trunk_copy {count} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk] getNet]
  set last [$block findNet "cfg_trunk_net_[expr {$count - 1}]"]
  set loads [$last getITerms]
  foreach iterm $loads {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$block findInst "cfg_trunk_buffer_$index"]
    odb::dbNet_destroy [$block findNet "cfg_trunk_net_$index"]
  }
}

# The number of copies is taken from the delay of one trunk stage at the slow corner, and then
# moved by one where that brings both corners nearer
proc balance_cfg_clock {} {
  set gaps [window_gaps]
  puts [format "clock tree: core_clk mean less cfg_clk mean %.1f ps slow, %.1f ps fast" {*}$gaps]
  set trunk [core_trunk 0 0]
  if {[lindex $gaps 0] <= 0 || [llength $trunk] < 2} return
  set stage [expr {[clock_arrival [get_pins [[lindex $trunk 1] getName]/A] slow] - \
    [clock_arrival [get_pins [[lindex $trunk 0] getName]/A] slow]}]
  set count [expr {max(1, round([lindex $gaps 0] / $stage))}]
  set best ""
  foreach try [list $count [expr {$count + 1}] [expr {$count - 1}]] {
    if {$try < 1} continue
    set added [repeat_core_trunk $try]
    set gaps [window_gaps]
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
    puts [format "clock tree: cfg_clk with %d trunk copies, gap %.1f ps slow, %.1f ps fast" $added {*}$gaps]
    remove_core_trunk_copy $added
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $added $worst] }
  }
  repeat_core_trunk [lindex $best 0]
  puts [format "clock tree: cfg_clk repeats %d buffers of the core trunk, %.1f ps from it at worst" {*}$best]
}

hang_sram_clocks
balance_cfg_clock
source $::env(FLOW_DIR)/scan_leaf_order.tcl

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(IWF_SDC)

# Shift-mode hold: with scan_en free the scan paths are timed beside the functional ones. Its own
# setup is left to the shift mode (4 ns, 40% of it at the port), since at the functional period
# the 46,000 scan enable pins would count as misses.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Shift-mode budgets of the paths from the reset inputs to the handshake outputs. In shift the reset
# synchronizers pass their input straight through, and both ports take 40% of the 4 ns period, which
# leaves 680 ps for the path against 941 or 1,882 ps in the functional mode. Given here, the tree and
# global-route repairs meet them on estimates, and the routed ECO does not meet them first.
set shift_path [expr {4000 - 120 - 2 * 1600}]
set_max_delay [expr {$shift_path + 420}] -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports -filter "direction == output" m_axis_*]
set_max_delay [expr {$shift_path + 1030}] -ignore_clock_latency -from [get_ports cfg_rst_n] \
  -to [get_ports -filter "direction == output" {s_axil_* irq}]

# Shift-mode removal of cfg_rst_n. In shift the reset synchronizers pass their input straight
# through, and cfg_rst_n counts from the cfg_clk mean arrival with no delay at the minimum, while
# its copy for the timing input is clocked by core_clk, whose leaves there come about 70 ps later
# at SS. The functional mode checks no removal on reset inputs, so run 11 met its other paths and
# missed this one by 1.5 ps at SS. The bound is that offset and the hold uncertainty, with margin;
# the timer adds the flop's removal time. SHIFT_REMOVAL_PORTS names the reset inputs so bounded and
# SHIFT_REMOVAL_CLOCKS the domains whose reset pins they bound: cfg_rst_n into core_clk in release
# 1.0. Release 1.1 adds core_rst_n and rx_rst_n*, whose core-domain synchronizers a trial layout
# clocked 30 ps after the core_clk mean (shift-mode removal -10 ps at FF), and cfg_clk, whose
# synchronizer on cfg_rst_n missed by 2.9 ps at FF in run 20.
set removal_pins [all_registers -clock $::env(SHIFT_REMOVAL_CLOCKS) -async_pins]
foreach port $::env(SHIFT_REMOVAL_PORTS) {
  unset_path_exceptions -hold -from [get_ports $port]
  set_min_delay 80 -ignore_clock_latency -from [get_ports $port] -to $removal_pins
}

# Hold repair may use the delay cells, which the earlier stages leave out with the other small cells
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $::env(REPORTS_DIR)/cts_skew.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -group_path_count 3 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/cts_paths_$corner.rpt
}
write_def $::env(RESULTS_DIR)/4_cts.def
