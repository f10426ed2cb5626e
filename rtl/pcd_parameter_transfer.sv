// Parameter transfer from the APB domain to the core
// A commit copies the staged set into transfer registers and raises the
// request. The core takes the whole set in the edge after it first sees the
// request and raises the acknowledge, and both lines then fall again in turn.
// A core reset clears the active set but not the handshake: the core keeps a
// copy of the set it took and loads it again when the reset ends, as long as
// the APB side may still show the commit pending, and it lowers the
// acknowledge only while it holds the set.
module pcd_parameter_transfer (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_reset,
  input  logic        commit,
  input  logic [7:0]  staged_tau,
  input  logic [7:0]  staged_beta,
  input  logic [11:0] staged_rho,
  output logic        commit_pending,
  input  logic        clk,
  input  logic        reset,
  output logic        core_ready,
  output logic [7:0]  active_tau,
  output logic [7:0]  active_beta,
  output logic [11:0] active_rho
);

  import pcd_pkg::*;

  // Transfer registers
  // They have no reset and change only while no transfer is pending, so
  // neither reset can tear a set.
  logic [7:0] transfer_tau;
  logic [7:0] transfer_beta;
  logic [11:0] transfer_rho;

  always_ff @(posedge apb_clk) begin
    if (commit) begin
      transfer_tau <= staged_tau;
      transfer_beta <= staged_beta;
      transfer_rho <= staged_rho;
    end
  end

  // Request
  logic request;
  logic acknowledge;
  logic acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= 1'b1;
    end else if (acknowledge_apb) begin
      request <= 1'b0;
    end
  end

  pcd_synchronizer u_acknowledge_synchronizer (
    .clk      (apb_clk),
    .reset    (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_apb)
  );

  assign commit_pending = request | acknowledge_apb;

  // Core side of the handshake
  // The core reset leaves these synchronizers alone, so the core sees the
  // request and the APB side's copy of the acknowledge right after its reset.
  logic request_core;
  logic acknowledge_seen;
  logic apb_rst_n_core;
  logic apb_reset_core;

  pcd_synchronizer u_request_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (request),
    .data_out (request_core)
  );

  pcd_synchronizer u_acknowledge_seen_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (acknowledge_apb),
    .data_out (acknowledge_seen)
  );

  pcd_synchronizer u_apb_reset_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (apb_rst_n),
    .data_out (apb_rst_n_core)
  );

  assign apb_reset_core = ~apb_rst_n_core;

  // Request arming
  // The core reset can end before the APB reset has cleared a request flop
  // that powered up high, and the core would then take a random set. So we
  // count a request only once the APB reset pin has been seen low and the
  // request line low after it.
  logic request_armed;

  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      request_armed <= 1'b0;
    end else if (!request_core) begin
      request_armed <= 1'b1;
    end
  end

  // Acknowledge and reload
  // owed stays set from the take until the core has seen the APB side's
  // COMMIT fall, since the APB side learns of a core reset only after its
  // synchronizer delay. A core reset in that time marks the set for reload.
  logic take;
  logic release_request;
  logic owed;
  logic reload;

  assign take = !reset && request_core && !acknowledge && request_armed;
  assign release_request = !reset && !request_core && acknowledge && !reload;

  always_ff @(posedge clk) begin
    if (apb_reset_core) begin
      acknowledge <= 1'b0;
      owed <= 1'b0;
      reload <= 1'b0;
    end else begin
      if (take) begin
        acknowledge <= 1'b1;
      end else if (release_request) begin
        acknowledge <= 1'b0;
      end

      if (take) begin
        owed <= 1'b1;
      end else if (!acknowledge && !request_core && !acknowledge_seen) begin
        owed <= 1'b0;
      end

      if (reset) begin
        reload <= reload | owed;
      end else begin
        reload <= 1'b0;
      end
    end
  end

  // Active set and its copy
  logic [7:0] held_tau;
  logic [7:0] held_beta;
  logic [11:0] held_rho;

  always_ff @(posedge clk) begin
    if (take) begin
      held_tau <= transfer_tau;
      held_beta <= transfer_beta;
      held_rho <= transfer_rho;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      active_tau <= TAU_RESET;
      active_beta <= BETA_RESET;
      active_rho <= RHO_RESET;
    end else begin
      core_ready <= 1'b1;
      if (take) begin
        active_tau <= transfer_tau;
        active_beta <= transfer_beta;
        active_rho <= transfer_rho;
      end else if (reload) begin
        active_tau <= held_tau;
        active_beta <= held_beta;
        active_rho <= held_rho;
      end
    end
  end

`ifndef SYNTHESIS
  // Handshake checks
  // A netlist simulation starts from an arbitrary state, and the reset
  // synchronizer and fan-out pass a few cycles of it before the real reset.
  // The checks start after a reset of at least eight cycles.
  int unsigned apb_reset_cycles = 0;
  bit checking = 1'b0;

  always @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_reset_cycles <= apb_reset_cycles + 1;
      if (apb_reset_cycles >= 7) begin
        checking <= 1'b1;
      end
    end else begin
      apb_reset_cycles <= 0;
    end
  end

  always @(posedge apb_clk) begin
    if (checking && !apb_reset) begin
      assert (!(commit && commit_pending));
    end
  end
`endif

endmodule
