# Scan chains in clock-leaf order, once the tree stands. The chains were stitched by location before
# the tree existed, so neighbours in a chain often sit on different leaves, and a shift path between
# two leaves misses hold at the fast corner by up to their skew. Each chain keeps its flops, its
# ends and its synchronizer pairs; only the order changes, so that the flops of one leaf follow
# each other and a chain changes leaf only where it has to.

proc scan_is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc scan_is_buffer {inst} { regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName] }

# Loads reached from NET through buffers and inverters (the repairs rebuffer with inverter pairs): SI pins of scan flops and scan_out ports, each with the
# pin or port that joins its path to NET
proc scan_reached {net} {
  set found {}
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current entry
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set first [expr {$entry eq "" ? $iterm : $entry}]
      if {[scan_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $first]
      } elseif {[scan_is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue [list $out $first] }
      }
    }
  }
  return $found
}

# The pin where the branch that serves only the scan_out port leaves the shared nets: from the port
# back through buffers and inverters while each net has that one sink. The repairs share buffers
# between scan_out and functional loads of the last flop, and only this branch may move.
proc scan_tail_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {$sinks != 1} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# One chain from its scan_in port: the flops in order and the pin or port that leads to scan_out
proc scan_trace {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set tail ""
  set seen {}
  while {1} {
    set next ""
    foreach item [scan_reached $net] {
      lassign $item kind object entry
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$index\]"} { set tail [scan_tail_pin $object] }
      } elseif {![dict exists $seen [$object getName]]} {
        if {$next ne ""} { error "scan: chain $index forks at [$net getName]" }
        set next $object
      }
    }
    if {$next eq ""} break
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$tail eq ""} {
    error "scan: chain $index does not reach scan_out\[$index\] after [llength $flops] flops, at [$net getName]"
  }
  return [list $flops $tail]
}

# The register, port or gate that drives each functional input pin and output port, through
# buffers and inverters, with the parity of the inverters. Ordering the chains must change none.
proc scan_source {net} {
  set parity 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} { return "[[lindex [$net getBTerms] 0] getName] $parity" }
      return none
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} { return "[$inst getName]/[[$driver getMTerm] getName] $parity" }
    if {[string match *INV* [[$inst getMaster] getName]]} { set parity [expr {1 - $parity}] }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_functional_sources {} {
  set sources {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[scan_is_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [scan_source $net] }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    dict set sources [$bterm getName] [scan_source [$bterm getNet]]
  }
  return $sources
}

proc scan_leaf_order {} {
  set functional [scan_functional_sources]
  set block [ord::get_db_block]
  set chains 0
  set links_before 0
  set links_after 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }

  for {set index 0} {$index < $chains} {incr index} {
    lassign [scan_trace $index] flops tail

    # synchronizer pairs stay together: the second stage hangs on a kept net
    set units {}
    set unit {}
    foreach inst $flops {
      if {[llength $unit] && [[[lindex $unit end] findITerm QN] getNet] eq [[$inst findITerm SI] getNet] \
          && [[[$inst findITerm SI] getNet] isDoNotTouch]} {
        lappend unit $inst
        continue
      }
      if {[llength $unit]} { lappend units $unit }
      set unit [list $inst]
    }
    lappend units $unit

    # leaves in the order that the chain first meets them
    set groups {}
    foreach unit $units {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      dict lappend groups [$leaf getName] $unit
    }
    set ordered {}
    dict for {leaf members} $groups { lappend ordered {*}$members }

    set previous_leaf ""
    foreach unit $units {
      set leaf [[[[lindex $unit 0] findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} { incr links_before }
      set previous_leaf $leaf
    }
    set links_after [expr {$links_after + [dict size $groups]}]

    # stitch again: the head net stays, each unit hangs on the one before, the tail moves
    set head [[[lindex $units 0 0] findITerm SI] getNet]
    set stale {}
    foreach unit $units {
      set si [[lindex $unit 0] findITerm SI]
      set old [$si getNet]
      if {$old ne $head} { dict set stale [$old getName] $old }
      $si disconnect
    }
    set previous $head
    foreach unit $ordered {
      [[lindex $unit 0] findITerm SI] connect $previous
      set previous [[[lindex $unit end] findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous

    # buffers that drove only shift paths are left without loads, and so may the ones before them
    while {[dict size $stale]} {
      set net [lindex [dict values $stale] 0]
      dict unset stale [$net getName]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} continue
      if {[llength [$net getBTerms]]} continue
      if {[llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} continue
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} { dict set stale [$input getName] $input }
    }

    # the chain holds the same flops, in the new order
    lassign [scan_trace $index] check
    if {[llength $check] != [llength $flops]} {
      error "scan: chain $index holds [llength $check] flops after ordering, [llength $flops] before"
    }
  }
  set moved 0
  dict for {pin source} [scan_functional_sources] {
    if {![dict exists $functional $pin] || [dict get $functional $pin] ne $source} {
      if {[incr moved] <= 10} { puts "scan: $pin now driven by $source" }
    }
  }
  if {$moved} { error "scan: ordering the chains moved $moved functional pins" }
  puts "scan: $chains chains in clock-leaf order, leaf changes along the chains $links_before before and $links_after after"
}

scan_leaf_order
