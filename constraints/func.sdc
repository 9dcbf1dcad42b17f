# Functional mode of iwf, in ps and fF

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 1882 -waveform {0 941} [get_ports cfg_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 2712 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cfg_clk]
set_clock_uncertainty -setup 81.4 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs are held at 0 in functional mode: scan flops take their data input, clock gates
# follow their enables and reset synchronizers are in use
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Lanes, north
# The PHY launches on the clock that it drives into the block, so the lane budgets count from the
# rx_clk edge at the pin, with the whole tree's insertion on the capture side.
foreach lane {0 1 2 3} {
  set lane_ports [get_ports "lane${lane}_*"]
  set_input_delay -clock rx_clk$lane -max 1100 $lane_ports
  set_input_delay -clock rx_clk$lane -min 150 $lane_ports
}

# eCPRI stream, south-east
set_input_delay {*}$core -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 420 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]

# Downlink pass-through, south in and north out
set_input_delay {*}$core -max 330 [get_ports dl_in*]
set_input_delay {*}$core -min 0 [get_ports dl_in*]
set_output_delay {*}$core -max 330 [get_ports dl_out*]
set_output_delay {*}$core -min 0 [get_ports dl_out*]

# Timing unit, west
set_input_delay {*}$core -max 470 [get_ports tu_*]
set_input_delay {*}$core -min 0 [get_ports tu_*]

# Configuration, west
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$cfg -max 1030 $axil_inputs
set_input_delay {*}$cfg -min 0 $axil_inputs
set_output_delay {*}$cfg -max 1030 $axil_outputs
set_output_delay {*}$cfg -min 0 $axil_outputs

# Scan ports, 40% of their chain's clock: chains 0 to 10 on core_clk, 11 on cfg_clk, 12 to 15 on
# rx_clk0..3, and scan_en on core_clk
set_input_delay {*}$core -max 376 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain <= 10} {
    set launch $core
    set budget 376
  } elseif {$chain == 11} {
    set launch $cfg
    set budget 753
  } else {
    set launch [at_mean_arrival rx_clk[expr {$chain - 12}]]
    set budget 1085
  }
  set_input_delay {*}$launch -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$launch -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset input is asynchronous and enters only reset synchronizers: its own domain's and the
# copies on the far side of each lane crossing and in the timing input, some of them on core_clk.
# So every reset pin gets a bound of one core period and no removal check.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rx_rst_n*]
set_false_path -hold -from [get_ports rx_rst_n*]
# A reset closes its domain's handshake outputs at once, through the synchronizer's asynchronous
# stage. That path is held to one period of the domain; the bound includes the output's budget,
# which the timer subtracts from a maximum delay that ends at a port.
set_max_delay [expr {941 + 420}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports -filter "direction == output" m_axis_*]
set_max_delay [expr {1882 + 1030}] -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_ports -filter "direction == output" {s_axil_* irq}]

# Lane crossings
foreach lane {0 1 2 3} {
  # Lane to core: buffer words and status, read only once a synchronized pointer or flag
  # shows them, which takes two core edges, so one core period bounds them.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # Core to lane: read pointer and flush handshake, each into a two-flop synchronizer.
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # Register to lane: the lane enable enters a synchronizer, and the container start changes only
  # while the lane is disabled and is taken under the synchronized enable, so one register period
  # bounds them.
  set_max_delay 1882 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks rx_clk$lane]
}

# Gray pointers are held to 700 ps from the source register to the first synchronizer stage, so that
# the bits of one code land within one destination period of each other.
set_max_delay 700 -ignore_clock_latency \
  -from [get_pins {*.buffer.write_gray*/CLK}] -to [get_pins {*.buffer.write_pointer_sync.stage*/D}]
set_max_delay 700 -ignore_clock_latency \
  -from [get_pins {*.buffer.read_gray*/CLK}] -to [get_pins {*.buffer.read_pointer_sync.stage*/D}]
