// Output reorder: two 256 x 128 banks, one carrier-symbol each, written by the FFT and read by bin.
// A carrier's 256 output cycles go to word bitrev8(t) of the write bank, paths 1 and 2 crossed, so
// word m holds bins 4m to 4m+3 with bin 4m in the low bits. A full bank waits for the reader, which
// releases it with bank_done. The common enable advance is a register: it is low exactly while the
// FFT output holds a sample for a bank that is still full, and the next value is formed from the
// next state so that the enable needs no logic after its flop.
module out_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fft_first_next,
  input  logic             fft_first,
  input  logic [3:0][31:0] fft_data,
  output logic             advance,
  output logic             frame_out,
  output logic             bank_ready,
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  output logic [127:0]     read_data,
  input  logic             bank_done
);

  import fft_pkg::*;

  logic         writing;
  logic [7:0]   count;
  logic         present;
  logic [7:0]   index;
  logic         write_bank;
  logic [1:0]   full;
  logic         read_bank;
  logic         data_bank;
  logic         store;
  logic         last;
  logic         next_present;
  logic         next_write_bank;
  logic [1:0]   next_full;
  logic         next_read_bank;
  logic [127:0] word;
  logic [1:0][127:0] bank_read_data;

  // Sample at the FFT output and its cycle within the carrier
  always_comb begin
    present = fft_first | writing;
    if (fft_first) begin
      index = '0;
    end else begin
      index = count;
    end
    store = advance & present;
    last = index == 8'd255;
  end

  // Next state, also for the enable
  always_comb begin
    if (advance) begin
      next_present = fft_first_next | (present & ~last);
    end else begin
      next_present = present;
    end
    next_write_bank = write_bank ^ (store & last);
    next_read_bank = read_bank ^ bank_done;
    next_full = full;
    if (bank_done) begin
      next_full[read_bank] = 1'b0;
    end
    if (store & last) begin
      next_full[write_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      count <= '0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      full <= '0;
      advance <= 1'b1;
      frame_out <= 1'b0;
    end else begin
      if (store) begin
        writing <= ~last;
        count <= index + 1'b1;
      end
      write_bank <= next_write_bank;
      read_bank <= next_read_bank;
      full <= next_full;
      advance <= ~(next_present & next_full[next_write_bank]);
      frame_out <= store & last;
    end
  end

  // Banks
  assign word = {fft_data[3], fft_data[1], fft_data[2], fft_data[0]};

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic write;
    logic read;

    assign write = store & (write_bank == bank);
    assign read = read_enable & full[bank] & (read_bank == bank);

    ram_reorder ram (
      .clk(clk),
      .enable(write | read),
      .write(write),
      .address(write ? reverse8(index) : read_address),
      .write_data(word),
      .read_data(bank_read_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      data_bank <= read_bank;
    end
  end

  assign bank_ready = full[read_bank];
  assign read_data = bank_read_data[data_bank];

endmodule
