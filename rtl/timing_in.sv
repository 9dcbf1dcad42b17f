// Timing unit input: frame pulse and number at the port, then the frame position in samples.
// An exact phase accumulator adds 6,144 each core cycle and makes one sample per 53,125, so the
// position reaches 1,228,800 exactly at the next 10 ms pulse; without a pulse it wraps there and
// the frame number steps by one.
module timing_in
  import iwf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tu_frame_pulse,
  input  logic [9:0]               tu_frame_number,
  output logic                     tu_valid,
  output logic [9:0]               tu_frame,
  output logic [POSITION_BITS-1:0] tu_position
);

  localparam logic [16:0] PHASE_STEP = 17'd6144;
  localparam logic [16:0] PHASE_MODULUS = 17'd53125;
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(FRAME_SAMPLES - 1);

  // port registers
  logic       pulse;
  logic [9:0] pulse_frame;

  always_ff @(posedge clk) begin
    pulse_frame <= tu_frame_number;
    if (!rst_n) begin
      pulse <= 1'b0;
    end else begin
      pulse <= tu_frame_pulse;
    end
  end

  // phase and position
  logic [16:0] phase;
  logic [16:0] phase_sum;
  logic [16:0] phase_wrapped;
  logic        sample_step;
  logic        position_last;

  assign phase_sum = phase + PHASE_STEP;
  assign phase_wrapped = phase_sum - PHASE_MODULUS;
  assign sample_step = phase_sum >= PHASE_MODULUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tu_valid <= 1'b0;
      tu_frame <= 10'd0;
      tu_position <= '0;
      position_last <= 1'b0;
      phase <= '0;
    end else if (pulse) begin
      tu_valid <= 1'b1;
      tu_frame <= pulse_frame;
      tu_position <= '0;
      position_last <= 1'b0;
      phase <= '0;
    end else begin
      phase <= sample_step ? phase_wrapped : phase_sum;
      if (sample_step) begin
        if (position_last) begin
          tu_position <= '0;
          tu_frame <= tu_frame + 10'd1;
        end else begin
          tu_position <= tu_position + 1'b1;
        end
        position_last <= tu_position == LAST_POSITION - 1'b1;
      end
    end
  end

endmodule
