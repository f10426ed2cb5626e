// One lane: the four real products of a channel entry and a 12-bit operand.
// They are added into the complex product by the accumulators and the adder
// tree, where the conjugate of the backward pass is only a choice of signs.
module pcd_complex_multiplier (
  input  logic        clk,
  input  logic        load,
  input  logic [15:0] channel,
  input  logic [23:0] operand,
  output logic [19:0] product_ii,
  output logic [19:0] product_qq,
  output logic [19:0] product_iq,
  output logic [19:0] product_qi
);

  logic signed [7:0]  channel_i;
  logic signed [7:0]  channel_q;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;

  assign channel_i = channel[7:0];
  assign channel_q = channel[15:8];
  assign operand_i = operand[11:0];
  assign operand_q = operand[23:12];

  always_ff @(posedge clk) begin
    if (load) begin
      product_ii <= 20'(channel_i) * 20'(operand_i);
      product_qq <= 20'(channel_q) * 20'(operand_q);
      product_iq <= 20'(channel_i) * 20'(operand_q);
      product_qi <= 20'(channel_q) * 20'(operand_i);
    end
  end

endmodule
