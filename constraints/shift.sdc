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

# Test mode: the reset synchronizers pass the reset inputs straight through. scan_en is left free, so
# that its paths to every scan flop's SE pin and every clock gate's test pin are timed within its
# budget, and the capture paths are timed at the shift period beside the shift paths.
set_case_analysis 1 [get_ports test_mode]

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

# Scan enable
# scan_en reaches the registers and clock gates of every domain, and the tester switches it once
# against all clocks, which it drives in phase. The core copy of its budget above times the core_clk
# and cfg_clk pins, and each lane adds a copy from its own clock's mean arrival, which times that
# lane's pins; both with setup and hold, and with the trees' latency.
foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$lane_clock -max $budget -add_delay [get_ports scan_en]
  set_input_delay {*}$lane_clock -min 0 -add_delay [get_ports scan_en]
}
# A copy also reaches the pins of the other domains, whose own copy times them. Between a lane and
# core_clk or cfg_clk, and between two lanes, which the lane crossings below leave unrelated, such a
# path keeps a bound without clock latency and no hold check, as a crossing does: two shift periods,
# since without the capture tree's latency one period would judge the pin against an edge before its
# own clock's (core_clk's copy missed it by 14.7 ps at SS on release 1.1's layout).
set scan_en_bound [expr {2 * $shift_period}]
set_max_delay $scan_en_bound -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] \
  -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] \
  -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
foreach lane {0 1 2 3} {
  set others [lsearch -all -inline -not -exact {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} rx_clk$lane]
  set_max_delay $scan_en_bound -ignore_clock_latency -from [get_clocks rx_clk$lane] -through [get_ports scan_en] \
    -to [get_clocks $others]
  set_false_path -hold -from [get_clocks rx_clk$lane] -through [get_ports scan_en] -to [get_clocks $others]
}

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
# chain crosses a domain, so only capture paths and the copies of scan_en's budget cross.
foreach lane {0 1 2 3} {
  foreach {from to} [list rx_clk$lane core_clk core_clk rx_clk$lane cfg_clk rx_clk$lane] {
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
