// Symbol scheduler. It walks the symbol grid of the air index, waits until every carrier tracked for
// the current symbol has written past the symbol's end, then hands the tracked carriers to the ring
// read one at a time, dropping a carrier whose ring slack is spent at its turn. Tracking follows the
// join indices and the lag rule, and is evaluated by a sweep over the carriers, so that only the
// completion test needs one comparator pair per carrier.
module symbol_scheduler
  import iwf_pkg::*;
#(
  parameter int CARRIER_BITS = $clog2(NUM_CARRIERS)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [NUM_CARRIERS-1:0]                 active,
  input  logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0] join_index,
  input  logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0] written_index,
  input  logic [11:0]                             lag_limit,

  output logic                                    issue_valid,
  input  logic                                    issue_ready,
  output logic [CARRIER_BITS-1:0]                 issue_carrier,
  output logic [INDEX_BITS-1:0]                   issue_window,
  output logic [7:0]                              issue_frame_id,
  output logic [3:0]                              issue_subframe,
  output logic [5:0]                              issue_slot,
  output logic [5:0]                              issue_symbol,

  output logic                                    drop_event,
  output logic                                    lag_event,
  output logic [NUM_CARRIERS-1:0]                 tracked
);

  localparam int C = NUM_CARRIERS;
  localparam logic [INDEX_BITS-1:0] HALF_MODULUS = INDEX_MODULUS >> 1;
  localparam logic [INDEX_BITS-1:0] DROP_SLACK = 31'd1985;
  localparam int OFFSET_BITS = 18;
  localparam int SWEEP_STEPS = C + 4;
  localparam int SETTLE_CYCLES = SWEEP_STEPS + 6;

  // Modular helpers

  function automatic logic [INDEX_BITS-1:0] add_modulo(input logic [INDEX_BITS-1:0] a,
                                                       input logic [INDEX_BITS-1:0] b);
    logic [INDEX_BITS:0] sum;
    logic [INDEX_BITS+1:0] reduced;
    sum = {1'b0, a} + {1'b0, b};
    reduced = {1'b0, sum} - {2'b00, INDEX_MODULUS};
    return reduced[INDEX_BITS+1] ? sum[INDEX_BITS-1:0] : reduced[INDEX_BITS-1:0];
  endfunction

  // x in the circular interval [low, high); wrapped means low > high
  function automatic logic in_interval(input logic [INDEX_BITS-1:0] x,
                                       input logic [INDEX_BITS-1:0] low,
                                       input logic [INDEX_BITS-1:0] high,
                                       input logic wrapped);
    logic above_low;
    logic below_high;
    above_low = x >= low;
    below_high = x < high;
    return wrapped ? (above_low | below_high) : (above_low & below_high);
  endfunction

  // Inputs

  logic [C-1:0]                 active_reg;
  logic [C-1:0][INDEX_BITS-1:0] join_copy;
  logic [C-1:0]                 join_changed;

  always_ff @(posedge clk) begin
    join_copy <= join_index;
    if (!rst_n) begin
      active_reg <= '0;
    end else begin
      active_reg <= active;
    end
  end

  always_comb begin
    for (int c = 0; c < C; c++) begin
      join_changed[c] = join_index[c] != join_copy[c];
    end
  end

  // Symbol grid

  typedef enum logic [3:0] {
    IDLE,
    DIVIDE,
    HALVES,
    WALK,
    PLACE,
    PREPARE,
    SETTLE,
    WAIT,
    ISSUE,
    ADVANCE
  } state_t;

  state_t state;

  logic [INDEX_BITS-1:0] symbol_start;
  logic [INDEX_BITS-1:0] symbol_end;
  logic [INDEX_BITS-1:0] end_half;
  logic                  end_wrapped;
  logic [INDEX_BITS-1:0] window_first;
  logic [INDEX_BITS-1:0] drop_low;
  logic [INDEX_BITS-1:0] drop_high;
  logic                  drop_wrapped;
  logic [INDEX_BITS-1:0] join_low;
  logic [INDEX_BITS-1:0] join_high;
  logic                  join_wrapped;
  logic                  grid_valid;

  logic [9:0] frame;
  logic [3:0] subframe;
  logic       half;
  logic [1:0] slot;
  logic [3:0] symbol;

  logic        long_prefix;
  logic [10:0] symbol_length;
  logic [7:0]  prefix_length;

  assign long_prefix = slot == 2'd0 && symbol == 4'd0;
  assign symbol_length = long_prefix ? 11'd1160 : 11'd1096;
  assign prefix_length = long_prefix ? 8'd136 : 8'd72;

  // next symbol's numbers
  logic [9:0] frame_next;
  logic [3:0] subframe_next;
  logic       half_next;
  logic [1:0] slot_next;
  logic [3:0] symbol_next;

  always_comb begin
    frame_next = frame;
    subframe_next = subframe;
    half_next = half;
    slot_next = slot;
    symbol_next = symbol + 4'd1;
    if (symbol == 4'd13) begin
      symbol_next = 4'd0;
      slot_next = slot + 2'd1;
      if (slot == 2'd3) begin
        half_next = !half;
        if (half) begin
          if (subframe == 4'd9) begin
            subframe_next = 4'd0;
            frame_next = frame + 10'd1;
          end else begin
            subframe_next = subframe + 4'd1;
          end
        end
      end
    end
  end

  // Start search: frame by division of the join index, half subframe by subtraction, then a walk
  logic [INDEX_BITS-1:0] locate_index;
  logic [16:0]           divide_shift;
  logic [6:0]            divide_remainder;
  logic [4:0]            divide_count;
  logic [20:0]           locate_rest;
  logic [16:0]           walk_position;
  logic [3:0]            prepare_step;
  logic [5:0]            settle_count;

  logic [7:0] divide_trial;
  assign divide_trial = {divide_remainder, divide_shift[16]};

  logic [CARRIER_BITS-1:0] first_active_index;

  always_comb begin
    first_active_index = '0;
    for (int c = C - 1; c >= 0; c--) begin
      if (active_reg[c]) begin
        first_active_index = CARRIER_BITS'(c);
      end
    end
  end

  // shared modular adder of the preparation steps
  logic [INDEX_BITS-1:0] prepare_a;
  logic [INDEX_BITS-1:0] prepare_b;
  logic [INDEX_BITS-1:0] prepare_sum;

  always_comb begin
    prepare_a = symbol_start;
    prepare_b = INDEX_BITS'(symbol_length);
    case (prepare_step)
      4'd0: begin
        prepare_a = symbol_start;
        prepare_b = INDEX_BITS'(symbol_length);
      end
      4'd1: begin
        prepare_a = symbol_start;
        prepare_b = INDEX_BITS'(prefix_length);
      end
      4'd2: begin
        prepare_a = symbol_end;
        prepare_b = HALF_MODULUS;
      end
      4'd3: begin
        prepare_a = window_first;
        prepare_b = DROP_SLACK;
      end
      4'd4: begin
        prepare_a = window_first;
        prepare_b = HALF_MODULUS;
      end
      4'd5: begin
        prepare_a = symbol_start;
        prepare_b = HALF_MODULUS + 1'b1;
      end
      4'd6: begin
        prepare_a = symbol_start;
        prepare_b = INDEX_BITS'(1);
      end
      default: begin
        prepare_a = symbol_start;
        prepare_b = '0;
      end
    endcase
    prepare_sum = add_modulo(prepare_a, prepare_b);
  end

  // Tracking state
  logic [C-1:0]                 joined;
  logic [C-1:0]                 lagging;
  logic [C-1:0]                 rejoin_pending;
  logic [C-1:0][INDEX_BITS-1:0] rejoin_index;
  logic [C-1:0]                 join_dirty;

  assign tracked = active_reg & joined & ~lagging;

  // Completion test, one comparator pair per carrier
  logic [C-1:0] written_past;

  always_ff @(posedge clk) begin
    for (int c = 0; c < C; c++) begin
      written_past[c] <= in_interval(written_index[c], symbol_end, end_half, end_wrapped);
    end
  end

  logic complete;
  assign complete = (&(written_past | ~tracked)) && (|tracked);

  // Carrier sweep shared by the join and lag tests
  logic [4:0] sweep;
  logic       sweep_carrier;
  logic [CARRIER_BITS-1:0] sweep_index;

  assign sweep_carrier = sweep < 5'(C);
  assign sweep_index = sweep[CARRIER_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n || sweep == 5'(SWEEP_STEPS - 1)) begin
      sweep <= '0;
    end else begin
      sweep <= sweep + 5'd1;
    end
  end

  // Join test: the symbol starts at or after the carrier's join index
  logic                    join_sample_valid;
  logic [CARRIER_BITS-1:0] join_sample_carrier;
  logic [INDEX_BITS-1:0]   join_sample_index;
  logic                    join_result_valid;
  logic [CARRIER_BITS-1:0] join_result_carrier;
  logic                    join_result_reached;

  always_ff @(posedge clk) begin
    join_sample_carrier <= sweep_index;
    // Sample the live join index: the registered copy is one cycle old in the cycle that the index
    // changes, and a stale sample would then clear the carrier's dirty flag.
    join_sample_index <= rejoin_pending[sweep_index] ? rejoin_index[sweep_index] : join_index[sweep_index];
    join_result_carrier <= join_sample_carrier;
    join_result_reached <= in_interval(join_sample_index, join_low, join_high, join_wrapped);
    if (!rst_n) begin
      join_sample_valid <= 1'b0;
      join_result_valid <= 1'b0;
    end else begin
      join_sample_valid <= sweep_carrier;
      join_result_valid <= join_sample_valid;
    end
  end

  // Lag test: offset of each written index from the last sweep's leader, clamped to a window
  localparam logic signed [INDEX_BITS:0] HALF_SIGNED = $signed({1'b0, HALF_MODULUS});
  localparam logic signed [INDEX_BITS:0] WINDOW = $signed((INDEX_BITS+1)'(1 << (OFFSET_BITS - 1)));
  localparam logic signed [INDEX_BITS:0] MODULUS_SIGNED = $signed({1'b0, INDEX_MODULUS});

  logic                          lead_valid;
  logic [1:0]                    lead_sweeps;
  logic [INDEX_BITS-1:0]         lead_index;

  logic                          lag_sample_valid;
  logic                          lag_sample_live;
  logic                          lag_difference_live;
  logic                          lag_range_live;
  logic                          lag_offset_live;
  logic [CARRIER_BITS-1:0]       lag_sample_carrier;
  logic [INDEX_BITS-1:0]         lag_sample_index;
  logic                          lag_difference_valid;
  logic [CARRIER_BITS-1:0]       lag_difference_carrier;
  logic [INDEX_BITS-1:0]         lag_difference_index;
  logic signed [INDEX_BITS:0]    lag_difference;
  logic                          lag_range_valid;
  logic [CARRIER_BITS-1:0]       lag_range_carrier;
  logic [INDEX_BITS-1:0]         lag_range_index;
  logic [OFFSET_BITS-1:0]        lag_range_low_bits;
  logic [1:0]                    lag_range_correction;
  logic                          lag_range_inside;
  logic                          lag_range_positive;
  logic                          lag_offset_valid;
  logic [CARRIER_BITS-1:0]       lag_offset_carrier;
  logic [INDEX_BITS-1:0]         lag_offset_index;
  logic signed [OFFSET_BITS-1:0] lag_offset;

  // The modular difference is needed exactly only near zero, so the range stage decides from the
  // raw difference which multiple of M applies and whether the result fits the window, and the
  // offset stage adds the correction on the low bits alone.
  logic difference_high;
  logic difference_low;
  logic difference_inside;
  logic difference_positive;

  always_comb begin
    difference_high = lag_difference >= HALF_SIGNED;
    difference_low = lag_difference < -HALF_SIGNED;
    if (difference_high) begin
      difference_inside = lag_difference >= MODULUS_SIGNED - WINDOW;
      difference_positive = 1'b0;
    end else if (difference_low) begin
      difference_inside = lag_difference < WINDOW - MODULUS_SIGNED;
      difference_positive = 1'b1;
    end else begin
      difference_inside = lag_difference >= -WINDOW && lag_difference < WINDOW;
      difference_positive = !lag_difference[INDEX_BITS];
    end
  end

  logic [OFFSET_BITS-1:0] correction_bits;

  always_comb begin
    case (lag_range_correction)
      2'd1: correction_bits = OFFSET_BITS'(-MODULUS_SIGNED);
      2'd2: correction_bits = OFFSET_BITS'(MODULUS_SIGNED);
      default: correction_bits = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    lag_sample_carrier <= sweep_index;
    lag_sample_index <= written_index[sweep_index];

    // A written index sampled before the carrier was active, or as its join moved, is not judged.
    lag_sample_live <= active_reg[sweep_index] && !join_changed[sweep_index];
    lag_difference_live <= lag_sample_live;
    lag_range_live <= lag_difference_live;
    lag_offset_live <= lag_range_live;
    lag_difference_carrier <= lag_sample_carrier;
    lag_difference_index <= lag_sample_index;
    lag_difference <= $signed({1'b0, lag_sample_index}) - $signed({1'b0, lead_index});
    lag_range_carrier <= lag_difference_carrier;
    lag_range_index <= lag_difference_index;
    lag_range_low_bits <= lag_difference[OFFSET_BITS-1:0];
    lag_range_correction <= difference_high ? 2'd1 : (difference_low ? 2'd2 : 2'd0);
    lag_range_inside <= difference_inside;
    lag_range_positive <= difference_positive;
    lag_offset_carrier <= lag_range_carrier;
    lag_offset_index <= lag_range_index;
    if (lag_range_inside) begin
      lag_offset <= $signed(lag_range_low_bits + correction_bits);
    end else begin
      lag_offset <= lag_range_positive ? {1'b0, {(OFFSET_BITS-1){1'b1}}} : {1'b1, {(OFFSET_BITS-1){1'b0}}};
    end
    if (!rst_n) begin
      lag_sample_valid <= 1'b0;
      lag_difference_valid <= 1'b0;
      lag_range_valid <= 1'b0;
      lag_offset_valid <= 1'b0;
    end else begin
      lag_sample_valid <= sweep_carrier;
      lag_difference_valid <= lag_sample_valid;
      lag_range_valid <= lag_difference_valid;
      lag_offset_valid <= lag_range_valid;
    end
  end

  // leader of the sweep
  logic                          best_valid;
  logic signed [OFFSET_BITS-1:0] best_offset;
  logic [INDEX_BITS-1:0]         best_index;
  logic                          best_take;
  logic                          sweep_last;

  assign best_take = lag_offset_valid && lag_offset_live && active_reg[lag_offset_carrier]
                     && (!best_valid || lag_offset > best_offset);
  assign sweep_last = lag_offset_valid && lag_offset_carrier == CARRIER_BITS'(C - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_offset <= '0;
      best_index <= '0;
      lead_valid <= 1'b0;
      lead_sweeps <= '0;
      lead_index <= '0;
    end else begin
      if (sweep_last) begin
        best_valid <= 1'b0;
        if (best_take || best_valid) begin
          lead_index <= best_take ? lag_offset_index : best_index;
          lead_sweeps <= (lead_sweeps == 2'd2) ? 2'd2 : lead_sweeps + 2'd1;
        end else begin
          lead_sweeps <= '0;
        end
      end else if (best_take) begin
        best_valid <= 1'b1;
        best_offset <= lag_offset;
        best_index <= lag_offset_index;
      end
      lead_valid <= lead_sweeps == 2'd2;
    end
  end

  logic lag_over;
  assign lag_over = ($signed({lag_offset[OFFSET_BITS-1], lag_offset}) + $signed({7'b0, lag_limit})) < 0;

  // Tracking flags
  logic lag_enter;
  logic lag_leave;

  assign lag_enter = lead_valid && lag_offset_valid && lag_offset_live && active_reg[lag_offset_carrier]
                     && !lagging[lag_offset_carrier] && lag_over;
  assign lag_leave = lead_valid && lag_offset_valid && lag_offset_live && active_reg[lag_offset_carrier]
                     && lagging[lag_offset_carrier] && !lag_over;

  always_ff @(posedge clk) begin
    if (lag_leave) begin
      rejoin_index[lag_offset_carrier] <= lag_offset_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined <= '0;
      lagging <= '0;
      rejoin_pending <= '0;
      join_dirty <= '0;
      lag_event <= 1'b0;
    end else begin
      lag_event <= lag_enter;

      if (join_sample_valid) begin
        join_dirty[join_sample_carrier] <= 1'b0;
      end

      if (join_result_valid && grid_valid && join_result_reached && !join_dirty[join_result_carrier]) begin
        joined[join_result_carrier] <= 1'b1;
        rejoin_pending[join_result_carrier] <= 1'b0;
      end

      if (lag_enter) begin
        lagging[lag_offset_carrier] <= 1'b1;
        joined[lag_offset_carrier] <= 1'b0;
        join_dirty[lag_offset_carrier] <= 1'b1;
      end

      if (lag_leave) begin
        lagging[lag_offset_carrier] <= 1'b0;
        joined[lag_offset_carrier] <= 1'b0;
        rejoin_pending[lag_offset_carrier] <= 1'b1;
        join_dirty[lag_offset_carrier] <= 1'b1;
      end

      for (int c = 0; c < C; c++) begin
        if (!active_reg[c] || join_changed[c]) begin
          joined[c] <= 1'b0;
          lagging[c] <= 1'b0;
          rejoin_pending[c] <= 1'b0;
          join_dirty[c] <= 1'b1;
        end
      end
    end
  end

  // Turn of each carrier: ring slack test on the head of the issue list
  logic [C-1:0]            issue_mask;
  logic [C-1:0]            head_mask;
  logic [CARRIER_BITS-1:0] head;
  logic                    head_present;

  assign head_mask = (state == ISSUE) ? issue_mask : tracked;
  assign head_present = |head_mask;

  always_comb begin
    head = '0;
    for (int c = C - 1; c >= 0; c--) begin
      if (head_mask[c]) begin
        head = CARRIER_BITS'(c);
      end
    end
  end

  logic                    slack_sample_valid;
  logic [CARRIER_BITS-1:0] slack_sample_carrier;
  logic [INDEX_BITS-1:0]   slack_sample_index;
  logic                    slack_result_valid;
  logic [CARRIER_BITS-1:0] slack_result_carrier;
  logic                    slack_result_spent;

  always_ff @(posedge clk) begin
    slack_sample_carrier <= head;
    slack_sample_index <= written_index[head];
    slack_result_carrier <= slack_sample_carrier;
    slack_result_spent <= in_interval(slack_sample_index, drop_low, drop_high, drop_wrapped);
    if (!rst_n) begin
      slack_sample_valid <= 1'b0;
      slack_result_valid <= 1'b0;
    end else begin
      slack_sample_valid <= head_present;
      slack_result_valid <= slack_sample_valid;
    end
  end

  logic head_checked;
  logic take_issue;
  logic take_drop;

  assign head_checked = state == ISSUE && slack_result_valid && slack_result_carrier == head && issue_mask[head];
  assign issue_valid = head_checked && !slack_result_spent;
  assign take_issue = issue_valid && issue_ready;
  assign take_drop = head_checked && slack_result_spent && issue_ready;
  assign issue_carrier = slack_result_carrier;
  assign issue_window = window_first;
  assign issue_frame_id = frame[7:0];
  assign issue_subframe = subframe;
  assign issue_slot = {3'b000, half, slot};
  assign issue_symbol = {2'b00, symbol};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      grid_valid <= 1'b0;
      issue_mask <= '0;
      drop_event <= 1'b0;
      prepare_step <= '0;
      settle_count <= '0;
      frame <= '0;
      subframe <= '0;
      half <= 1'b0;
      slot <= '0;
      symbol <= '0;
    end else begin
      drop_event <= 1'b0;
      case (state)
        IDLE: begin
          grid_valid <= 1'b0;
          if (|active_reg) begin
            locate_index <= join_copy[first_active_index];
            divide_shift <= join_copy[first_active_index][INDEX_BITS-1:14];
            divide_remainder <= '0;
            divide_count <= '0;
            frame <= '0;
            state <= DIVIDE;
          end
        end

        // restoring division of the index's upper bits by 75
        DIVIDE: begin
          divide_shift <= {divide_shift[15:0], 1'b0};
          divide_count <= divide_count + 5'd1;
          if (divide_trial >= 8'd75) begin
            divide_remainder <= 7'(divide_trial - 8'd75);
            frame <= {frame[8:0], 1'b1};
          end else begin
            divide_remainder <= divide_trial[6:0];
            frame <= {frame[8:0], 1'b0};
          end
          if (divide_count == 5'd16) begin
            state <= HALVES;
          end
        end

        HALVES: begin
          if (divide_count == 5'd17) begin
            locate_rest <= {divide_remainder, locate_index[13:0]};
            subframe <= '0;
            half <= 1'b0;
            divide_count <= '0;
          end else if (locate_rest >= 21'd61440) begin
            locate_rest <= locate_rest - 21'd61440;
            half <= !half;
            if (half) begin
              subframe <= subframe + 4'd1;
            end
          end else begin
            slot <= '0;
            symbol <= '0;
            walk_position <= '0;
            state <= WALK;
          end
        end

        WALK: begin
          if (17'(walk_position) < 17'(locate_rest)) begin
            walk_position <= walk_position + 17'(symbol_length);
            frame <= frame_next;
            subframe <= subframe_next;
            half <= half_next;
            slot <= slot_next;
            symbol <= symbol_next;
          end else begin
            state <= PLACE;
          end
        end

        PLACE: begin
          symbol_start <= add_modulo(locate_index, INDEX_BITS'(walk_position - 17'(locate_rest)));
          prepare_step <= '0;
          state <= PREPARE;
        end

        PREPARE: begin
          prepare_step <= prepare_step + 4'd1;
          case (prepare_step)
            4'd0: symbol_end <= prepare_sum;
            4'd1: window_first <= prepare_sum;
            4'd2: end_half <= prepare_sum;
            4'd3: drop_low <= prepare_sum;
            4'd4: drop_high <= prepare_sum;
            4'd5: join_low <= prepare_sum;
            4'd6: join_high <= prepare_sum;
            default: begin
              end_wrapped <= symbol_end > end_half;
              drop_wrapped <= drop_low > drop_high;
              join_wrapped <= join_low > join_high;
              settle_count <= '0;
              state <= SETTLE;
            end
          endcase
        end

        // one full sweep with the new symbol before tracking is trusted
        SETTLE: begin
          settle_count <= settle_count + 6'd1;
          grid_valid <= 1'b1;
          if (settle_count == 6'(SETTLE_CYCLES)) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!(|active_reg)) begin
            state <= IDLE;
          end else if (!(|tracked)) begin
            state <= ADVANCE;
          end else if (complete) begin
            issue_mask <= tracked;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (take_issue || take_drop) begin
            issue_mask[head] <= 1'b0;
          end
          if (take_drop) begin
            drop_event <= 1'b1;
          end
          if (!(|issue_mask)) begin
            state <= ADVANCE;
          end
        end

        ADVANCE: begin
          grid_valid <= 1'b0;
          symbol_start <= symbol_end;
          frame <= frame_next;
          subframe <= subframe_next;
          half <= half_next;
          slot <= slot_next;
          symbol <= symbol_next;
          prepare_step <= '0;
          state <= PREPARE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
