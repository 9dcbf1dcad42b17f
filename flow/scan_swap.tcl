# Scan flops in place of the synthesized ones, after the floorplan. Each keeps its instance name
# and nets; SE joins scan_en, and SI stays open until the chains are stitched after placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} { error "scan: port scan_en has no net" }

  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }

  set left 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]} { incr left }
  }
  puts "scan: $swapped flops swapped, $left sequential cells without scan"
}

# Clock gates that synthesis inferred come with their test enable tied low. They open in shift by
# scan_en, as the RTL's own gates do, so that the flops behind them shift; tie cells left without a
# load go. A test enable held by anything but a tie cell is left as it is.
proc open_gates_in_shift {} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set joined 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL"} { error "scan: clock gate [$inst getName] has no net on SE" }
    if {$net eq $scan_en} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    $se disconnect
    $se connect $scan_en
    dict set ties [$net getName] $net
    incr joined
  }
  set removed 0
  dict for {name net} $ties {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: $joined clock gates open in shift by scan_en, $removed tie cells without a load removed"
}

swap_scan_flops
open_gates_in_shift

# Exceptions that name pins of the replaced flops went with them, so the constraints are read again
read_sdc $::env(IWF_SDC)
