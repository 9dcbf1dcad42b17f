# Scan shift mode of iwf, in ps and fF. The tester drives every clock port at 250 MHz.

# Clocks
set shift_period 4000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $shift_period [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: scan flops take their scan input, clock gates are open and reset synchronizers pass
# the reset inputs straight through
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates: the SRAM and register-file views are typical-only, so they get twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Every port has 40% of the period on its own clock
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $shift_period}]
proc shift_budget {launch budget ports} {
  foreach direction {input output} {
    set these [get_ports -quiet -filter "direction == $direction" $ports]
    if {![llength $these]} continue
    set_${direction}_delay {*}$launch -max $budget $these
    set_${direction}_delay {*}$launch -min 0 $these
  }
}
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Lanes
foreach lane {0 1 2 3} {
  shift_budget [at_mean_arrival rx_clk$lane] $budget [get_ports "lane${lane}_*"]
}

# Core ports. The lane resets count from core_clk too: each also feeds its copy on the core side,
# whose tree is the latest, so against their own lane clock its release missed removal there.
shift_budget $core $budget [get_ports {m_axis_* dl_in* dl_out* tu_* core_rst_n rx_rst_n* scan_en test_mode}]

# Configuration ports
shift_budget $cfg $budget [get_ports {s_axil_* irq cfg_rst_n}]

# Scan chains: 0 to 10 on core_clk, 11 on cfg_clk, 12 to 15 on rx_clk0..3
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain <= 10} {
    set launch $core
  } elseif {$chain == 11} {
    set launch $cfg
  } else {
    set launch [at_mean_arrival rx_clk[expr {$chain - 12}]]
  }
  shift_budget $launch $budget [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]
}

# Lane crossings
# The lane clocks keep trees of their own in shift, so the crossings keep the form that they have in
# the functional mode: a bound of one shift period without clock latency and no hold check. No
# chain crosses a domain, and while scan enable is high no register takes its functional input.
foreach lane {0 1 2 3} {
  foreach {from to} [list rx_clk$lane core_clk core_clk rx_clk$lane cfg_clk rx_clk$lane] {
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
