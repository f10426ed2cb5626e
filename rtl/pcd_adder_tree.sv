// Conjugate adder tree: the backward products of one antenna summed into g,
// with gI = sum of HI rI + HQ rQ and gQ = sum of HI rQ - HQ rI over the users
module pcd_adder_tree (
  input  logic                                  clk,
  input  logic [pcd_pkg::LANES-1:0][19:0]       product_ii,
  input  logic [pcd_pkg::LANES-1:0][19:0]       product_qq,
  input  logic [pcd_pkg::LANES-1:0][19:0]       product_iq,
  input  logic [pcd_pkg::LANES-1:0][19:0]       product_qi,
  input  logic                                  level_load,
  input  logic                                  gradient_load,
  input  logic                                  gradient_accumulate,
  output logic signed [23:0]                    gradient_i,
  output logic signed [23:0]                    gradient_q
);

  localparam int LANES = pcd_pkg::LANES;
  localparam int GROUPS = LANES / 2;

  // First level, two lanes (four products) a group
  logic [GROUPS-1:0][21:0] level_i;
  logic [GROUPS-1:0][21:0] level_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [21:0] sum_i;
    logic [21:0] sum_q;

    assign sum_i = 22'(signed'(product_ii[2*group])) + 22'(signed'(product_qq[2*group]))
                 + 22'(signed'(product_ii[2*group+1])) + 22'(signed'(product_qq[2*group+1]));
    assign sum_q = 22'(signed'(product_iq[2*group])) - 22'(signed'(product_qi[2*group]))
                 + 22'(signed'(product_iq[2*group+1])) - 22'(signed'(product_qi[2*group+1]));

    always_ff @(posedge clk) begin
      if (level_load) begin
        level_i[group] <= sum_i;
        level_q[group] <= sum_q;
      end
    end
  end

  // Gradient register. With four lanes the second half of a column is added
  // to the first, and with eight the register is always loaded afresh.
  logic signed [23:0] gradient_i_next;
  logic signed [23:0] gradient_q_next;

  always_comb begin
    gradient_i_next = gradient_accumulate ? gradient_i : '0;
    gradient_q_next = gradient_accumulate ? gradient_q : '0;
    for (int group = 0; group < GROUPS; group++) begin
      gradient_i_next = gradient_i_next + 24'(signed'(level_i[group]));
      gradient_q_next = gradient_q_next + 24'(signed'(level_q[group]));
    end
  end

  always_ff @(posedge clk) begin
    if (gradient_load) begin
      gradient_i <= gradient_i_next;
      gradient_q <= gradient_q_next;
    end
  end

endmodule
