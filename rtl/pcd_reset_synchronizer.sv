// Reset synchronizer with test bypass
module pcd_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Plain flops: the kit's scan flops have no asynchronous reset, so the
  // reset is sampled like data and acts synchronously downstream.
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // In test mode the chain is bypassed so that the reset is controllable
  // from its pin.
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
