// Lane front end: hyperframe lock and AxC container demapping.
// The lane locks on the first control block and then expects a control block with the following
// HFN and basic frame number at every word 0, and data headers elsewhere; any other word drops the
// lock at once. Each container word that completes a sample leaves as one elastic buffer entry with
// up to three samples and the frame position of the first.
module lane_rx
  import iwf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [5:0]            axc_start,
  input  logic [63:0]           lane_data,
  input  logic [1:0]            lane_header,
  input  logic                  lane_valid,
  output logic                  entry_valid,
  output logic [ENTRY_BITS-1:0] entry_data,
  output logic                  locked
);

  localparam int WORDS_PER_FRAME = 96;
  localparam int CONTAINER_WORDS = 15;
  localparam int HYPERFRAMES = 150;

  // first sample completed in container word q, and how many
  function automatic int first_sample(input int q);
    return (64 * q) / 30;
  endfunction

  function automatic int sample_count(input int q);
    return (64 * q + 34) / 30 - first_sample(q) + 1;
  endfunction

  // port registers
  logic [63:0] port_data;
  logic [1:0]  port_header;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= lane_data;
    port_header <= lane_header;
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lane_valid;
    end
  end

  // Container start, taken while the lane is disabled or in reset. The setting changes only while
  // the lane is disabled, so it is stable whenever it is taken.
  logic [5:0] start;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      start <= axc_start;
    end
  end

  // Control block decode. The block type (8'h78 or 8'h1e) is not interpreted, since the HFN and
  // basic frame number already mark the hyperframe.
  logic [7:0] block_hfn;
  logic [7:0] block_bfn;
  logic       control_block;

  assign block_hfn = port_data[55:48];
  assign block_bfn = port_data[47:40];
  assign control_block = port_header == 2'b10 && block_hfn < 8'(HYPERFRAMES);

  // lock state
  logic [6:0] word;
  logic [7:0] hfn;
  logic [7:0] bfn;
  logic [7:0] next_hfn;
  logic [7:0] next_bfn;
  logic       first_pending;

  always_comb begin
    next_bfn = bfn + 8'd1;
    next_hfn = hfn;
    if (bfn == 8'd255) begin
      next_hfn = (hfn == 8'(HYPERFRAMES - 1)) ? 8'd0 : hfn + 8'd1;
    end
  end

  logic expected_control;
  logic data_word;
  logic word_ok;

  assign expected_control = port_header == 2'b10 && block_hfn == next_hfn && block_bfn == next_bfn;
  assign data_word = port_header == 2'b01;
  assign word_ok = (word == 7'd0) ? expected_control : data_word;

  // container position of the current word
  logic       container_run;
  logic [3:0] run_word;
  logic [1:0] run_container;
  logic       container_now;
  logic [3:0] word_now;
  logic [1:0] container_index_now;
  logic       container_begin;

  assign container_begin = word == {1'b0, start};
  assign container_now = container_begin || container_run;
  assign word_now = container_begin ? 4'd0 : run_word;
  assign container_index_now = container_begin ? 2'd0 : run_container;

  logic take_word;

  assign take_word = locked && port_valid && word_ok && word != 7'd0 && container_now;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      locked <= 1'b0;
      word <= 7'd0;
      hfn <= 8'd0;
      bfn <= 8'd0;
      first_pending <= 1'b0;
      container_run <= 1'b0;
      run_word <= 4'd0;
      run_container <= 2'd0;
    end else if (port_valid) begin
      if (!locked) begin
        if (control_block) begin
          locked <= 1'b1;
          word <= 7'd1;
          hfn <= block_hfn;
          bfn <= block_bfn;
          first_pending <= 1'b1;
        end
        container_run <= 1'b0;
      end else if (!word_ok) begin
        locked <= 1'b0;
        container_run <= 1'b0;
      end else begin
        word <= (word == 7'(WORDS_PER_FRAME - 1)) ? 7'd0 : word + 7'd1;
        if (word == 7'd0) begin
          hfn <= block_hfn;
          bfn <= block_bfn;
          container_run <= 1'b0;
        end else if (container_now) begin
          if (word_now == 4'(CONTAINER_WORDS - 1)) begin
            run_word <= 4'd0;
            run_container <= container_index_now + 2'd1;
            container_run <= container_index_now != 2'd3;
          end else begin
            run_word <= word_now + 4'd1;
            run_container <= container_index_now;
            container_run <= 1'b1;
          end
          first_pending <= 1'b0;
        end
      end
    end
  end

  // container word stage
  logic        demap_valid;
  logic [63:0] demap_data;
  logic [63:0] previous_data;
  logic [3:0]  demap_word;
  logic [1:0]  demap_container;
  logic [15:0] demap_frame;
  logic        demap_first;

  always_ff @(posedge clk) begin
    if (take_word) begin
      demap_data <= port_data;
      previous_data <= demap_data;
      demap_word <= word_now;
      demap_container <= container_index_now;
      demap_frame <= {hfn, bfn};
      demap_first <= first_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      demap_valid <= 1'b0;
    end else begin
      demap_valid <= take_word;
    end
  end

  // sample extraction, window is the previous container word then this one
  logic [127:0]            window;
  logic [4:0]              sample_first;
  logic [1:0]              sample_number;
  logic [SAMPLE_BITS-1:0]  sample [3];

  assign window = {previous_data, demap_data};

  always_comb begin
    sample_first = '0;
    sample_number = '0;
    sample[0] = '0;
    sample[1] = '0;
    sample[2] = '0;
    for (int q = 0; q < CONTAINER_WORDS; q++) begin
      if (demap_word == 4'(q)) begin
        sample_first = 5'(first_sample(q));
        sample_number = 2'(sample_count(q));
        for (int m = 0; m < 3; m++) begin
          if (m < sample_count(q)) begin
            sample[m] = window[63 + 64 * q - 30 * (first_sample(q) + m) -: SAMPLE_BITS];
          end
        end
      end
    end
  end

  // entry register
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= demap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (demap_valid) begin
      entry_data <= {demap_first, demap_frame, sample_first, demap_container, sample_number,
                     sample[0], sample[1], sample[2]};
    end
  end

endmodule
