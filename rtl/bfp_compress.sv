// Block floating point compressor for one reorder bank at a time.
// It reads the 792 used bins (words 157 to 255, then 0 to 98), three words a PRB, and writes each
// PRB's 28 compressed bytes into slot (PRB mod 4). The exponent is found by ORing the magnitude bits
// 14:8 of all 24 values as the words arrive, so the search costs no extra stage. A PRB is read only
// while its slot is free, so the pipeline runs without stalls and never overruns a slot.
module bfp_compress (
  input  logic                  clk,
  input  logic                  rst_n,

  // request from the packetizer
  input  logic                  bank_start,
  input  logic                  bank_discard,
  output logic                  reader_idle,

  // reorder bank
  output logic                  read_enable,
  output logic [7:0]            read_address,
  input  logic [127:0]          read_data,
  output logic                  bank_done,

  // compressed PRBs, byte 0 (the exponent) in element 0
  output logic [3:0][27:0][7:0] prb_data,
  output logic [3:0]            prb_valid,
  input  logic [3:0]            prb_release
);

  localparam int PRBS = 66;
  localparam logic [7:0] FIRST_WORD = 8'd157;

  // read issue
  logic       reading;
  logic [6:0] prb_count;
  logic [1:0] issue_word;
  logic [3:0] slot_busy;
  logic       issue;
  logic       issue_last;
  logic [1:0] read_word;
  logic [1:0] read_slot;
  logic       read_last;
  logic [2:0] done_history;

  assign issue = reading & (issue_word != 2'd0 | ~slot_busy[prb_count[1:0]]);
  assign issue_last = prb_count == 7'(PRBS - 1) && issue_word == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      prb_count <= '0;
      issue_word <= '0;
      slot_busy <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_last <= 1'b0;
      bank_done <= 1'b0;
      done_history <= '0;
    end else begin
      if (bank_start && !bank_discard) begin
        reading <= 1'b1;
        prb_count <= '0;
        issue_word <= '0;
        read_address <= FIRST_WORD;
      end else begin
        if (issue) begin
          if (issue_word == 2'd2) begin
            issue_word <= '0;
            prb_count <= prb_count + 7'd1;
          end else begin
            issue_word <= issue_word + 2'd1;
          end
          if (issue_last) begin
            reading <= 1'b0;
          end
        end
        if (read_enable) begin
          read_address <= read_address + 8'd1;
        end
      end

      for (int slot = 0; slot < 4; slot++) begin
        if (prb_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end else if (issue && issue_word == 2'd0 && prb_count[1:0] == 2'(slot)) begin
          slot_busy[slot] <= 1'b1;
        end
      end
      read_enable <= issue;
      read_last <= issue & issue_last;

      // The bank is released in the cycle its last word is on read_data. A stale record's bank is
      // released at once.
      bank_done <= (read_enable & read_last) | (bank_start & bank_discard);
      done_history <= {done_history[1:0], bank_done};
    end
  end

  always_ff @(posedge clk) begin
    read_word <= issue_word;
    read_slot <= prb_count[1:0];
  end

  // Give out_reorder three cycles after bank_done to present its next bank on bank_ready.
  assign reader_idle = ~reading & ~read_enable & ~bank_done & ~|done_history;

  // bank data, valid in the cycle after the read edge
  logic         fetch_valid;
  logic [1:0]   fetch_word;
  logic [1:0]   fetch_slot;
  logic         word_valid;
  logic [1:0]   word_position;
  logic [1:0]   word_slot;
  logic [127:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      word_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= read_word;
    fetch_slot <= read_slot;
    word_position <= fetch_word;
    word_slot <= fetch_slot;
    word_data <= read_data;
  end

  // exponent search
  // A value v fits in 9 bits after v >>> e exactly when bits 14:8 of (v xor its sign) are zero above
  // bit 7 + e, so the exponent is the length of the OR of those bits over the PRB.
  function automatic logic [6:0] magnitude_bits(input logic [127:0] word);
    logic [6:0] bits;
    bits = '0;
    for (int value = 0; value < 8; value++) begin
      bits |= word[16*value+8 +: 7] ^ {7{word[16*value+15]}};
    end
    return bits;
  endfunction

  logic [6:0] magnitude_so_far;
  logic [6:0] prb_magnitude;
  logic [7:0] exponent_select;
  logic [7:0] exponent_next;

  assign prb_magnitude = (word_position == 2'd0 ? 7'd0 : magnitude_so_far) | magnitude_bits(word_data);

  always_comb begin
    exponent_next = 8'd1;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (prb_magnitude[bit_index]) begin
        exponent_next = 8'd1 << (bit_index + 1);
      end
    end
  end

  // raw PRB and its exponent
  logic [2:0][127:0] raw_words;
  logic              pack_valid;
  logic [1:0]        pack_slot;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      magnitude_so_far <= prb_magnitude;
      raw_words[word_position] <= word_data;
    end
    if (word_valid && word_position == 2'd2) begin
      exponent_select <= exponent_next;
      pack_slot <= word_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= word_valid & word_position == 2'd2;
    end
  end

  // mantissas
  function automatic logic [8:0] mantissa(input logic [15:0] value, input logic [7:0] shift);
    logic [8:0] result;
    result = '0;
    for (int amount = 0; amount < 8; amount++) begin
      result |= {9{shift[amount]}} & value[amount +: 9];
    end
    return result;
  endfunction

  logic [2:0]   exponent;
  logic [215:0] mantissa_bits;
  logic [27:0][7:0] packed_prb;

  assign exponent[0] = exponent_select[1] | exponent_select[3] | exponent_select[5] | exponent_select[7];
  assign exponent[1] = exponent_select[2] | exponent_select[3] | exponent_select[6] | exponent_select[7];
  assign exponent[2] = exponent_select[4] | exponent_select[5] | exponent_select[6] | exponent_select[7];

  // RE r is bin r mod 4 of word r / 4, I in bits 31:16 and Q in 15:0, packed I then Q from the MSB
  always_comb begin
    for (int element = 0; element < 12; element++) begin
      mantissa_bits[215-18*element -: 9] = mantissa(raw_words[element/4][32*(element%4)+16 +: 16], exponent_select);
      mantissa_bits[206-18*element -: 9] = mantissa(raw_words[element/4][32*(element%4) +: 16], exponent_select);
    end
    packed_prb[0] = {5'b00000, exponent};
    for (int byte_index = 1; byte_index < 28; byte_index++) begin
      packed_prb[byte_index] = mantissa_bits[223-8*byte_index -: 8];
    end
  end

  // slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (pack_valid && pack_slot == 2'(slot)) begin
        prb_data[slot] <= packed_prb;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (prb_release[slot]) begin
          prb_valid[slot] <= 1'b0;
        end else if (pack_valid && pack_slot == 2'(slot)) begin
          prb_valid[slot] <= 1'b1;
        end
      end
    end
  end

endmodule
