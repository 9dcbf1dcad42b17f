// Sizes and field layouts shared by the units
package iwf_pkg;

  localparam int NUM_LANES = 4;
  localparam int CARRIERS_PER_LANE = 4;
  localparam int NUM_CARRIERS = NUM_LANES * CARRIERS_PER_LANE;

  // air index, modulo 1,024 frames
  localparam int INDEX_BITS = 31;
  localparam logic [INDEX_BITS-1:0] INDEX_MODULUS = 31'd1258291200;
  localparam int FRAME_SAMPLES = 1228800;
  localparam int POSITION_BITS = 21;

  // elastic buffer entry
  localparam int SAMPLE_BITS = 30;
  localparam int ENTRY_BITS = 116;
  localparam int ENTRY_FIRST = 115;
  localparam int ENTRY_POSITION_LSB = 94;
  localparam int ENTRY_CONTAINER_LSB = 92;
  localparam int ENTRY_COUNT_LSB = 90;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
