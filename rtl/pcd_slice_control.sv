// Slice control: root clock gate, command register, read sequence and the
// tags that follow every antenna through the pipeline.
//
// A slot command is taken into the command register at edge 0, and from edge 1
// the sequencer issues one read a cycle for the 16 antennas of the phase (two
// halves per antenna with four lanes). Each issued read carries a tag (pass,
// context, iteration flags, antenna, half) that is shifted along with its data,
// so every datapath stage gets its loads and selects from the tag of its own
// stage. The clock enable and reset are registered on the ungated clock
// because they control the gate itself.
module pcd_slice_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_en,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       gated_clk,
  output logic       reset,

  input  logic       ctl_valid,
  input  logic       ctl_context,
  input  logic       ctl_pass,
  input  logic       ctl_first,
  input  logic       ctl_last,
  input  logic [3:0] ctl_set,
  input  logic       ctl_bank,

  output logic       parameter_load,
  output logic       parameter_context,

  output logic       read_valid,
  output logic       read_bank,
  output logic       read_half,
  output logic [7:0] read_address,

  output logic       operand_load,
  output logic       operand_bank,
  output logic       operand_half,
  output logic       operand_pass,
  output logic       operand_context,
  output logic       operand_first,
  output logic [3:0] operand_antenna,

  output logic       product_load,

  output logic       accumulate_enable,
  output logic       accumulate_half,
  output logic       accumulate_clear,
  output logic       level_load,

  output logic       level_context,
  output logic       gradient_load,
  output logic       gradient_accumulate,
  output logic       psum_load,

  output logic       step_load,

  output logic       decrement_load,
  output logic       decrement_context,
  output logic       decrement_first,
  output logic [3:0] decrement_antenna,

  output logic       scale_load,

  output logic       update_enable,
  output logic       update_context,
  output logic [3:0] update_antenna,

  output logic       sign_load,
  output logic       sign_context,

  output logic       psum_valid,
  output logic       sign_valid
);

  localparam int POSITION_BITS = $clog2(pcd_pkg::PHASE_CYCLES);
  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(pcd_pkg::PHASE_CYCLES - 1);
  localparam logic LAST_HALF = 1'(pcd_pkg::COLUMN_CYCLES - 1);

  // Ungated enable and reset registers
  logic clk_en_register;
  logic rst_n_register;

  always_ff @(posedge clk) begin
    clk_en_register <= clk_en;
    rst_n_register <= rst_n;
  end

  assign reset = ~rst_n_register;

  // The gate stays open while reset is held, so that the slice is reset even
  // when the scheduler has no work for it and keeps clk_en low.
  pcd_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (clk_en_register | reset | test_mode),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Command register
  logic       command_valid;
  logic       command_context;
  logic       command_pass;
  logic       command_first;
  logic       command_last;
  logic [3:0] command_set;
  logic       command_bank;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      command_context <= 1'b0;
      command_pass <= 1'b0;
      command_first <= 1'b0;
      command_last <= 1'b0;
      command_set <= 4'd0;
      command_bank <= 1'b0;
    end else begin
      command_valid <= ctl_valid;
      command_context <= ctl_context;
      command_pass <= ctl_pass;
      command_first <= ctl_first;
      command_last <= ctl_last;
      command_set <= ctl_set;
      command_bank <= ctl_bank;
    end
  end

  assign parameter_load = command_valid & command_first & ~command_pass;
  assign parameter_context = command_context;

  // Read sequence
  logic                     issue_valid;
  logic [POSITION_BITS-1:0] issue_position;
  logic                     issue_context;
  logic                     issue_pass;
  logic                     issue_first;
  logic                     issue_last;
  logic [3:0]               issue_set;
  logic                     issue_bank;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_position <= '0;
      issue_context <= 1'b0;
      issue_pass <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_set <= 4'd0;
      issue_bank <= 1'b0;
    end else if (command_valid) begin
      issue_valid <= 1'b1;
      issue_position <= '0;
      issue_context <= command_context;
      issue_pass <= command_pass;
      issue_first <= command_first;
      issue_last <= command_last;
      issue_set <= command_set;
      issue_bank <= command_bank;
    end else if (issue_valid) begin
      issue_valid <= issue_position != LAST_POSITION;
      issue_position <= issue_position + 1'b1;
    end
  end

  logic [3:0] issue_antenna;
  logic       issue_half;

  assign issue_antenna = issue_position[POSITION_BITS-1 -: 4];
  assign issue_half = (pcd_pkg::COLUMN_CYCLES == 2) ? issue_position[0] : 1'b0;

  assign read_valid = issue_valid;
  assign read_bank = issue_bank;
  assign read_half = issue_half;
  assign read_address = {issue_set, issue_antenna};

  // Read data tag
  logic       read_tag_valid;
  logic       read_tag_bank;
  logic       read_tag_half;
  logic       read_tag_pass;
  logic       read_tag_context;
  logic       read_tag_first;
  logic       read_tag_last;
  logic [3:0] read_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_tag_valid <= 1'b0;
      read_tag_bank <= 1'b0;
      read_tag_half <= 1'b0;
      read_tag_pass <= 1'b0;
      read_tag_context <= 1'b0;
      read_tag_first <= 1'b0;
      read_tag_last <= 1'b0;
      read_tag_antenna <= 4'd0;
    end else begin
      read_tag_valid <= issue_valid;
      read_tag_bank <= issue_bank;
      read_tag_half <= issue_half;
      read_tag_pass <= issue_pass;
      read_tag_context <= issue_context;
      read_tag_first <= issue_first;
      read_tag_last <= issue_last;
      read_tag_antenna <= issue_antenna;
    end
  end

  assign operand_load = read_tag_valid;
  assign operand_bank = read_tag_bank;
  assign operand_half = read_tag_half;
  assign operand_pass = read_tag_pass;
  assign operand_context = read_tag_context;
  assign operand_first = read_tag_first;
  assign operand_antenna = read_tag_antenna;

  // Operand tag
  logic       operand_tag_valid;
  logic       operand_tag_half;
  logic       operand_tag_pass;
  logic       operand_tag_context;
  logic       operand_tag_first;
  logic       operand_tag_last;
  logic [3:0] operand_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_tag_valid <= 1'b0;
      operand_tag_half <= 1'b0;
      operand_tag_pass <= 1'b0;
      operand_tag_context <= 1'b0;
      operand_tag_first <= 1'b0;
      operand_tag_last <= 1'b0;
      operand_tag_antenna <= 4'd0;
    end else begin
      operand_tag_valid <= read_tag_valid;
      operand_tag_half <= read_tag_half;
      operand_tag_pass <= read_tag_pass;
      operand_tag_context <= read_tag_context;
      operand_tag_first <= read_tag_first;
      operand_tag_last <= read_tag_last;
      operand_tag_antenna <= read_tag_antenna;
    end
  end

  assign product_load = operand_tag_valid;

  // Product tag
  logic       product_tag_valid;
  logic       product_tag_half;
  logic       product_tag_pass;
  logic       product_tag_context;
  logic       product_tag_first;
  logic       product_tag_last;
  logic [3:0] product_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      product_tag_valid <= 1'b0;
      product_tag_half <= 1'b0;
      product_tag_pass <= 1'b0;
      product_tag_context <= 1'b0;
      product_tag_first <= 1'b0;
      product_tag_last <= 1'b0;
      product_tag_antenna <= 4'd0;
    end else begin
      product_tag_valid <= operand_tag_valid;
      product_tag_half <= operand_tag_half;
      product_tag_pass <= operand_tag_pass;
      product_tag_context <= operand_tag_context;
      product_tag_first <= operand_tag_first;
      product_tag_last <= operand_tag_last;
      product_tag_antenna <= operand_tag_antenna;
    end
  end

  assign accumulate_enable = product_tag_valid & ~product_tag_pass;
  assign accumulate_half = product_tag_half;
  assign accumulate_clear = product_tag_antenna == 4'd0;
  assign level_load = product_tag_valid & product_tag_pass;

  // Accumulate and tree level tag
  logic       level_tag_forward;
  logic       level_tag_backward;
  logic       level_tag_half;
  logic       level_tag_context;
  logic       level_tag_first;
  logic       level_tag_last;
  logic [3:0] level_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      level_tag_forward <= 1'b0;
      level_tag_backward <= 1'b0;
      level_tag_half <= 1'b0;
      level_tag_context <= 1'b0;
      level_tag_first <= 1'b0;
      level_tag_last <= 1'b0;
      level_tag_antenna <= 4'd0;
    end else begin
      level_tag_forward <= accumulate_enable;
      level_tag_backward <= level_load;
      level_tag_half <= product_tag_half;
      level_tag_context <= product_tag_context;
      level_tag_first <= product_tag_first;
      level_tag_last <= product_tag_last;
      level_tag_antenna <= product_tag_antenna;
    end
  end

  assign level_context = level_tag_context;
  assign gradient_load = level_tag_backward;
  assign gradient_accumulate = level_tag_half;
  assign psum_load = level_tag_forward & (level_tag_antenna == 4'd15) & (level_tag_half == LAST_HALF);

  // Gradient tag, last half only
  logic       gradient_tag_valid;
  logic       gradient_tag_context;
  logic       gradient_tag_first;
  logic       gradient_tag_last;
  logic [3:0] gradient_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      gradient_tag_valid <= 1'b0;
      gradient_tag_context <= 1'b0;
      gradient_tag_first <= 1'b0;
      gradient_tag_last <= 1'b0;
      gradient_tag_antenna <= 4'd0;
    end else begin
      gradient_tag_valid <= level_tag_backward & (level_tag_half == LAST_HALF);
      gradient_tag_context <= level_tag_context;
      gradient_tag_first <= level_tag_first;
      gradient_tag_last <= level_tag_last;
      gradient_tag_antenna <= level_tag_antenna;
    end
  end

  assign step_load = gradient_tag_valid;

  // Step tag
  logic       step_tag_valid;
  logic       step_tag_context;
  logic       step_tag_first;
  logic       step_tag_last;
  logic [3:0] step_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      step_tag_valid <= 1'b0;
      step_tag_context <= 1'b0;
      step_tag_first <= 1'b0;
      step_tag_last <= 1'b0;
      step_tag_antenna <= 4'd0;
    end else begin
      step_tag_valid <= gradient_tag_valid;
      step_tag_context <= gradient_tag_context;
      step_tag_first <= gradient_tag_first;
      step_tag_last <= gradient_tag_last;
      step_tag_antenna <= gradient_tag_antenna;
    end
  end

  assign decrement_load = step_tag_valid;
  assign decrement_context = step_tag_context;
  assign decrement_first = step_tag_first;
  assign decrement_antenna = step_tag_antenna;

  // Decrement tag
  logic       decrement_tag_valid;
  logic       decrement_tag_context;
  logic       decrement_tag_last;
  logic [3:0] decrement_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      decrement_tag_valid <= 1'b0;
      decrement_tag_context <= 1'b0;
      decrement_tag_last <= 1'b0;
      decrement_tag_antenna <= 4'd0;
    end else begin
      decrement_tag_valid <= step_tag_valid;
      decrement_tag_context <= step_tag_context;
      decrement_tag_last <= step_tag_last;
      decrement_tag_antenna <= step_tag_antenna;
    end
  end

  assign scale_load = decrement_tag_valid;

  // Scale tag
  logic       scale_tag_valid;
  logic       scale_tag_context;
  logic       scale_tag_last;
  logic [3:0] scale_tag_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      scale_tag_valid <= 1'b0;
      scale_tag_context <= 1'b0;
      scale_tag_last <= 1'b0;
      scale_tag_antenna <= 4'd0;
    end else begin
      scale_tag_valid <= decrement_tag_valid;
      scale_tag_context <= decrement_tag_context;
      scale_tag_last <= decrement_tag_last;
      scale_tag_antenna <= decrement_tag_antenna;
    end
  end

  assign update_enable = scale_tag_valid;
  assign update_context = scale_tag_context;
  assign update_antenna = scale_tag_antenna;

  // Sign tag
  logic sign_tag_valid;
  logic sign_tag_context;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sign_tag_valid <= 1'b0;
      sign_tag_context <= 1'b0;
    end else begin
      sign_tag_valid <= scale_tag_valid & scale_tag_last & (scale_tag_antenna == 4'd15);
      sign_tag_context <= scale_tag_context;
    end
  end

  assign sign_load = sign_tag_valid;
  assign sign_context = sign_tag_context;

  // Output valids
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      psum_valid <= 1'b0;
      sign_valid <= 1'b0;
    end else begin
      psum_valid <= psum_load;
      sign_valid <= sign_tag_valid;
    end
  end

endmodule
