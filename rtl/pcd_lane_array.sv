// Lane array: multiplier operands, LANES complex multipliers and the eight
// forward accumulators.
//
// Lane l works on user l, or with four lanes on user l in the first half of a
// column and user l + 4 in the second. In the forward pass every lane gets the
// same x[k], and each accumulator adds its lane's real products as
// HI xI - HQ xQ and HI xQ + HQ xI, so the complex add costs no stage of its
// own. The partial-sum register takes the accumulators after the last antenna.
// In the backward pass a lane multiplies by its user's residual and the
// products go to the adder tree instead.
module pcd_lane_array (
  input  logic                                  clk,

  input  logic [16*pcd_pkg::LANES-1:0]          channel_operand,
  input  logic [15:0]                           forward_x,
  input  logic [191:0]                          residual,
  input  logic                                  operand_load,
  input  logic                                  operand_pass,
  input  logic                                  operand_half,

  input  logic                                  product_load,

  input  logic                                  accumulate_enable,
  input  logic                                  accumulate_half,
  input  logic                                  accumulate_clear,

  input  logic                                  psum_load,
  output logic [319:0]                          psum_data,

  output logic [pcd_pkg::LANES-1:0][19:0]       product_ii,
  output logic [pcd_pkg::LANES-1:0][19:0]       product_qq,
  output logic [pcd_pkg::LANES-1:0][19:0]       product_iq,
  output logic [pcd_pkg::LANES-1:0][19:0]       product_qi
);

  localparam int LANES = pcd_pkg::LANES;
  localparam int USERS = pcd_pkg::USERS;
  localparam int PSUM_BITS = pcd_pkg::PSUM_BITS;

  // Multiplier operands
  logic [24*LANES-1:0]       residual_part;
  logic [23:0]               x_operand;
  logic [LANES-1:0][23:0]    operand;

  assign residual_part = operand_half ? residual[191 -: 24*LANES] : residual[24*LANES-1:0];
  assign x_operand = {{4{forward_x[15]}}, forward_x[15:8], {4{forward_x[7]}}, forward_x[7:0]};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    always_ff @(posedge clk) begin
      if (operand_load) begin
        operand[lane] <= operand_pass ? residual_part[24*lane +: 24] : x_operand;
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pcd_complex_multiplier u_multiplier (
      .clk        (clk),
      .load       (product_load),
      .channel    (channel_operand[16*lane +: 16]),
      .operand    (operand[lane]),
      .product_ii (product_ii[lane]),
      .product_qq (product_qq[lane]),
      .product_iq (product_iq[lane]),
      .product_qi (product_qi[lane])
    );
  end

  // Forward accumulators
  logic [USERS-1:0][1:0][PSUM_BITS-1:0] accumulator;

  for (genvar user = 0; user < USERS; user++) begin : g_user
    localparam int LANE = user % LANES;
    localparam logic HALF = 1'(user / LANES);

    always_ff @(posedge clk) begin
      if (accumulate_enable && accumulate_half == HALF) begin
        accumulator[user][0] <= (accumulate_clear ? '0 : accumulator[user][0]) + product_ii[LANE] - product_qq[LANE];
        accumulator[user][1] <= (accumulate_clear ? '0 : accumulator[user][1]) + product_iq[LANE] + product_qi[LANE];
      end
    end
  end

  // Partial-sum register
  always_ff @(posedge clk) begin
    if (psum_load) begin
      psum_data <= accumulator;
    end
  end

endmodule
