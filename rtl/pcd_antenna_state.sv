// Antenna state: x of both contexts, the per-context tau and beta, and the
// sign register.
//
// x is read twice per iteration, as the forward operand and as the old value
// for the step, and written once by the step unit. A first-iteration command
// reads x as zero in both passes, so x needs no reset and no clearing between
// vectors. The sign register takes the signs of a context's x after the last
// antenna of its final backward pass has been written.
module pcd_antenna_state (
  input  logic        clk,

  input  logic [7:0]  cfg_tau,
  input  logic [7:0]  cfg_beta,
  input  logic        parameter_load,
  input  logic        parameter_context,

  input  logic        operand_context,
  input  logic        operand_first,
  input  logic [3:0]  operand_antenna,
  output logic [15:0] forward_x,

  input  logic        level_context,
  input  logic        decrement_context,
  input  logic        decrement_first,
  input  logic [3:0]  decrement_antenna,
  output logic [15:0] old_x,
  output logic [7:0]  tau,

  output logic [7:0]  beta,

  input  logic        update_enable,
  input  logic        update_context,
  input  logic [3:0]  update_antenna,
  input  logic [15:0] new_x,

  input  logic        sign_load,
  input  logic        sign_context,
  output logic [31:0] sign_data
);

  // Parameter input registers and per-context parameters
  logic [7:0]  tau_input;
  logic [7:0]  beta_input;
  logic [15:0] context_tau;
  logic [15:0] context_beta;

  always_ff @(posedge clk) begin
    tau_input <= cfg_tau;
    beta_input <= cfg_beta;
  end

  for (genvar c = 0; c < 2; c++) begin : g_parameters
    always_ff @(posedge clk) begin
      if (parameter_load && parameter_context == 1'(c)) begin
        context_tau[8*c +: 8] <= tau_input;
        context_beta[8*c +: 8] <= beta_input;
      end
    end
  end

  // tau and beta are selected with the tag of the stage before their
  // multiplier and registered, so the multipliers start from a flop and not
  // from the context mux.
  always_ff @(posedge clk) begin
    tau <= context_tau[8*level_context +: 8];
    beta <= context_beta[8*decrement_context +: 8];
  end

  // x of 16 antennas for both contexts, entry 16c + a, I in the low byte
  logic [511:0] state;

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (update_enable && {update_context, update_antenna} == 5'(entry)) begin
        state[16*entry +: 16] <= new_x;
      end
    end
  end

  assign forward_x = operand_first ? 16'd0 : state[16*{operand_context, operand_antenna} +: 16];
  assign old_x = decrement_first ? 16'd0 : state[16*{decrement_context, decrement_antenna} +: 16];

  // Sign register, bit 2k the I sign and bit 2k + 1 the Q sign of antenna k
  logic [31:0] sign_next;

  logic [255:0] sign_state;

  assign sign_state = sign_context ? state[511:256] : state[255:0];

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      sign_next[2 * a] = sign_state[16 * a + 7];
      sign_next[2 * a + 1] = sign_state[16 * a + 15];
    end
  end

  always_ff @(posedge clk) begin
    if (sign_load) begin
      sign_data <= sign_next;
    end
  end

endmodule
