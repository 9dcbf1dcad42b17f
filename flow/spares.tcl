# Spare cells for later metal fixes: a group at each point of a grid over the core, moved off the
# macros, so that every unit (lane front ends, ring channels, middle band, south-east) has one
# within about 40 um. Each group can build a small function: inverters, a buffer, NAND2 and NOR2,
# AOI21 and OAI21, AO22 with an inverter as a mux (the kit has no MUX2), AOI22, and a scan flop.
# RVT throughout, so the SLVT share falls and leakage stays small.
set spare_mix {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set spare_columns {20 92 164 236 308 380 452}
set spare_rows {14 67 154 241 291}

# A point off every macro and its halo, moved sideways to the nearer free side
proc spare_point {x_um y_um} {
  set block [ord::get_db_block]
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set halo [ord::microns_to_dbu 4.0]
  set core [$block getCoreArea]
  for {set tries 0} {$tries < 8} {incr tries} {
    set inside ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} break
    set left [expr {[$inside xMin] - $halo}]
    set right [expr {[$inside xMax] + $halo}]
    if {($x - $left < $right - $x && $left > [$core xMin]) || $right >= [$core xMax]} {
      set x [expr {$left - 1}]
    } else {
      set x [expr {$right + 1}]
    }
  }
  return [list $x $y]
}

# Gate inputs on the group's tie cell, gates kept from repair; the flop stays free (the tree builder
# stops on a kept flop) and joins a nearby leaf and chain
proc seed_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spares {}
  set group 0
  foreach y_um $::spare_rows {
    foreach x_um $::spare_columns {
      lassign [spare_point $x_um $y_um] x y
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
      set low [odb::dbNet_create $block "spare_${group}_low"]
      [$tie findITerm L] connect $low
      $tie setDoNotTouch 1
      lappend spares $tie
      set index 0
      foreach master $::spare_mix {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$index"]
        incr index
        lappend spares $inst
        if {[string match SDFH* $master]} {
          [$inst findITerm D] connect $low
          [$inst findITerm QN] connect [odb::dbNet_create $block "spare_${group}_q"]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          join_neighbour [list $inst] $x $y ""
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
      $low setDoNotTouch 1
      foreach inst [lrange $spares end-[llength $::spare_mix] end] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      incr group
    }
  }
  lappend ::eco_new_cells {*}$spares
  puts "eco: $group spare groups of [llength $::spare_mix] cells and a tie cell, [llength $spares] cells"
  return $spares
}
