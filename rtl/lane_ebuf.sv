// Lane elastic buffer: eight entries from rx_clk into core_clk.
// Pointers cross in Gray code through two-flop synchronizers, and an entry is read only once the
// synchronized write pointer has passed it. A reset of either side raises a flush request that
// holds the other side's pointer at zero until it is acknowledged, so both pointers are zero
// before either side moves again, whatever the order and length of the two resets.
module lane_ebuf
  import iwf_pkg::*;
(
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  input  logic [ENTRY_BITS-1:0] write_data,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  output logic [ENTRY_BITS-1:0] read_data,
  input  logic                  read_ready,
  output logic                  slip
);

  localparam int DEPTH = 8;

  logic [ENTRY_BITS-1:0] store [DEPTH];

  // pointers and flush handshake
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic       write_flush;
  logic       write_ack;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_sync;
  logic       read_flush;
  logic       read_ack;

  // write side
  logic [3:0] read_gray_sync;
  logic       slip_toggle;
  logic [1:0] read_state_sync;
  logic       read_flush_sync;
  logic       read_ack_sync;

  sync_bit #(.WIDTH(4)) read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  sync_bit #(.WIDTH(2)) read_state_to_write (
    .clk(write_clk),
    .d({read_flush, read_ack}),
    .q(read_state_sync)
  );

  assign read_flush_sync = read_state_sync[1];
  assign read_ack_sync = read_state_sync[0];

  logic       write_full;
  logic       write_hold;
  logic [3:0] write_binary_next;

  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_hold = write_flush || read_flush_sync;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      write_flush <= 1'b1;
      write_ack <= 1'b0;
      slip_toggle <= 1'b0;
    end else begin
      write_ack <= read_flush_sync;
      if (write_flush && read_ack_sync && read_gray_sync == 4'd0) begin
        write_flush <= 1'b0;
      end
      if (read_flush_sync) begin
        write_binary <= 4'd0;
        write_gray <= 4'd0;
      end else if (write_valid && !write_hold) begin
        if (write_full) begin
          slip_toggle <= ~slip_toggle;
        end else begin
          write_binary <= write_binary_next;
          write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !write_hold && !write_full) begin
      store[write_binary[2:0]] <= write_data;
    end
  end

  // read side
  logic [2:0] write_state_sync;
  logic       write_flush_sync;
  logic       write_ack_sync;
  logic       slip_toggle_sync;

  sync_bit #(.WIDTH(4)) write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_bit #(.WIDTH(3)) write_state_to_read (
    .clk(read_clk),
    .d({write_flush, write_ack, slip_toggle}),
    .q(write_state_sync)
  );

  assign write_flush_sync = write_state_sync[2];
  assign write_ack_sync = write_state_sync[1];
  assign slip_toggle_sync = write_state_sync[0];

  logic       read_hold;
  logic       read_empty;
  logic       read_load;
  logic [3:0] read_binary_next;

  assign read_hold = read_flush || write_flush_sync;
  assign read_empty = read_gray == write_gray_sync;
  assign read_load = !read_hold && !read_empty && (!read_valid || read_ready);
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_flush <= 1'b1;
      read_ack <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ack <= write_flush_sync;
      if (read_flush && write_ack_sync && write_gray_sync == 4'd0) begin
        read_flush <= 1'b0;
      end
      if (write_flush_sync) begin
        read_binary <= 4'd0;
        read_gray <= 4'd0;
      end else if (read_load) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
      end
      if (read_hold) begin
        read_valid <= 1'b0;
      end else if (read_load) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_load) begin
      read_data <= store[read_binary[2:0]];
    end
  end

  // Slip toggle edge, taken one cycle after the synchronizer so that a toggle cleared by a write
  // side reset is always seen together with, or after, that side's flush request.
  logic toggle_delayed;
  logic toggle_seen;

  always_ff @(posedge read_clk) begin
    toggle_delayed <= slip_toggle_sync;
    toggle_seen <= toggle_delayed;
    if (!read_rst_n) begin
      slip <= 1'b0;
    end else begin
      slip <= toggle_delayed != toggle_seen && !read_hold;
    end
  end

endmodule
