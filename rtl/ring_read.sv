// Ring read. Each command reads one carrier's 1,024-sample window from its ring and feeds it to the
// FFT, path p taking x[256p + t/2 + 128(t mod 2)] in cycle t. Words w and w+16 of every quarter are
// read for each block of 16 cycles, eight reads spaced two cycles apart, one block ahead of the
// output, into the half of the quarter buffer that the output is not using. The sequence advances
// only with the common enable; a read leaves in the first cycle of its step and its word lands in
// the buffer two cycles later, whether or not the pipeline moves meanwhile.
module ring_read
  import iwf_pkg::*;
#(
  parameter int CARRIER_BITS = $clog2(NUM_CARRIERS)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             advance,

  input  logic                             issue_valid,
  output logic                             issue_ready,
  input  logic [CARRIER_BITS-1:0]          issue_carrier,
  // only the word index bits below the epoch tag's top are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]            issue_window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                       issue_frame_id,
  input  logic [3:0]                       issue_subframe,
  input  logic [5:0]                       issue_slot,
  input  logic [5:0]                       issue_symbol,

  output logic [NUM_CARRIERS-1:0]          ring_read_enable,
  output logic [NUM_CARRIERS-1:0][7:0]     ring_read_address,
  input  logic [NUM_CARRIERS-1:0][255:0]   ring_read_data,

  output logic                             in_valid,
  output logic                             in_first,
  output logic [3:0][31:0]                 in_data,

  output logic                             meta_valid,
  output logic [CARRIER_BITS-1:0]          meta_carrier,
  output logic [7:0]                       meta_frame_id,
  output logic [3:0]                       meta_subframe,
  output logic [5:0]                       meta_slot,
  output logic [5:0]                       meta_symbol,
  output logic                             meta_stale
);

  localparam int GROUPS = NUM_CARRIERS / CARRIERS_PER_LANE;
  localparam int DATA_BITS = 8 * SAMPLE_BITS;

  typedef struct packed {
    logic [CARRIER_BITS-1:0] carrier;
    logic [23:0]             base;
    logic [7:0]              frame_id;
    logic [3:0]              subframe;
    logic [5:0]              slot;
    logic [5:0]              symbol;
  } command_t;

  command_t issued;

  assign issued = '{
    carrier:  issue_carrier,
    base:     issue_window[26:3],
    frame_id: issue_frame_id,
    subframe: issue_subframe,
    slot:     issue_slot,
    symbol:   issue_symbol
  };

  // Sequence state, held while advance is low
  logic       busy;
  logic [3:0] phase;
  logic       half;
  logic       read_active;
  logic [3:0] read_block;
  command_t   read_command;
  logic       read_parity;
  logic       pending_valid;
  command_t   pending_command;
  logic       output_valid;
  logic       output_first;
  logic       meta_due;
  logic       meta_parity;

  logic take;
  logic block_end;
  logic start_now;
  command_t start_command;

  assign issue_ready = rst_n && advance && !pending_valid && (!read_active || read_block == 4'd15);
  assign take = issue_valid && issue_ready;
  assign block_end = busy && phase == 4'd15;
  assign start_command = pending_valid ? pending_command : issued;

  always_comb begin
    if (!busy) begin
      start_now = take;
    end else begin
      start_now = block_end && (!read_active || read_block == 4'd15) && (pending_valid || take);
    end
  end

  // next step
  logic       busy_next;
  logic [3:0] phase_next;
  logic       half_next;
  logic       read_active_next;
  logic [3:0] read_block_next;
  logic       read_continues;

  assign read_continues = read_active && read_block != 4'd15;

  always_comb begin
    busy_next = busy;
    phase_next = busy ? phase + 4'd1 : 4'd0;
    half_next = block_end ? !half : half;
    read_active_next = read_active;
    read_block_next = read_block;
    if (!busy) begin
      busy_next = take;
      read_active_next = take;
      read_block_next = '0;
    end else if (block_end) begin
      if (read_continues) begin
        read_block_next = read_block + 4'd1;
      end else begin
        read_active_next = start_now;
        read_block_next = '0;
      end
      busy_next = read_active_next || read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      half <= 1'b0;
      read_active <= 1'b0;
      read_block <= '0;
      read_parity <= 1'b0;
      pending_valid <= 1'b0;
      output_valid <= 1'b0;
      output_first <= 1'b0;
      meta_due <= 1'b0;
      meta_parity <= 1'b0;
    end else if (advance) begin
      busy <= busy_next;
      phase <= phase_next;
      half <= half_next;
      read_active <= read_active_next;
      read_block <= read_block_next;
      if (start_now) begin
        read_parity <= !read_parity;
      end
      if (pending_valid) begin
        pending_valid <= !start_now;
      end else begin
        pending_valid <= take && !start_now;
      end
      if (block_end) begin
        output_valid <= read_active;
        output_first <= read_active && read_block == 4'd0;
      end
      if (block_end && read_active && read_block == 4'd15) begin
        meta_due <= 1'b1;
        meta_parity <= read_parity;
      end else if (meta_due && phase == 4'd2) begin
        meta_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (start_now) begin
        read_command <= start_command;
      end
      if (take && !start_now) begin
        pending_command <= issued;
      end
    end
  end

  // Read of the next step
  logic                    request;
  logic [2:0]              request_index;
  logic [1:0]              request_path;
  logic                    request_part;
  logic [23:0]             request_word;
  logic [CARRIER_BITS-1:0] request_carrier;

  assign request = read_active_next && !phase_next[0];
  assign request_index = phase_next[3:1];
  assign request_path = request_index[2:1];
  assign request_part = request_index[0];
  assign request_carrier = start_now ? start_command.carrier : read_command.carrier;

  // a new window begins with its first word, so the adder is needed only while a window continues
  always_comb begin
    if (start_now) begin
      request_word = start_command.base;
    end else begin
      request_word = read_command.base + {17'd0, request_path, request_part, read_block_next};
    end
  end

  logic                    read_valid;
  logic [7:0]              read_address;
  logic [1:0]              read_ring;
  logic [$clog2(GROUPS)-1:0] read_group;
  logic [3:0]              read_slot;
  logic [15:0]             read_tag;
  logic                    read_slot_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      ring_read_enable <= '0;
    end else begin
      read_valid <= advance && request;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        ring_read_enable[c] <= advance && request && request_carrier == CARRIER_BITS'(c);
      end
    end
    if (advance) begin
      read_address <= request_word[7:0];
      read_tag <= request_word[23:8];
      read_ring <= request_carrier[1:0];
      read_group <= request_carrier[CARRIER_BITS-1:2];
      read_slot <= {!half_next, request_path, request_part};
      read_slot_parity <= start_now ? !read_parity : read_parity;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      ring_read_address[c] = read_address;
    end
  end

  // Landing, two cycles after each read
  logic                      land_valid;
  logic [1:0]                land_ring;
  logic [$clog2(GROUPS)-1:0] land_group;
  logic [3:0]                land_slot;
  logic [15:0]               land_tag;
  logic                      land_parity;
  logic                      place_valid;
  logic [$clog2(GROUPS)-1:0] place_group;
  logic [3:0]                place_slot;
  logic [15:0]               place_tag;
  logic                      place_parity;

  always_ff @(posedge clk) begin
    land_ring <= read_ring;
    land_group <= read_group;
    land_slot <= read_slot;
    land_tag <= read_tag;
    land_parity <= read_slot_parity;
    place_group <= land_group;
    place_slot <= land_slot;
    place_tag <= land_tag;
    place_parity <= land_parity;
    if (!rst_n) begin
      land_valid <= 1'b0;
      place_valid <= 1'b0;
    end else begin
      land_valid <= read_valid;
      place_valid <= land_valid;
    end
  end

  logic [GROUPS-1:0][255:0] group_word;

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    ring_read_group group (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .capture(land_valid && land_group == g),
      .select(land_ring),
      .read_data(ring_read_data[CARRIERS_PER_LANE*g +: CARRIERS_PER_LANE]),
      .word(group_word[g])
    );
  end

  logic [255:0] placed_word;
  assign placed_word = group_word[place_group];

  // Quarter buffer: slot {half, path, part}. Its words are written when they land, so the gates
  // follow the landing rather than advance; the output side holds with advance.
  logic [15:0][DATA_BITS-1:0] buffer;

  for (genvar w = 0; w < 16; w++) begin : words
    logic                 gated_clk;
    logic [DATA_BITS-1:0] stored;

    clock_gate gate (
      .clk(clk),
      .enable(place_valid && place_slot == w),
      .reset(!rst_n),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= placed_word[DATA_BITS-1:0];
    end

    assign buffer[w] = stored;
  end

  // Epoch check
  logic       mismatch;
  logic       mismatch_parity;
  logic [1:0] stale;

  always_ff @(posedge clk) begin
    mismatch_parity <= place_parity;
    if (!rst_n) begin
      mismatch <= 1'b0;
      stale <= '0;
    end else begin
      mismatch <= place_valid && placed_word[255:240] != place_tag;
      if (advance && start_now) begin
        stale[!read_parity] <= 1'b0;
      end
      if (mismatch) begin
        stale[mismatch_parity] <= 1'b1;
      end
    end
  end

  // FFT input
  logic                  output_clk;
  logic [3:0][31:0]      output_data;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [SAMPLE_BITS-1:0] sample;
      sample = buffer[{half, 2'(p), phase[0]}][SAMPLE_BITS*phase[3:1] +: SAMPLE_BITS];
      output_data[p] = {sample[29], sample[29:15], sample[14], sample[14:0]};
    end
  end

  clock_gate output_gate (
    .clk(clk),
    .enable(advance),
    .reset(!rst_n),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    in_data <= output_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (advance) begin
      in_valid <= busy && output_valid;
      in_first <= busy && output_first && phase == 4'd0;
    end
  end

  // Metadata, once the window's last word has landed and been checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= 1'b0;
    end else begin
      meta_valid <= advance && busy && meta_due && phase == 4'd2;
    end
    if (advance) begin
      if (block_end && read_active && read_block == 4'd15) begin
        meta_carrier <= read_command.carrier;
        meta_frame_id <= read_command.frame_id;
        meta_subframe <= read_command.subframe;
        meta_slot <= read_command.slot;
        meta_symbol <= read_command.symbol;
      end
      if (meta_due && phase == 4'd2) begin
        meta_stale <= stale[meta_parity];
      end
    end
  end

endmodule
