# Before the clock tree: wire estimates and SRAM clock pins

# The tree is routed on M5 and up, whose resistance is far below the platform's clock wire figure
set_wire_rc -clock -layer M5

# SRAM clock pins come off their nets while the tree is built. Left on, the builder puts the 22
# SRAMs on a tree of their own and clocks them well ahead of the registers around them; they are
# hung on the nearest leaf of the register tree afterwards.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$pin getNet] eq "NULL"} { error "clock tree: [$inst getName] has no net on its clock pin" }
    dict set ::sram_clock_nets [list [$inst getName] [[$pin getMTerm] getName]] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "clock tree: [dict size $::sram_clock_nets] SRAM clock pins taken off their nets"

# Clock gates at the strength of the tree's buffers: the wrapper instantiates the smallest gate,
# whose delay every gated branch would carry
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  incr resized
}
puts "clock tree: $resized clock gates resized to [$gate_master getName]"
