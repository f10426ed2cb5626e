// Antenna slice: channel store, lane array, adder tree, step unit and antenna
// state for 16 antennas.
//
// A forward command multiplies each channel column by x and sums the products
// into the 320-bit partial sum. A backward command multiplies the conjugate
// channel by the context's residual and updates x, and after the last
// iteration the slice sends the signs of x. Everything but the clock enable and
// reset registers runs on the gated clock from the control.
module pcd_slice (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   clk_en,

  output logic                                   psum_valid,
  output logic [319:0]                           psum_data,

  input  logic                                   res_valid,
  input  logic                                   res_context,
  input  logic [191:0]                           res_data,

  input  logic                                   ctl_valid,
  input  logic                                   ctl_context,
  input  logic                                   ctl_pass,
  input  logic                                   ctl_first,
  input  logic                                   ctl_last,
  input  logic [3:0]                             ctl_set,
  input  logic                                   ctl_bank,

  input  logic [7:0]                             cfg_tau,
  input  logic [7:0]                             cfg_beta,

  input  logic                                   ld_valid,
  input  logic                                   ld_bank,
  input  logic [7:0]                             ld_addr,
  input  logic [127:0]                           ld_data,

  output logic                                   sign_valid,
  output logic [31:0]                            sign_data,

  input  logic                                   scan_en,
  input  logic                                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [pcd_pkg::SLICE_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [pcd_pkg::SLICE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int LANES = pcd_pkg::LANES;

  // Chains are stitched by the scan insertion step of the flow.
  assign scan_out = '0;

  // Control
  logic       gated_clk;
  logic       reset;
  logic       parameter_load;
  logic       parameter_context;
  logic       read_valid;
  logic       read_bank;
  logic       read_half;
  logic [7:0] read_address;
  logic       operand_load;
  logic       operand_bank;
  logic       operand_half;
  logic       operand_pass;
  logic       operand_context;
  logic       operand_first;
  logic [3:0] operand_antenna;
  logic       product_load;
  logic       accumulate_enable;
  logic       accumulate_half;
  logic       accumulate_clear;
  logic       level_load;
  logic       gradient_load;
  logic       gradient_accumulate;
  logic       psum_load;
  logic       step_load;
  logic       decrement_load;
  logic       decrement_context;
  logic       decrement_first;
  logic [3:0] decrement_antenna;
  logic       scale_load;
  logic       level_context;
  logic       update_enable;
  logic       update_context;
  logic [3:0] update_antenna;
  logic       sign_load;
  logic       sign_context;

  pcd_slice_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clk_en              (clk_en),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .gated_clk           (gated_clk),
    .reset               (reset),
    .ctl_valid           (ctl_valid),
    .ctl_context         (ctl_context),
    .ctl_pass            (ctl_pass),
    .ctl_first           (ctl_first),
    .ctl_last            (ctl_last),
    .ctl_set             (ctl_set),
    .ctl_bank            (ctl_bank),
    .parameter_load      (parameter_load),
    .parameter_context   (parameter_context),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_half           (read_half),
    .read_address        (read_address),
    .operand_load        (operand_load),
    .operand_bank        (operand_bank),
    .operand_half        (operand_half),
    .operand_pass        (operand_pass),
    .operand_context     (operand_context),
    .operand_first       (operand_first),
    .operand_antenna     (operand_antenna),
    .product_load        (product_load),
    .accumulate_enable   (accumulate_enable),
    .accumulate_half     (accumulate_half),
    .accumulate_clear    (accumulate_clear),
    .level_load          (level_load),
    .gradient_load       (gradient_load),
    .gradient_accumulate (gradient_accumulate),
    .psum_load           (psum_load),
    .step_load           (step_load),
    .decrement_load      (decrement_load),
    .decrement_context   (decrement_context),
    .decrement_first     (decrement_first),
    .decrement_antenna   (decrement_antenna),
    .scale_load          (scale_load),
    .level_context       (level_context),
    .update_enable       (update_enable),
    .update_context      (update_context),
    .update_antenna      (update_antenna),
    .sign_load           (sign_load),
    .sign_context        (sign_context),
    .psum_valid          (psum_valid),
    .sign_valid          (sign_valid)
  );

  // Residual registers, one per context, because the residual of the other
  // context arrives while a backward pass still reads its own. Like all
  // datapath registers here they have no reset. Each is written before its
  // first use in a vector (x is read as zero in the first iteration), so a
  // reset would change no result.
  logic [191:0] residual_a;
  logic [191:0] residual_b;

  always_ff @(posedge gated_clk) begin
    if (res_valid && !res_context) begin
      residual_a <= res_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (res_valid && res_context) begin
      residual_b <= res_data;
    end
  end

  // Channel store
  logic [16*LANES-1:0] channel_operand;

  pcd_channel_store u_channel_store (
    .clk             (gated_clk),
    .reset           (reset),
    .ld_valid        (ld_valid),
    .ld_bank         (ld_bank),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_half       (read_half),
    .read_address    (read_address),
    .operand_load    (operand_load),
    .operand_bank    (operand_bank),
    .operand_half    (operand_half),
    .channel_operand (channel_operand)
  );

  // Lane array
  logic [15:0]             forward_x;
  logic [LANES-1:0][19:0]  product_ii;
  logic [LANES-1:0][19:0]  product_qq;
  logic [LANES-1:0][19:0]  product_iq;
  logic [LANES-1:0][19:0]  product_qi;

  pcd_lane_array u_lane_array (
    .clk               (gated_clk),
    .channel_operand   (channel_operand),
    .forward_x         (forward_x),
    .residual          (operand_context ? residual_b : residual_a),
    .operand_load      (operand_load),
    .operand_pass      (operand_pass),
    .operand_half      (operand_half),
    .product_load      (product_load),
    .accumulate_enable (accumulate_enable),
    .accumulate_half   (accumulate_half),
    .accumulate_clear  (accumulate_clear),
    .psum_load         (psum_load),
    .psum_data         (psum_data),
    .product_ii        (product_ii),
    .product_qq        (product_qq),
    .product_iq        (product_iq),
    .product_qi        (product_qi)
  );

  // Adder tree
  logic signed [23:0] gradient_i;
  logic signed [23:0] gradient_q;

  pcd_adder_tree u_adder_tree (
    .clk                 (gated_clk),
    .product_ii          (product_ii),
    .product_qq          (product_qq),
    .product_iq          (product_iq),
    .product_qi          (product_qi),
    .level_load          (level_load),
    .gradient_load       (gradient_load),
    .gradient_accumulate (gradient_accumulate),
    .gradient_i          (gradient_i),
    .gradient_q          (gradient_q)
  );

  // Step and projection
  logic [15:0] old_x;
  logic [7:0]  tau;
  logic [7:0]  beta;
  logic [15:0] new_x;

  pcd_step_unit u_step_unit (
    .clk            (gated_clk),
    .gradient_i     (gradient_i),
    .gradient_q     (gradient_q),
    .old_x          (old_x),
    .tau            (tau),
    .beta           (beta),
    .step_load      (step_load),
    .decrement_load (decrement_load),
    .scale_load     (scale_load),
    .new_x          (new_x)
  );

  // Antenna state
  pcd_antenna_state u_antenna_state (
    .clk               (gated_clk),
    .cfg_tau           (cfg_tau),
    .cfg_beta          (cfg_beta),
    .parameter_load    (parameter_load),
    .parameter_context (parameter_context),
    .operand_context   (operand_context),
    .operand_first     (operand_first),
    .operand_antenna   (operand_antenna),
    .forward_x         (forward_x),
    .level_context     (level_context),
    .decrement_context (decrement_context),
    .decrement_first   (decrement_first),
    .decrement_antenna (decrement_antenna),
    .old_x             (old_x),
    .tau               (tau),
    .beta              (beta),
    .update_enable     (update_enable),
    .update_context    (update_context),
    .update_antenna    (update_antenna),
    .new_x             (new_x),
    .sign_load         (sign_load),
    .sign_context      (sign_context),
    .sign_data         (sign_data)
  );

endmodule
