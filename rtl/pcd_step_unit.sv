// Step and projection of one antenna: x = clip64((beta (x - d) + 32) >>> 6)
// with d = (tau g + 2^17) >>> 18, on I and Q.
//
// tau g takes two stages. The first registers tau times the low 12 bits of g
// (unsigned) and tau times the high 12 bits (signed), and the second adds
// them with the rounding constant and takes the old x. The third registers
// beta x + 32 and beta d, and the clipped difference is written back to x.
module pcd_step_unit (
  input  logic               clk,
  input  logic signed [23:0] gradient_i,
  input  logic signed [23:0] gradient_q,
  input  logic [15:0]        old_x,
  input  logic [7:0]         tau,
  input  logic [7:0]         beta,
  input  logic               step_load,
  input  logic               decrement_load,
  input  logic               scale_load,
  output logic [15:0]        new_x
);

  // Partial products of tau g
  logic signed [8:0]  tau_signed;
  logic signed [12:0] gradient_low_i;
  logic signed [12:0] gradient_low_q;
  logic signed [11:0] gradient_high_i;
  logic signed [11:0] gradient_high_q;
  logic signed [20:0] partial_low_i;
  logic signed [20:0] partial_low_q;
  logic signed [20:0] partial_high_i;
  logic signed [20:0] partial_high_q;

  assign tau_signed = {1'b0, tau};
  assign gradient_low_i = {1'b0, gradient_i[11:0]};
  assign gradient_low_q = {1'b0, gradient_q[11:0]};
  assign gradient_high_i = gradient_i[23:12];
  assign gradient_high_q = gradient_q[23:12];

  always_ff @(posedge clk) begin
    if (step_load) begin
      partial_low_i <= 21'(tau_signed) * 21'(gradient_low_i);
      partial_low_q <= 21'(tau_signed) * 21'(gradient_low_q);
      partial_high_i <= 21'(tau_signed) * 21'(gradient_high_i);
      partial_high_q <= 21'(tau_signed) * 21'(gradient_high_q);
    end
  end

  // Decrement d and old x
  logic signed [13:0] decrement_i;
  logic signed [13:0] decrement_q;
  logic signed [7:0]  step_x_i;
  logic signed [7:0]  step_x_q;

  always_ff @(posedge clk) begin
    if (decrement_load) begin
      decrement_i <= 14'(((32'(partial_high_i) <<< 12) + 32'(partial_low_i) + 32'sd131072) >>> 18);
      decrement_q <= 14'(((32'(partial_high_q) <<< 12) + 32'(partial_low_q) + 32'sd131072) >>> 18);
      step_x_i <= old_x[7:0];
      step_x_q <= old_x[15:8];
    end
  end

  // beta x + 32 and beta d are registered apart and subtracted in the next
  // stage, so that this stage holds one multiply and the next one add.
  logic signed [8:0]  beta_signed;
  logic signed [15:0] scaled_x_i;
  logic signed [15:0] scaled_x_q;
  logic signed [21:0] scaled_decrement_i;
  logic signed [21:0] scaled_decrement_q;

  assign beta_signed = {1'b0, beta};

  always_ff @(posedge clk) begin
    if (scale_load) begin
      scaled_x_i <= 16'(beta_signed) * 16'(step_x_i) + 16'sd32;
      scaled_x_q <= 16'(beta_signed) * 16'(step_x_q) + 16'sd32;
      scaled_decrement_i <= 22'(beta_signed) * 22'(decrement_i);
      scaled_decrement_q <= 22'(beta_signed) * 22'(decrement_q);
    end
  end

  // Round and clip to -64..+64
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic signed [7:0]  clipped_i;
  logic signed [7:0]  clipped_q;

  assign shifted_i = 16'((22'(scaled_x_i) - scaled_decrement_i) >>> 6);
  assign shifted_q = 16'((22'(scaled_x_q) - scaled_decrement_q) >>> 6);
  assign clipped_i = (shifted_i > 16'sd64) ? 8'sd64 : (shifted_i < -16'sd64) ? -8'sd64 : shifted_i[7:0];
  assign clipped_q = (shifted_q > 16'sd64) ? 8'sd64 : (shifted_q < -16'sd64) ? -8'sd64 : shifted_q[7:0];

  assign new_x = {clipped_q, clipped_i};

endmodule
