# Placed design: checks that stop the flow, timing and cell figures, and the views for the
# sign-off and equivalence steps. Runs after detailed placement.
proc placed_report {} {
  set block [ord::get_db_block]
  set faults {}
  set lines {}

  # Constraints that match nothing: the committed SDC is read again with each query checked
  set ::sdc_unmatched {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc ::$query args [format {
      set found [::checked_%1$s {*}$args]
      if {[llength $found] == 0} { lappend ::sdc_unmatched "%1$s $args" }
      return $found
    } $query]
  }
  source $::env(IWF_SDC)
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  foreach query $::sdc_unmatched { lappend faults "constraint matches nothing: $query" }

  # Unconstrained endpoints and unclocked registers
  with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
  foreach line [split $setup_text "\n"] {
    if {[regexp -nocase {warning|unconstrained|no clock} $line]} { lappend faults "constraints: [string trim $line]" }
  }

  # Macros: placed, fixed in place, inside the core, on the grid and apart
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Supplies: every supply pin on its net, and each net's grid joined
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supply
        if {$open_supply <= 5} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
      }
    }
  }
  if {$open_supply > 5} { lappend faults "[expr {$open_supply - 5}] more open supply pins" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
      lappend faults "supply $net: $message"
    }
  }

  # Timing at placement, ideal clocks, with scan flops, clock gates, derates and uncertainty
  estimate_parasitics -placement
  lappend lines [format "setup wns %.1f ps tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  lappend lines [format "hold wns %.1f ps tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/placed_setup.rpt
  report_checks -path_delay max -format end -group_path_count 100 > $::env(REPORTS_DIR)/placed_setup_ends.rpt

  # Cells and threshold flavours (taps and fill aside)
  set counts {L 0 R 0 SL 0}
  set cells 0
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isSequential]} { incr flops }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
  }
  lappend lines [format "cells %d area %.0f um2 sequential %d" $cells $area $flops]
  lappend lines [format "vt LVT %d RVT %d SLVT %d slvt_share %.1f%%" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  lappend lines [format "placed core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

  foreach fault $faults { lappend lines "check failed: $fault" }
  lappend lines [expr {[llength $faults] ? "check FAIL [llength $faults]" : "check PASS"}]
  set out [open $::env(REPORTS_DIR)/placed.txt w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]

  write_def $::env(RESULTS_DIR)/3_place.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS_DIR)/3_place.v
  if {[llength $faults]} { error "placed design: [llength $faults] checks failed" }
}

placed_report
