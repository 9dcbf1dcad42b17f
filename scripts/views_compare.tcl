# Hand-off timing models beside flat timing of the same layout, for a few ports of each interface.
# Figures are in ps from the clock edge at the block's clock pin, taken from the worst path without
# clock uncertainty: setup and hold of an input, latest and earliest clock-to-output of an output.

set ports {
  lane0_data[0]       rx_clk0
  lane1_header[1]     rx_clk1
  lane3_valid         rx_clk3
  m_axis_tready       core_clk
  m_axis_tdata[0]     core_clk
  m_axis_tvalid       core_clk
  s_axil_awvalid      cfg_clk
  s_axil_wdata[31]    cfg_clk
  s_axil_rdata[0]     cfg_clk
  s_axil_arready      cfg_clk
  tu_frame_pulse      core_clk
  tu_frame_number[9]  core_clk
  dl_in[0]            core_clk
  dl_in[263]          core_clk
  dl_out[0]           core_clk
  dl_out[263]         core_clk
}

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc worst {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side]
  if {![llength $ends]} { error "views_compare: no $side path for $args" }
  lindex $ends 0
}

# setup and hold of an input; the data delay runs from the port, past any input delay
proc input_figures {port} {
  set figures {}
  foreach side {max min} {
    set end [worst $side -from [get_ports $port]]
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set capture [$end target_clk_delay]
    if {$side eq "max"} {
      lappend figures [ps [expr {$data + [$end margin] - $capture}]]
    } else {
      lappend figures [ps [expr {$capture + [$end margin] - $data}]]
    }
  }
  return $figures
}

# latest and earliest clock-to-output; every compared clock rises at 0
proc output_figures {port clock} {
  lmap side {max min} { ps [[worst $side -from [get_clocks $clock] -to [get_ports $port]] data_arrival_time] }
}

proc write_figures {ports} {
  set out [open $::env(COMPARE_OUT) w]
  foreach {port clock} $ports {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
      lassign [input_figures $port] first second
      puts $out [list $port $clock setup $first hold $second]
    } else {
      lassign [output_figures $port $clock] first second
      puts $out [list $port $clock c2q_max $first c2q_min $second]
    }
  }
  close $out
}

# Ports of the block, from the netlist's declarations
proc block_ports {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set found {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $text] {
    lappend found $direction $range $name
  }
  return $found
}

switch $::env(COMPARE_SIDE) {
  model {
    # the model under a wrapper, with ideal clocks and the block's drivers and loads at its pins
    foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
    read_liberty $::env(COMPARE_MODEL)
    set declared [block_ports $::env(COMPARE_NETLIST)]
    set wrapper [file rootname $::env(COMPARE_OUT)]_wrapper.v
    set file [open $wrapper w]
    puts $file "module iwf_wrapper ([join [lmap {d r n} $declared {set n}] {, }]);"
    foreach {direction range name} $declared { puts $file "  $direction $range $name;" }
    puts $file "  iwf block ([join [lmap {d r n} $declared {string cat . $n ( $n )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design iwf_wrapper

    create_clock -name core_clk -period 941 [get_ports core_clk]
    create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]
    foreach lane {0 1 2 3} {
      create_clock -name rx_clk$lane -period 2712 [get_ports rx_clk$lane]
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 10 [all_outputs]
    foreach {port clock} $ports {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
      }
    }
    write_figures $ports
  }
  flat {
    # the final netlist with its parasitics and the functional constraints
    foreach lib $::env(COMPARE_LIBS) { read_liberty $lib }
    read_verilog $::env(COMPARE_NETLIST)
    link_design iwf
    read_spef $::env(COMPARE_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    write_figures $ports
  }
  table {
    # both sides at both corners, one row a figure
    set figures {}
    foreach source $::env(COMPARE_FIGURES) {
      regexp {(flat|model)_(ss|ff)} [file tail $source] -> side corner
      set file [open $source]
      while {[gets $file line] >= 0} {
        lassign $line port clock first_name first second_name second
        dict set figures $port clock $clock
        dict set figures $port names [list $first_name $second_name]
        dict set figures $port $side,$corner [list $first $second]
      }
      close $file
    }
    set out [open $::env(COMPARE_OUT) w]
    puts $out "# Hand-off timing model against flat timing (final netlist, parasitics, constraints/func.sdc), in ps"
    puts $out "# from the clock edge at the block's clock pin, without clock uncertainty. Written by scripts/views_compare.tcl."
    set format "%-20s %-9s %-8s %9s %9s %7s %9s %9s %7s"
    puts $out [format $format port clock figure "model SS" "flat SS" diff "model FF" "flat FF" diff]
    dict for {port entry} $figures {
      foreach name [dict get $entry names] index {0 1} {
        set row [list $port [dict get $entry clock] $name]
        foreach corner {ss ff} {
          set model [lindex [dict get $entry model,$corner] $index]
          set flat [lindex [dict get $entry flat,$corner] $index]
          lappend row $model $flat [format %.1f [expr {$model - $flat}]]
        }
        puts $out [format $format {*}$row]
      }
    }
    close $out
  }
  default { error "views_compare: COMPARE_SIDE is model, flat or table" }
}
