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

swap_scan_flops

# Exceptions that name pins of the replaced flops went with them, so the constraints are read again
read_sdc $::env(IWF_SDC)
