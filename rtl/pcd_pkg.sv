package pcd_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int COLUMN_CYCLES = 8 / LANES;
  localparam int PHASE_CYCLES = 16 * COLUMN_CYCLES;

  // Number formats
  localparam int CHANNEL_BITS = 8;
  localparam int SYMBOL_BITS = 7;
  localparam int STATE_BITS = 8;
  localparam int PSUM_BITS = 20;
  localparam int RESIDUAL_BITS = 12;
  localparam int GRADIENT_BITS = 24;
  localparam int USERS = 8;
  localparam int SLICE_ANTENNAS = 16;
  localparam int SLICES = 4;

  // Parameters and their reset values
  localparam int TAU_BITS = 8;
  localparam int BETA_BITS = 8;
  localparam int RHO_BITS = 12;
  localparam logic [TAU_BITS-1:0] TAU_RESET = 8'd112;
  localparam logic [BETA_BITS-1:0] BETA_RESET = 8'd88;
  localparam logic [RHO_BITS-1:0] RHO_RESET = 12'd1024;

  // Scan ports
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_PORTS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Identification register
  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h01, 8'(LANES)};

endpackage
