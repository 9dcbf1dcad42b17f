// Nesosilicate-IWF: four CPRI option 10 uplink lanes in, one eCPRI stream out.
// Lanes are demapped in their own clocks and cross into the core through elastic buffers. Every
// carrier is aligned to air time in its ring, complete symbols go through the shared FFT in carrier
// order, and each carrier-symbol leaves as one compressed eCPRI packet.
module iwf
  import iwf_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,

  input  logic [63:0]  lane0_data,
  input  logic [1:0]   lane0_header,
  input  logic         lane0_valid,
  input  logic [63:0]  lane1_data,
  input  logic [1:0]   lane1_header,
  input  logic         lane1_valid,
  input  logic [63:0]  lane2_data,
  input  logic [1:0]   lane2_header,
  input  logic         lane2_valid,
  input  logic [63:0]  lane3_data,
  input  logic [1:0]   lane3_header,
  input  logic         lane3_valid,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [263:0] dl_in,
  output logic [263:0] dl_out,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         tu_frame_pulse,
  input  logic [9:0]   tu_frame_number,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // lane ports as arrays
  logic [NUM_LANES-1:0]       rx_clk;
  logic [NUM_LANES-1:0]       rx_rst_n;
  logic [NUM_LANES-1:0][63:0] lane_data;
  logic [NUM_LANES-1:0][1:0]  lane_header;
  logic [NUM_LANES-1:0]       lane_valid;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_header = {lane3_header, lane2_header, lane1_header, lane0_header};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_port_open;
  logic core_reset_n;
  logic cfg_port_open;
  logic cfg_reset_n;
  logic timing_reset_n;

  reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_async(core_port_open),
    .rst_n(core_reset_n)
  );

  reset_sync cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_async(cfg_port_open),
    .rst_n(cfg_reset_n)
  );

  // The timing unit keeps its frame count through a core reset and is cleared with the registers.
  reset_sync timing_reset (
    .clk(core_clk),
    .rst_n_in(cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_async(),
    .rst_n(timing_reset_n)
  );

  // configuration and status
  logic [NUM_LANES-1:0]                     lane_enable;
  logic [NUM_CARRIERS-1:0]                  carrier_enable;
  logic [11:0]                              lag_limit;
  logic [NUM_LANES-1:0][POSITION_BITS-1:0]  lane_offset;
  logic [NUM_LANES-1:0]                     offset_toggle;
  logic [NUM_LANES-1:0][5:0]                axc_start;
  logic [47:0]                              mac_dst;
  logic [47:0]                              mac_src;
  logic [NUM_CARRIERS-1:0][15:0]            eaxc_id;
  logic [NUM_LANES-1:0]                     lane_locked;
  logic [NUM_LANES-1:0]                     lane_synced;
  logic [NUM_CARRIERS-1:0]                  tracked;
  logic [15:0]                              drop_count;
  logic [15:0]                              slip_count;
  logic [15:0]                              lag_count;
  logic [15:0]                              lock_count;
  logic [15:0]                              packet_count;

  // timing unit
  logic                     tu_valid;
  logic [9:0]               tu_frame;
  logic [POSITION_BITS-1:0] tu_position;

  timing_in timing (
    .clk(core_clk),
    .rst_n(timing_reset_n),
    .tu_frame_pulse(tu_frame_pulse),
    .tu_frame_number(tu_frame_number),
    .tu_valid(tu_valid),
    .tu_frame(tu_frame),
    .tu_position(tu_position)
  );

  // lanes, from the receive clocks into the core
  logic [NUM_LANES-1:0]                                      lane_slip;
  logic [NUM_LANES-1:0]                                      lane_lost;
  logic [NUM_CARRIERS-1:0]                                   ring_write_valid;
  logic [NUM_CARRIERS-1:0][7:0]                              ring_write_address;
  logic [NUM_CARRIERS-1:0][255:0]                            ring_write_data;
  logic [NUM_CARRIERS-1:0]                                   ring_write_ready;
  logic [NUM_CARRIERS-1:0]                                   carrier_active;
  logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0]                   join_index;
  logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0]                   written_index;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    logic                  lane_reset_n;
    logic                  core_reset_in_lane_n;
    logic                  lane_reset_in_core_n;
    logic                  lane_enable_rx;
    logic                  locked_rx;
    logic                  locked_core;
    logic                  locked_last;
    logic                  lock_cleared;
    logic                  entry_valid;
    logic [ENTRY_BITS-1:0] entry_data;
    logic                  read_valid;
    logic [ENTRY_BITS-1:0] read_data;
    logic                  read_ready;

    // each side of the lane resets with either domain's reset
    reset_sync lane_reset (
      .clk(rx_clk[lane]),
      .rst_n_in(rx_rst_n[lane]),
      .test_mode(test_mode),
      .rst_n_async(),
      .rst_n(lane_reset_n)
    );

    reset_sync core_reset_in_lane (
      .clk(rx_clk[lane]),
      .rst_n_in(core_rst_n),
      .test_mode(test_mode),
      .rst_n_async(),
      .rst_n(core_reset_in_lane_n)
    );

    reset_sync lane_reset_in_core (
      .clk(core_clk),
      .rst_n_in(rx_rst_n[lane]),
      .test_mode(test_mode),
      .rst_n_async(),
      .rst_n(lane_reset_in_core_n)
    );

    sync_bit enable_sync (
      .clk(rx_clk[lane]),
      .d(lane_enable[lane]),
      .q(lane_enable_rx)
    );

    lane_rx receiver (
      .clk(rx_clk[lane]),
      .rst_n(lane_reset_n & core_reset_in_lane_n),
      .lane_data(lane_data[lane]),
      .lane_header(lane_header[lane]),
      .lane_valid(lane_valid[lane]),
      .enable(lane_enable_rx),
      .axc_start(axc_start[lane]),
      .entry_valid(entry_valid),
      .entry_data(entry_data),
      .locked(locked_rx)
    );

    lane_ebuf buffer (
      .write_clk(rx_clk[lane]),
      .write_rst_n(lane_reset_n & core_reset_in_lane_n),
      .write_valid(entry_valid),
      .write_data(entry_data),
      .read_clk(core_clk),
      .read_rst_n(core_reset_n & lane_reset_in_core_n),
      .read_valid(read_valid),
      .read_data(read_data),
      .read_ready(read_ready),
      .slip(lane_slip[lane])
    );

    sync_bit lock_sync (
      .clk(core_clk),
      .d(locked_rx),
      .q(locked_core)
    );

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        locked_last <= 1'b0;
      end else begin
        locked_last <= locked_core;
      end
    end

    // A reset reaches the receiver only on its own clock edges, so its lock bit may be stale. The
    // lane counts as locked again only once the core has seen it unlocked after the reset.
    always_ff @(posedge core_clk) begin
      if (!(core_reset_n & lane_reset_in_core_n)) begin
        lock_cleared <= 1'b0;
      end else if (!locked_core) begin
        lock_cleared <= 1'b1;
      end
    end

    assign lane_locked[lane] = locked_core & lock_cleared;
    assign lane_lost[lane] = locked_last & ~locked_core;

    ring_writer writer (
      .clk(core_clk),
      .rst_n(core_reset_n & lane_reset_in_core_n),
      .read_valid(read_valid),
      .read_data(read_data),
      .read_ready(read_ready),
      .lane_enable(lane_enable[lane]),
      .lane_locked(lane_locked[lane]),
      .carrier_enable(carrier_enable[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .lane_offset(lane_offset[lane]),
      .offset_toggle(offset_toggle[lane]),
      .tu_valid(tu_valid),
      .tu_frame(tu_frame),
      .tu_position(tu_position),
      .write_valid(ring_write_valid[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .write_address(ring_write_address[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .write_data(ring_write_data[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .write_ready(ring_write_ready[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .active(carrier_active[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .join_index(join_index[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .written_index(written_index[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
      .synced(lane_synced[lane])
    );
  end

  // rings
  logic [NUM_CARRIERS-1:0]         ring_read_enable;
  logic [NUM_CARRIERS-1:0][7:0]    ring_read_address;
  logic [NUM_CARRIERS-1:0][255:0]  ring_read_data;

  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : rings
    ring_bank bank (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .write_valid(ring_write_valid[carrier]),
      .write_address(ring_write_address[carrier]),
      .write_data(ring_write_data[carrier]),
      .write_ready(ring_write_ready[carrier]),
      .read_enable(ring_read_enable[carrier]),
      .read_address(ring_read_address[carrier]),
      .read_data(ring_read_data[carrier])
    );
  end

  // scheduler and ring read
  logic                  issue_valid;
  logic                  issue_ready;
  logic [3:0]            issue_carrier;
  logic [INDEX_BITS-1:0] issue_window;
  logic [7:0]            issue_frame_id;
  logic [3:0]            issue_subframe;
  logic [5:0]            issue_slot;
  logic [5:0]            issue_symbol;
  logic                  drop_event;
  logic                  lag_event;
  logic                  advance;

  symbol_scheduler scheduler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .active(carrier_active),
    .join_index(join_index),
    .written_index(written_index),
    .lag_limit(lag_limit),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_carrier(issue_carrier),
    .issue_window(issue_window),
    .issue_frame_id(issue_frame_id),
    .issue_subframe(issue_subframe),
    .issue_slot(issue_slot),
    .issue_symbol(issue_symbol),
    .drop_event(drop_event),
    .lag_event(lag_event),
    .tracked(tracked)
  );

  logic                  fft_in_valid;
  logic                  fft_in_first;
  logic [3:0][31:0]      fft_in_data;
  logic                  meta_valid;
  logic [3:0]            meta_carrier;
  logic [7:0]            meta_frame_id;
  logic [3:0]            meta_subframe;
  logic [5:0]            meta_slot;
  logic [5:0]            meta_symbol;
  logic                  meta_stale;

  ring_read reader (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .advance(advance),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_carrier(issue_carrier),
    .issue_window(issue_window),
    .issue_frame_id(issue_frame_id),
    .issue_subframe(issue_subframe),
    .issue_slot(issue_slot),
    .issue_symbol(issue_symbol),
    .ring_read_enable(ring_read_enable),
    .ring_read_address(ring_read_address),
    .ring_read_data(ring_read_data),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_data(fft_in_data),
    .meta_valid(meta_valid),
    .meta_carrier(meta_carrier),
    .meta_frame_id(meta_frame_id),
    .meta_subframe(meta_subframe),
    .meta_slot(meta_slot),
    .meta_symbol(meta_symbol),
    .meta_stale(meta_stale)
  );

  // FFT and reorder
  logic         bank_ready;
  logic         bank_read_enable;
  logic [7:0]   bank_read_address;
  logic [127:0] bank_read_data;
  logic         bank_done;

  logic             fft_out_first_next;
  logic             fft_out_first;
  logic [3:0][31:0] fft_out_data;

  fft1024 fft (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .advance(advance),
    .in_valid(fft_in_valid),
    .in_first(fft_in_first),
    .in_data(fft_in_data),
    .out_first_next(fft_out_first_next),
    .out_first(fft_out_first),
    .out_data(fft_out_data)
  );

  out_reorder reorder (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .fft_first_next(fft_out_first_next),
    .fft_first(fft_out_first),
    .fft_data(fft_out_data),
    .advance(advance),
    .frame_out(),
    .bank_ready(bank_ready),
    .read_enable(bank_read_enable),
    .read_address(bank_read_address),
    .read_data(bank_read_data),
    .bank_done(bank_done)
  );

  // compression and packets
  logic packet_event;

  ecpri_packetizer packetizer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .port_open(core_port_open),
    .meta_valid(meta_valid),
    .meta_carrier(meta_carrier),
    .meta_frame_id(meta_frame_id),
    .meta_subframe(meta_subframe),
    .meta_slot(meta_slot),
    .meta_symbol(meta_symbol),
    .meta_stale(meta_stale),
    .bank_ready(bank_ready),
    .read_enable(bank_read_enable),
    .read_address(bank_read_address),
    .read_data(bank_read_data),
    .bank_done(bank_done),
    .mac_dst(mac_dst),
    .mac_src(mac_src),
    .eaxc_id(eaxc_id),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .packet_event(packet_event)
  );

  // event counters
  event_counters counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .drop_event(drop_event),
    .stale_event(meta_valid & meta_stale),
    .slip_event(lane_slip),
    .lag_event(lag_event),
    .lock_event(lane_lost),
    .packet_event(packet_event),
    .drop_count(drop_count),
    .slip_count(slip_count),
    .lag_count(lag_count),
    .lock_count(lock_count),
    .packet_count(packet_count)
  );

  // registers
  cfg_regs registers (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .port_open(cfg_port_open),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .lane_enable(lane_enable),
    .carrier_enable(carrier_enable),
    .lag_limit(lag_limit),
    .lane_offset(lane_offset),
    .offset_toggle(offset_toggle),
    .axc_start(axc_start),
    .mac_dst(mac_dst),
    .mac_src(mac_src),
    .eaxc_id(eaxc_id),
    .lane_locked(lane_locked),
    .lane_synced(lane_synced),
    .tu_valid(tu_valid),
    .tracked(tracked),
    .drop_count(drop_count),
    .slip_count(slip_count),
    .lag_count(lag_count),
    .lock_count(lock_count),
    .packet_count(packet_count)
  );

  // downlink pass-through
  dl_pass pass_through (
    .clk(core_clk),
    .dl_in(dl_in),
    .dl_out(dl_out)
  );

endmodule
