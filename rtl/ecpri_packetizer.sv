// eCPRI packetizer: one packet per carrier-symbol, 118 beats of 16 bytes.
// Symbol records from the ring read wait in a four-entry queue. Each record takes the next reorder
// bank: a stale one only releases it, the others start the compressor and a packet of two header beats
// and 116 PRB beats. The PRBs sit in four fixed slots, so four PRBs (112 bytes) make exactly seven beats
// and every beat is a fixed byte selection from at most two slots, chosen by the beat's phase.
module ecpri_packetizer
  import iwf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         port_open,

  // symbol records
  input  logic                         meta_valid,
  input  logic [3:0]                   meta_carrier,
  input  logic [7:0]                   meta_frame_id,
  input  logic [3:0]                   meta_subframe,
  input  logic [5:0]                   meta_slot,
  input  logic [5:0]                   meta_symbol,
  input  logic                         meta_stale,

  // reorder bank
  input  logic                         bank_ready,
  output logic                         read_enable,
  output logic [7:0]                   read_address,
  input  logic [127:0]                 read_data,
  output logic                         bank_done,

  // settings
  input  logic [47:0]                  mac_dst,
  input  logic [47:0]                  mac_src,
  input  logic [NUM_CARRIERS-1:0][15:0] eaxc_id,

  // stream
  output logic [127:0]                 m_axis_tdata,
  output logic [15:0]                  m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,

  output logic                         packet_event
);

  localparam int RECORD_BITS = 29;
  localparam logic [4:0] LAST_GROUP = 5'd16;

  // record queue
  logic [3:0][RECORD_BITS-1:0] record_queue;
  logic [1:0]                  record_write;
  logic [1:0]                  record_read;
  logic [2:0]                  record_count;
  logic                        take;
  logic                        start;
  logic [RECORD_BITS-1:0]      record;
  logic                        stale;
  logic [3:0]                  carrier;
  logic                        packet_active;
  logic                        reader_idle;

  // A record is taken from the queue one cycle before its bank is started, which keeps the wide
  // fan-out of the start behind a register.
  assign take = record_count != 3'd0 & bank_ready & reader_idle & ~packet_active & ~start;
  assign stale = record[28];
  assign carrier = record[27:24];

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      record_queue[record_write] <= {meta_stale, meta_carrier, meta_frame_id, meta_subframe, meta_slot, meta_symbol};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (meta_valid) begin
        record_write <= record_write + 2'd1;
      end
      if (take) begin
        record_read <= record_read + 2'd1;
      end
      record_count <= record_count + {2'b00, meta_valid} - {2'b00, take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      record <= record_queue[record_read];
    end
  end

  // compressor
  logic [3:0][27:0][7:0] prb_data;
  logic [3:0]            prb_valid;
  logic [3:0]            prb_release;

  bfp_compress compressor (
    .clk(clk),
    .rst_n(rst_n),
    .bank_start(start),
    .bank_discard(stale),
    .reader_idle(reader_idle),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .bank_done(bank_done),
    .prb_data(prb_data),
    .prb_valid(prb_valid),
    .prb_release(prb_release)
  );

  // packet header fields, taken at the start
  logic [NUM_CARRIERS-1:0][7:0] sequence_numbers;
  logic [7:0]                   sequence_number;
  logic                         counting;
  logic [15:0]                  pcid;
  logic [7:0]                   frame_id;
  logic [3:0]                   subframe;
  logic [5:0]                   slot;
  logic [5:0]                   symbol;

  always_ff @(posedge clk) begin
    if (start) begin
      sequence_number <= sequence_numbers[carrier];
      pcid <= eaxc_id[carrier];
      {frame_id, subframe, slot, symbol} <= record[23:0];
    end
  end

  // the carrier's sequence number advances in the cycle after the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      sequence_numbers <= '0;
    end else begin
      counting <= start & ~stale;
      if (counting) begin
        sequence_numbers[carrier] <= sequence_number + 8'd1;
      end
    end
  end

  // beat position, one-hot: the two header beats, then phases 0 to 6 of groups 0 to 16
  localparam int PHASE = 2;

  logic [8:0] beat_select;
  logic [4:0] group;
  logic       in_header;
  logic       final_group;
  logic       prb_ready;
  logic       beat_valid;
  logic       beat_ready;
  logic       beat_last;
  logic       accept;

  assign in_header = beat_select[0] | beat_select[1];
  assign final_group = group == LAST_GROUP;
  assign beat_last = beat_select[PHASE+3] & final_group;

  assign prb_ready = beat_select[PHASE] & prb_valid[0]
    | beat_select[PHASE+1] & prb_valid[0] & prb_valid[1]
    | beat_select[PHASE+2] & prb_valid[1]
    | beat_select[PHASE+3] & prb_valid[1] & (prb_valid[2] | final_group)
    | beat_select[PHASE+4] & prb_valid[2]
    | beat_select[PHASE+5] & prb_valid[2] & prb_valid[3]
    | beat_select[PHASE+6] & prb_valid[3];

  assign beat_valid = packet_active & (in_header | prb_ready);
  assign accept = beat_valid & beat_ready;

  // a slot is free once the beat holding its last byte has left
  assign prb_release[0] = accept & beat_select[PHASE+1];
  assign prb_release[1] = accept & beat_select[PHASE+3];
  assign prb_release[2] = accept & beat_select[PHASE+5];
  assign prb_release[3] = accept & beat_select[PHASE+6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      beat_select <= '0;
      group <= '0;
      packet_event <= 1'b0;
    end else begin
      packet_event <= accept & beat_last;
      if (start && !stale) begin
        packet_active <= 1'b1;
        beat_select <= 9'b000000001;
        group <= '0;
      end else if (accept) begin
        if (beat_last) begin
          packet_active <= 1'b0;
        end else if (beat_select[PHASE+6]) begin
          beat_select <= 9'b000000100;
          group <= group + 5'd1;
        end else begin
          beat_select <= beat_select << 1;
        end
      end
    end
  end

  // header beats
  logic [15:0][7:0] first_beat;
  logic [15:0][7:0] second_beat;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      first_beat[index] = mac_dst[47-8*index -: 8];
      first_beat[6+index] = mac_src[47-8*index -: 8];
    end
    first_beat[12] = 8'hae;
    first_beat[13] = 8'hfe;
    first_beat[14] = 8'h10;
    first_beat[15] = 8'h00;

    // payload size 1,862, then the O-RAN U-plane header with one section of 66 PRBs
    second_beat[0] = 8'h07;
    second_beat[1] = 8'h46;
    second_beat[2] = pcid[15:8];
    second_beat[3] = pcid[7:0];
    second_beat[4] = sequence_number;
    second_beat[5] = 8'h80;
    second_beat[6] = 8'h10;
    second_beat[7] = frame_id;
    second_beat[8] = {subframe, slot[5:2]};
    second_beat[9] = {slot[1:0], symbol};
    second_beat[10] = 8'h00;
    second_beat[11] = 8'h00;
    second_beat[12] = 8'h00;
    second_beat[13] = 8'd66;
    second_beat[14] = 8'h91;
    second_beat[15] = 8'h00;
  end

  // PRB beats, PRB 4g+k in slot k starting at byte 28k of the group's 112
  logic [15:0][7:0] beat_bytes;

  always_comb begin
    beat_bytes = '0;
    for (int index = 0; index < 16; index++) begin
      beat_bytes[index] |= {8{beat_select[0]}} & first_beat[index];
      beat_bytes[index] |= {8{beat_select[1]}} & second_beat[index];
      beat_bytes[index] |= {8{beat_select[PHASE]}} & prb_data[0][index];
      beat_bytes[index] |= {8{beat_select[PHASE+2]}} & prb_data[1][4+index];
      beat_bytes[index] |= {8{beat_select[PHASE+4]}} & prb_data[2][8+index];
      beat_bytes[index] |= {8{beat_select[PHASE+6]}} & prb_data[3][12+index];
    end
    for (int index = 0; index < 12; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+1]}} & prb_data[0][16+index];
    end
    for (int index = 12; index < 16; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+1]}} & prb_data[1][index-12];
    end
    for (int index = 0; index < 8; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+3]}} & prb_data[1][20+index];
    end
    for (int index = 8; index < 16; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+3] & ~final_group}} & prb_data[2][index-8];
    end
    for (int index = 0; index < 4; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+5]}} & prb_data[2][24+index];
    end
    for (int index = 4; index < 16; index++) begin
      beat_bytes[index] |= {8{beat_select[PHASE+5]}} & prb_data[3][index-4];
    end
  end

  logic [15:0] beat_keep;

  assign beat_keep = beat_last ? 16'h00ff : 16'hffff;

  axis_out output_slice (
    .clk(clk),
    .rst_n(rst_n),
    .port_open(port_open),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data(beat_bytes),
    .in_keep(beat_keep),
    .in_last(beat_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

endmodule
