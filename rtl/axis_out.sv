// Output register slice on m_axis: a main register and a skid register, so that both tready and the
// ready towards the packetizer stay registered.
module axis_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_last,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  logic         main_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         take;
  logic         send;
  logic         main_free;

  assign in_ready = ~skid_valid;
  assign take = in_valid & ~skid_valid;
  // The open port gates only what the MAC sees, so the reset's asynchronous edge reaches no register.
  assign send = main_valid & m_axis_tready;
  assign main_free = ~main_valid | send;

  // The port closes with the asynchronous reset, before the synchronous reset reaches the registers.
  assign m_axis_tvalid = main_valid & port_open;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Data registers load without looking at in_valid, so that the input's valid path reaches only the
  // two valid flags. A register that loads an idle beat is marked empty by its flag.
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= in_data;
        m_axis_tkeep <= in_keep;
        m_axis_tlast <= in_last;
      end
    end
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
    end
  end

endmodule
