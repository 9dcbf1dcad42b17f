// Ring writer: one lane's entries to its four carriers' ring words.
// The lane chooses its frame number against the timing unit at its first entry after lock, and from
// then on every entry gets the air index of its first sample as a base plus its frame position,
// with the base stepped by one frame at each position wrap. Entries are unpacked one sample a cycle
// into per-carrier 8-sample words, which are written when their last sample arrives or when a sample
// of another word comes first. Each carrier reports whether it is active, its join index and the
// index up to which it has written.
module ring_writer
  import iwf_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         lane_enable,
  input  logic                                         lane_locked,
  input  logic [CARRIERS_PER_LANE-1:0]                 carrier_enable,
  input  logic [POSITION_BITS-1:0]                     lane_offset,
  input  logic                                         offset_toggle,
  input  logic                                         tu_valid,
  input  logic [9:0]                                   tu_frame,
  input  logic [POSITION_BITS-1:0]                     tu_position,
  input  logic                                         read_valid,
  input  logic [ENTRY_BITS-1:0]                        read_data,
  output logic                                         read_ready,
  output logic [CARRIERS_PER_LANE-1:0]                 write_valid,
  output logic [CARRIERS_PER_LANE-1:0][7:0]            write_address,
  output logic [CARRIERS_PER_LANE-1:0][255:0]          write_data,
  input  logic [CARRIERS_PER_LANE-1:0]                 write_ready,
  output logic [CARRIERS_PER_LANE-1:0]                 active,
  output logic [CARRIERS_PER_LANE-1:0][INDEX_BITS-1:0] join_index,
  output logic [CARRIERS_PER_LANE-1:0][INDEX_BITS-1:0] written_index,
  output logic                                         synced
);

  localparam int CARRIERS = CARRIERS_PER_LANE;
  localparam int WORD_BITS = INDEX_BITS - 3;
  localparam logic [INDEX_BITS-1:0] LAST_WORD_INDEX = INDEX_MODULUS / 31'd8 - 31'd1;
  localparam logic [WORD_BITS-1:0] LAST_WORD = LAST_WORD_INDEX[WORD_BITS-1:0];
  localparam logic [INDEX_BITS-1:0] FRAME_STEP = INDEX_BITS'(FRAME_SAMPLES);
  localparam int HALF_FRAME = FRAME_SAMPLES / 2;

  // settings and status
  logic                lane_ok;
  logic [CARRIERS-1:0] carrier_on;
  logic                toggle_last;
  logic                offset_changed;

  always_ff @(posedge clk) begin
    toggle_last <= offset_toggle;
    if (!rst_n) begin
      lane_ok <= 1'b0;
      carrier_on <= '0;
    end else begin
      lane_ok <= lane_enable && lane_locked;
      carrier_on <= carrier_enable;
    end
  end

  assign offset_changed = offset_toggle != toggle_last;

  // entry stage
  logic                     entry_held;
  logic                     entry_first;
  logic [POSITION_BITS-1:0] entry_position;
  logic [1:0]               entry_container;
  logic [1:0]               entry_count;
  logic [3*SAMPLE_BITS-1:0] entry_samples;

  assign read_ready = !entry_held;

  always_ff @(posedge clk) begin
    if (!entry_held) begin
      entry_first <= read_data[ENTRY_FIRST];
      entry_position <= read_data[ENTRY_POSITION_LSB +: POSITION_BITS];
      entry_container <= read_data[ENTRY_CONTAINER_LSB +: 2];
      entry_count <= read_data[ENTRY_COUNT_LSB +: 2];
      entry_samples <= read_data[3*SAMPLE_BITS-1:0];
    end
  end

  // frame choice state
  logic       choosing;
  logic [3:0] choose_step;
  logic       fresh;
  logic       resync;
  logic       entry_pass;
  logic       entry_drop;
  logic       front_move;

  assign resync = entry_held && synced && entry_first && !fresh;
  assign entry_pass = entry_held && lane_ok && synced && !resync && !offset_changed;
  assign entry_drop = entry_held && (!lane_ok || (!synced && !choosing && !tu_valid));

  logic pipe_clear;

  assign pipe_clear = !lane_ok || offset_changed || resync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
    end else if (!entry_held) begin
      entry_held <= read_valid;
    end else if (entry_drop || (entry_pass && front_move)) begin
      entry_held <= 1'b0;
    end
  end

  // Frame choice, a few cycles while the entry waits:
  // x = P - offset, d = x - t, F = T - 1, T or T + 1, base = F x 1,228,800 - offset mod M.
  logic [POSITION_BITS-1:0]      choose_position;
  logic signed [22:0]            choose_x;
  logic signed [22:0]            choose_d;
  logic signed [20:0]            choose_offset;
  logic [9:0]                    choose_frame_tu;
  logic [POSITION_BITS-1:0]      choose_position_tu;
  logic [9:0]                    choose_frame;
  logic [16:0]                   choose_frame_75;
  logic signed [31:0]            choose_base_raw;
  logic [INDEX_BITS-1:0]         base;
  logic [INDEX_BITS-1:0]         base_plus_sum;
  logic [INDEX_BITS-1:0]         base_plus;
  logic                          base_wrap;

  localparam logic [3:0] STEP_POSITION = 4'd1;
  localparam logic [3:0] STEP_DIFFERENCE = 4'd2;
  localparam logic [3:0] STEP_FRAME = 4'd3;
  localparam logic [3:0] STEP_MULTIPLY = 4'd4;
  localparam logic [3:0] STEP_OFFSET = 4'd5;
  localparam logic [3:0] STEP_MODULO = 4'd6;
  localparam logic [3:0] STEP_LAST = 4'd9;

  logic choose_start;

  assign choose_start = entry_held && lane_ok && !synced && !choosing && tu_valid && !offset_changed;
  assign choosing = choose_step != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_ok || offset_changed) begin
      choose_step <= 4'd0;
    end else if (choose_start) begin
      choose_step <= STEP_POSITION;
    end else if (choosing) begin
      choose_step <= (choose_step == STEP_LAST) ? 4'd0 : choose_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_start) begin
      choose_position <= entry_position;
      choose_offset <= signed'(lane_offset);
      choose_frame_tu <= tu_frame;
      choose_position_tu <= tu_position;
    end
    if (choose_step == STEP_POSITION) begin
      choose_x <= $signed({2'b00, choose_position}) - 23'(choose_offset);
    end
    if (choose_step == STEP_DIFFERENCE) begin
      choose_d <= choose_x - $signed({2'b00, choose_position_tu});
    end
    if (choose_step == STEP_FRAME) begin
      if (choose_d >= 23'sd614400) begin
        choose_frame <= choose_frame_tu - 10'd1;
      end else if (choose_d < -23'sd614400) begin
        choose_frame <= choose_frame_tu + 10'd1;
      end else begin
        choose_frame <= choose_frame_tu;
      end
    end
    if (choose_step == STEP_MULTIPLY) begin
      choose_frame_75 <= 17'({choose_frame, 6'd0}) + 17'({choose_frame, 3'd0}) + 17'({choose_frame, 1'b0}) + 17'(choose_frame);
    end
    if (choose_step == STEP_OFFSET) begin
      choose_base_raw <= $signed({1'b0, choose_frame_75, 14'd0}) - 32'(choose_offset);
    end
  end

  // Base of the index and the base one frame on, kept settled two cycles after each change. The raw
  // base never reaches M, since the offset is below 2^20 and so below one frame.
  logic [INDEX_BITS-1:0] base_raw_low;

  assign base_raw_low = choose_base_raw[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (choose_step == STEP_MODULO) begin
      base <= choose_base_raw[31] ? base_raw_low + INDEX_MODULUS : base_raw_low;
    end else if (base_wrap) begin
      base <= base_plus;
    end
    base_plus_sum <= base + FRAME_STEP;
    base_plus <= (base_plus_sum >= INDEX_MODULUS) ? base_plus_sum - INDEX_MODULUS : base_plus_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pipe_clear) begin
      synced <= 1'b0;
      fresh <= 1'b0;
    end else if (choose_step == STEP_LAST) begin
      synced <= 1'b1;
      fresh <= 1'b1;
    end else if (entry_pass && front_move) begin
      fresh <= 1'b0;
    end
  end

  // wrap stage
  logic                     wrap_valid;
  logic                     wrap_step;
  logic [POSITION_BITS-1:0] wrap_position;
  logic [1:0]               wrap_container;
  logic [1:0]               wrap_count;
  logic [3*SAMPLE_BITS-1:0] wrap_samples;
  logic [POSITION_BITS-1:0] previous_position;
  logic signed [22:0]       position_drop;

  assign position_drop = $signed({2'b00, previous_position}) - $signed({2'b00, entry_position});

  always_ff @(posedge clk) begin
    if (front_move) begin
      wrap_step <= !fresh && position_drop > 23'(HALF_FRAME);
      wrap_position <= entry_position;
      wrap_container <= entry_container;
      wrap_count <= entry_count;
      wrap_samples <= entry_samples;
      if (entry_pass) begin
        previous_position <= entry_position;
      end
    end
  end

  // sum stage
  logic                     sum_valid;
  logic [INDEX_BITS-1:0]    sum_index;
  logic [1:0]               sum_container;
  logic [1:0]               sum_count;
  logic [3*SAMPLE_BITS-1:0] sum_samples;

  assign base_wrap = front_move && wrap_valid && wrap_step;

  always_ff @(posedge clk) begin
    if (front_move) begin
      sum_index <= (wrap_step ? base_plus : base) + INDEX_BITS'(wrap_position);
      sum_container <= wrap_container;
      sum_count <= wrap_count;
      sum_samples <= wrap_samples;
    end
  end

  // modulo stage
  logic                     index_valid;
  logic [INDEX_BITS-1:0]    index_first;
  logic [1:0]               index_container;
  logic [1:0]               index_count;
  logic [3*SAMPLE_BITS-1:0] index_samples;

  always_ff @(posedge clk) begin
    if (front_move) begin
      index_first <= (sum_index >= INDEX_MODULUS) ? sum_index - INDEX_MODULUS : sum_index;
      index_container <= sum_container;
      index_count <= sum_count;
      index_samples <= sum_samples;
    end
  end

  // unpack stage
  logic                     unpack_valid;
  logic [WORD_BITS-1:0]     unpack_word;
  logic [WORD_BITS-1:0]     unpack_word_next;
  logic [2:0]               unpack_slot;
  logic [1:0]               unpack_select;
  logic [1:0]               unpack_container;
  logic [1:0]               unpack_count;
  logic [3*SAMPLE_BITS-1:0] unpack_samples;
  logic                     unpack_last;
  logic                     unpack_free;
  logic                     advance;

  assign unpack_last = unpack_select == unpack_count - 2'd1;
  assign unpack_free = !unpack_valid || unpack_last;
  assign front_move = !index_valid || (advance && unpack_free);

  always_ff @(posedge clk) begin
    if (!rst_n || pipe_clear) begin
      wrap_valid <= 1'b0;
      sum_valid <= 1'b0;
      index_valid <= 1'b0;
    end else if (front_move) begin
      wrap_valid <= entry_pass;
      sum_valid <= wrap_valid;
      index_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pipe_clear) begin
      unpack_valid <= 1'b0;
    end else if (advance && unpack_free) begin
      unpack_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (unpack_free) begin
        unpack_select <= 2'd0;
        unpack_word <= index_first[INDEX_BITS-1:3];
        unpack_word_next <= (index_first[INDEX_BITS-1:3] == LAST_WORD) ? WORD_BITS'(0) : index_first[INDEX_BITS-1:3] + 1'b1;
        unpack_slot <= index_first[2:0];
        unpack_container <= index_container;
        unpack_count <= index_count;
        unpack_samples <= index_samples;
      end else begin
        unpack_select <= unpack_select + 2'd1;
      end
    end
  end

  // current sample of the unpack stage
  logic [3:0]             slot_sum;
  logic [WORD_BITS-1:0]   issue_word;
  logic [SAMPLE_BITS-1:0] issue_data;
  logic [WORD_BITS-1:0]   issued_word [CARRIERS];

  assign slot_sum = {1'b0, unpack_slot} + {2'b00, unpack_select};
  assign issue_word = slot_sum[3] ? unpack_word_next : unpack_word;

  always_comb begin
    case (unpack_select)
      2'd0: issue_data = unpack_samples[3*SAMPLE_BITS-1 -: SAMPLE_BITS];
      2'd1: issue_data = unpack_samples[2*SAMPLE_BITS-1 -: SAMPLE_BITS];
      default: issue_data = unpack_samples[SAMPLE_BITS-1:0];
    endcase
  end

  // sample stage
  logic                   sample_valid;
  logic [CARRIERS-1:0]    sample_carrier;
  logic [WORD_BITS-1:0]   sample_word;
  logic [2:0]             sample_slot;
  logic [SAMPLE_BITS-1:0] sample_data;
  logic                   sample_same;

  always_ff @(posedge clk) begin
    if (!rst_n || pipe_clear) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= unpack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_carrier <= CARRIERS'(1) << unpack_container;
      sample_word <= issue_word;
      sample_slot <= slot_sum[2:0];
      sample_data <= issue_data;
      sample_same <= issue_word == issued_word[unpack_container];
      if (unpack_valid) begin
        issued_word[unpack_container] <= issue_word;
      end
    end
  end

  // Per-carrier word assembly. A word leaves for the write register when its slot 7 arrives, or
  // when a sample of another word arrives while it holds samples. The sample stage stalls when the
  // write register is still taken, judged from its registered state so that the stall never waits
  // on the ring's ready.
  logic [CARRIERS-1:0]    carrier_cond;
  logic [6:0]             assembly_mask [CARRIERS];
  logic [SAMPLE_BITS-1:0] assembly_data [CARRIERS][7];
  logic [WORD_BITS-1:0]   assembly_word [CARRIERS];
  logic [CARRIERS-1:0]    assembly_busy;
  logic [CARRIERS-1:0]    joined;
  logic [WORD_BITS-1:0]   pending_word [CARRIERS];
  logic [SAMPLE_BITS-1:0] write_samples [CARRIERS][8];
  logic [CARRIERS-1:0]    take_flush;
  logic [CARRIERS-1:0]    take_complete;
  logic [CARRIERS-1:0]    take_sample;
  logic [CARRIERS-1:0]    carrier_stall;

  assign carrier_cond = {CARRIERS{lane_ok && synced}} & carrier_on;

  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      logic here;
      logic flush;
      logic complete;
      here = sample_valid && sample_carrier[k] && carrier_cond[k];
      flush = assembly_busy[k] && !sample_same;
      complete = sample_slot == 3'd7;
      carrier_stall[k] = here && ((flush && (write_valid[k] || complete)) || (complete && write_valid[k]));
      take_flush[k] = here && flush && !write_valid[k];
      take_complete[k] = here && complete && !write_valid[k];
      take_sample[k] = here && !carrier_stall[k];
    end
  end

  assign advance = !(|carrier_stall);

  always_ff @(posedge clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      if (!rst_n || !carrier_cond[k]) begin
        assembly_mask[k] <= '0;
        assembly_busy[k] <= 1'b0;
        joined[k] <= 1'b0;
        write_valid[k] <= 1'b0;
      end else begin
        if (take_flush[k] || take_complete[k]) begin
          write_valid[k] <= 1'b1;
        end else if (write_ready[k]) begin
          write_valid[k] <= 1'b0;
        end
        if (take_complete[k] || (take_flush[k] && !take_sample[k])) begin
          assembly_mask[k] <= '0;
          assembly_busy[k] <= 1'b0;
        end else if (take_sample[k]) begin
          assembly_mask[k] <= (take_flush[k] ? 7'd0 : assembly_mask[k]) | 7'(8'd1 << sample_slot);
          assembly_busy[k] <= 1'b1;
        end
        if (take_sample[k]) begin
          joined[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      if (take_sample[k]) begin
        assembly_word[k] <= sample_word;
        for (int i = 0; i < 7; i++) begin
          if (sample_slot == 3'(i)) begin
            assembly_data[k][i] <= sample_data;
          end
        end
      end
      if (take_flush[k] || take_complete[k]) begin
        pending_word[k] <= take_flush[k] ? assembly_word[k] : sample_word;
        for (int i = 0; i < 7; i++) begin
          write_samples[k][i] <= assembly_data[k][i];
        end
      end
      if (take_complete[k]) begin
        write_samples[k][7] <= sample_data;
      end
    end
  end

  // epoch tag and address from the pending word
  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      write_address[k] = pending_word[k][7:0];
      write_data[k][255:240] = pending_word[k][23:8];
      for (int i = 0; i < 8; i++) begin
        write_data[k][SAMPLE_BITS*i +: SAMPLE_BITS] = write_samples[k][i];
      end
    end
  end

  // tracking
  logic [WORD_BITS-1:0] pending_next [CARRIERS];

  always_comb begin
    for (int k = 0; k < CARRIERS; k++) begin
      pending_next[k] = (pending_word[k] == LAST_WORD) ? WORD_BITS'(0) : pending_word[k] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CARRIERS; k++) begin
      if (!rst_n) begin
        join_index[k] <= '0;
        written_index[k] <= '0;
      end else if (take_sample[k] && !joined[k]) begin
        join_index[k] <= {sample_word, sample_slot};
        written_index[k] <= {sample_word, 3'd0};
      end else if (write_valid[k] && write_ready[k]) begin
        written_index[k] <= {pending_next[k], 3'd0};
      end
    end
  end

  assign active = carrier_cond & joined;

endmodule
