// AXI4-Lite slave and register file on cfg_clk.
// A write is taken once both its address and data have arrived and is applied in the next cycle; a
// read loads its data two cycles after the address, so a write and a read that arrive together return
// the new value. Core counters are sampled every cycle, and a change sets the matching IRQ_STATUS bit.
module cfg_regs
  import iwf_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_open,

  // AXI4-Lite
  input  logic [11:0]                            s_axil_awaddr,
  input  logic                                   s_axil_awvalid,
  output logic                                   s_axil_awready,
  input  logic [31:0]                            s_axil_wdata,
  input  logic [3:0]                             s_axil_wstrb,
  input  logic                                   s_axil_wvalid,
  output logic                                   s_axil_wready,
  output logic [1:0]                             s_axil_bresp,
  output logic                                   s_axil_bvalid,
  input  logic                                   s_axil_bready,
  input  logic [11:0]                            s_axil_araddr,
  input  logic                                   s_axil_arvalid,
  output logic                                   s_axil_arready,
  output logic [31:0]                            s_axil_rdata,
  output logic [1:0]                             s_axil_rresp,
  output logic                                   s_axil_rvalid,
  input  logic                                   s_axil_rready,
  output logic                                   irq,

  // settings
  output logic [NUM_LANES-1:0]                   lane_enable,
  output logic [NUM_CARRIERS-1:0]                carrier_enable,
  output logic [11:0]                            lag_limit,
  output logic [NUM_LANES-1:0][POSITION_BITS-1:0] lane_offset,
  output logic [NUM_LANES-1:0]                   offset_toggle,
  output logic [NUM_LANES-1:0][5:0]              axc_start,
  output logic [47:0]                            mac_dst,
  output logic [47:0]                            mac_src,
  output logic [NUM_CARRIERS-1:0][15:0]          eaxc_id,

  // status from the core
  input  logic [NUM_LANES-1:0]                   lane_locked,
  input  logic [NUM_LANES-1:0]                   lane_synced,
  input  logic                                   tu_valid,
  input  logic [NUM_CARRIERS-1:0]                tracked,
  input  logic [15:0]                            drop_count,
  input  logic [15:0]                            slip_count,
  input  logic [15:0]                            lag_count,
  input  logic [15:0]                            lock_count,
  input  logic [15:0]                            packet_count
);

  // register indices, address bits 11:2
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] LANE_ENABLE = 10'h001;
  localparam logic [9:0] CARRIER_ENABLE = 10'h002;
  localparam logic [9:0] LAG_LIMIT = 10'h003;
  localparam logic [9:0] STATUS = 10'h004;
  localparam logic [9:0] IRQ_STATUS = 10'h005;
  localparam logic [9:0] IRQ_ENABLE = 10'h006;
  localparam logic [9:0] LANE_OFFSET = 10'h008;
  localparam logic [9:0] AXC_START = 10'h00c;
  localparam logic [9:0] MAC_DST_HI = 10'h010;
  localparam logic [9:0] MAC_DST_LO = 10'h011;
  localparam logic [9:0] MAC_SRC_HI = 10'h012;
  localparam logic [9:0] MAC_SRC_LO = 10'h013;
  localparam logic [9:0] EAXC_ID = 10'h020;
  localparam logic [9:0] DROP_COUNT = 10'h040;
  localparam logic [9:0] SLIP_COUNT = 10'h041;
  localparam logic [9:0] LAG_COUNT = 10'h042;
  localparam logic [9:0] LOCK_COUNT = 10'h043;
  localparam logic [9:0] PACKET_COUNT = 10'h044;

  localparam logic [31:0] BLOCK_ID = 32'h49574601;

  // write channel
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_bits;
  logic        commit;

  // The open port gates only what the master sees. The handshake logic reads the readies before
  // the gate, so the asynchronous edge of the reset reaches no register; a transfer that the
  // closed port hides is cleared by the synchronous reset two edges later.
  assign s_axil_awready = awready & port_open;
  assign s_axil_wready = wready & port_open;
  assign s_axil_bvalid = bvalid & port_open;
  assign s_axil_bresp = 2'b00;
  assign commit = ~awready & ~wready & ~bvalid;
  assign write_bits = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b1;
      wready <= 1'b1;
      bvalid <= 1'b0;
    end else begin
      if (s_axil_awvalid && awready) begin
        awready <= 1'b0;
      end
      if (s_axil_wvalid && wready) begin
        wready <= 1'b0;
      end
      if (commit) begin
        bvalid <= 1'b1;
      end
      if (bvalid && s_axil_bready) begin
        bvalid <= 1'b0;
        awready <= 1'b1;
        wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && awready) begin
      write_index <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  function automatic logic [31:0] written(input logic [31:0] current);
    return (current & ~write_bits) | (write_data & write_bits);
  endfunction

  // counter samples and events
  // A core reset clears the counters. A counter that falls to zero from below 0xfff0 was cleared, not
  // advanced, and sets no bit; the counters advance by at most eight in one register cycle. The samples
  // have no reset because they are refreshed throughout the register reset.
  logic [3:0][15:0] count_sample;
  logic [3:0][15:0] count_last;
  logic [15:0]      packet_sample;
  logic [3:0]       irq_events;

  always_ff @(posedge clk) begin
    count_sample <= {lag_count, lock_count, drop_count, slip_count};
    count_last <= count_sample;
    packet_sample <= packet_count;
  end

  always_comb begin
    for (int source = 0; source < 4; source++) begin
      irq_events[source] = count_sample[source] != count_last[source]
        & ~(count_sample[source] == 16'h0000 & count_last[source][15:4] != 12'hfff);
    end
  end

  // register file
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  assign irq_clear = commit && write_index == IRQ_STATUS ? write_data[3:0] & write_bits[3:0] : 4'h0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
  assign irq_enable_next = commit && write_index == IRQ_ENABLE ? 4'(written(32'(irq_enable))) : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      carrier_enable <= '0;
      lag_limit <= 12'd400;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      lane_offset <= '0;
      offset_toggle <= '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        axc_start[lane] <= 6'd6;
      end
      mac_dst <= 48'h0200_0000_0001;
      mac_src <= 48'h0200_0000_0002;
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        eaxc_id[carrier] <= 16'(carrier);
      end
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      if (commit) begin
        if (write_index == LANE_ENABLE) begin
          lane_enable <= NUM_LANES'(written(32'(lane_enable)));
        end
        if (write_index == CARRIER_ENABLE) begin
          carrier_enable <= NUM_CARRIERS'(written(32'(carrier_enable)));
        end
        if (write_index == LAG_LIMIT) begin
          lag_limit <= 12'(written(32'(lag_limit)));
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (write_index == LANE_OFFSET + 10'(lane)) begin
            lane_offset[lane] <= POSITION_BITS'(written(32'(lane_offset[lane])));
            offset_toggle[lane] <= ~offset_toggle[lane];
          end
          if (write_index == AXC_START + 10'(lane)) begin
            axc_start[lane] <= 6'(written(32'(axc_start[lane])));
          end
        end
        if (write_index == MAC_DST_HI) begin
          mac_dst[47:32] <= 16'(written(32'(mac_dst[47:32])));
        end
        if (write_index == MAC_DST_LO) begin
          mac_dst[31:0] <= written(mac_dst[31:0]);
        end
        if (write_index == MAC_SRC_HI) begin
          mac_src[47:32] <= 16'(written(32'(mac_src[47:32])));
        end
        if (write_index == MAC_SRC_LO) begin
          mac_src[31:0] <= written(mac_src[31:0]);
        end
        for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
          if (write_index == EAXC_ID + 10'(carrier)) begin
            eaxc_id[carrier] <= 16'(written(32'(eaxc_id[carrier])));
          end
        end
      end
    end
  end

  // read channel
  logic        arready;
  logic        read_wait;
  logic        read_load;
  logic        rvalid;
  logic [9:0]  read_index;
  logic [31:0] read_value;

  assign s_axil_arready = arready & port_open;
  assign s_axil_rvalid = rvalid & port_open;
  assign s_axil_rresp = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b1;
      read_wait <= 1'b0;
      read_load <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_wait <= s_axil_arvalid & arready;
      read_load <= read_wait;
      if (s_axil_arvalid && arready) begin
        arready <= 1'b0;
      end
      if (read_load) begin
        rvalid <= 1'b1;
      end
      if (rvalid && s_axil_rready) begin
        rvalid <= 1'b0;
        arready <= 1'b1;
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (read_index)
      ID: read_value = BLOCK_ID;
      LANE_ENABLE: read_value = 32'(lane_enable);
      CARRIER_ENABLE: read_value = 32'(carrier_enable);
      LAG_LIMIT: read_value = 32'(lag_limit);
      STATUS: read_value = {16'(tracked), 7'd0, tu_valid, 4'(lane_synced), 4'(lane_locked)};
      IRQ_STATUS: read_value = 32'(irq_status);
      IRQ_ENABLE: read_value = 32'(irq_enable);
      MAC_DST_HI: read_value = 32'(mac_dst[47:32]);
      MAC_DST_LO: read_value = mac_dst[31:0];
      MAC_SRC_HI: read_value = 32'(mac_src[47:32]);
      MAC_SRC_LO: read_value = mac_src[31:0];
      DROP_COUNT: read_value = 32'(count_sample[1]);
      SLIP_COUNT: read_value = 32'(count_sample[0]);
      LAG_COUNT: read_value = 32'(count_sample[3]);
      LOCK_COUNT: read_value = 32'(count_sample[2]);
      PACKET_COUNT: read_value = 32'(packet_sample);
      default: read_value = '0;
    endcase
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (read_index == LANE_OFFSET + 10'(lane)) begin
        read_value = 32'(lane_offset[lane]);
      end
      if (read_index == AXC_START + 10'(lane)) begin
        read_value = 32'(axc_start[lane]);
      end
    end
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      if (read_index == EAXC_ID + 10'(carrier)) begin
        read_value = 32'(eaxc_id[carrier]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && arready) begin
      read_index <= s_axil_araddr[11:2];
    end
    if (read_load) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
