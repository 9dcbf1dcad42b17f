# After the pin placer: every signal pin goes back to the place, layer and edge that it has in the
# pin order of HOLD_PINS (release 1.0's, flow/release-1.0-pins.csv), so that the block's pins stay
# where the top level has them. The placer still runs first, so its regions stay checked.
# Empty HOLD_PINS: nothing is moved.
if {![info exists ::env(HOLD_PINS)] || [string trim $::env(HOLD_PINS)] eq ""} {
  return
}
set hold_file $::env(HOLD_PINS)
set block [ord::get_db_block]
# pin shapes as the placer draws them: 24 x 84 nm across the edge on M5 (north and south) and
# 84 x 24 nm on M4 (east and west)
set hold_size(M5) {0.024 0.084}
set hold_size(M4) {0.084 0.024}
set hold_count 0
set hold_in [open $hold_file]
while {[gets $hold_in line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line] || [string trim $line] eq ""} continue
  lassign [split $line ,] pin interface direction edge layer x y
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "hold_pins: $pin of $hold_file is no pin of the block"
  }
  if {![info exists hold_size($layer)]} {
    error "hold_pins: $pin on $layer, which has no pin shape here"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $hold_size($layer) -placed_status
  set after [$bterm getFirstPinLocation]
  set dx [expr {abs([ord::dbu_to_microns [lindex $after 1]] - $x)}]
  set dy [expr {abs([ord::dbu_to_microns [lindex $after 2]] - $y)}]
  if {$dx > 0.0005 || $dy > 0.0005} {
    error "hold_pins: $pin landed at [ord::dbu_to_microns [lindex $after 1]] [ord::dbu_to_microns [lindex $after 2]], not $x $y"
  }
  incr hold_count
}
close $hold_in
set hold_signal 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr hold_signal }
}
if {$hold_count != $hold_signal} {
  error "hold_pins: $hold_count pins held, but the block has $hold_signal signal pins"
}
puts "hold_pins: $hold_count pins at the places of $hold_file"
