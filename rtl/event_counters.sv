// Core event counters, 16 bits each, wrapping
module event_counters
  import iwf_pkg::*;
#(
  parameter int LAG_SOURCES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   drop_event,
  input  logic                   stale_event,
  input  logic [NUM_LANES-1:0]   slip_event,
  input  logic [LAG_SOURCES-1:0] lag_event,
  input  logic [NUM_LANES-1:0]   lock_event,
  input  logic                   packet_event,

  output logic [15:0]            drop_count,
  output logic [15:0]            slip_count,
  output logic [15:0]            lag_count,
  output logic [15:0]            lock_count,
  output logic [15:0]            packet_count
);

  function automatic logic [4:0] ones(input logic [15:0] events);
    logic [4:0] total;
    total = '0;
    for (int index = 0; index < 16; index++) begin
      total += {4'b0000, events[index]};
    end
    return total;
  endfunction

  // events are registered where they arrive, then summed, then added
  logic                   drop_seen;
  logic                   stale_seen;
  logic [NUM_LANES-1:0]   slip_seen;
  logic [LAG_SOURCES-1:0] lag_seen;
  logic [NUM_LANES-1:0]   lock_seen;
  logic                   packet_seen;
  logic [1:0]             drop_step;
  logic [4:0]             slip_step;
  logic [4:0]             lag_step;
  logic [4:0]             lock_step;
  logic                   packet_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
      stale_seen <= 1'b0;
      slip_seen <= '0;
      lag_seen <= '0;
      lock_seen <= '0;
      packet_seen <= 1'b0;
      drop_step <= '0;
      slip_step <= '0;
      lag_step <= '0;
      lock_step <= '0;
      packet_step <= 1'b0;
      drop_count <= '0;
      slip_count <= '0;
      lag_count <= '0;
      lock_count <= '0;
      packet_count <= '0;
    end else begin
      drop_seen <= drop_event;
      stale_seen <= stale_event;
      slip_seen <= slip_event;
      lag_seen <= lag_event;
      lock_seen <= lock_event;
      packet_seen <= packet_event;

      drop_step <= {1'b0, drop_seen} + {1'b0, stale_seen};
      slip_step <= ones(16'(slip_seen));
      lag_step <= ones(16'(lag_seen));
      lock_step <= ones(16'(lock_seen));
      packet_step <= packet_seen;

      drop_count <= drop_count + 16'(drop_step);
      slip_count <= slip_count + 16'(slip_step);
      lag_count <= lag_count + 16'(lag_step);
      lock_count <= lock_count + 16'(lock_step);
      packet_count <= packet_count + 16'(packet_step);
    end
  end

endmodule
