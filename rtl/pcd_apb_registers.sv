// APB register file
// We decode each access in its setup phase and register the read data and the
// error flag, so the access phase drives both straight from flops. The staged
// parameters go to the parameter transfer on a commit, and the core's status
// bits are synchronized here. The interface runs without wait states and
// holds apb_pready low only around its own reset.
module pcd_apb_registers (
  input  logic        apb_clk,
  input  logic        apb_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [7:0]  staged_tau,
  output logic [7:0]  staged_beta,
  output logic [11:0] staged_rho,
  output logic        commit,
  input  logic        commit_pending,
  input  logic        core_ready,
  input  logic        symbol_queue_empty,
  input  logic        sign_queue_empty,
  input  logic [1:0]  context_busy,
  input  logic [1:0]  load_pending
);

  import pcd_pkg::*;

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] TAU_WORD = 10'h001;
  localparam logic [9:0] BETA_WORD = 10'h002;
  localparam logic [9:0] RHO_WORD = 10'h003;
  localparam logic [9:0] COMMIT_WORD = 10'h004;
  localparam logic [9:0] STATUS_WORD = 10'h005;

  // Status synchronizers
  // They have no reset, so that they carry the core's state through an APB
  // reset: apb_pready rises before a reset value would have been replaced.
  logic [6:0] status_core;
  logic [6:0] status;

  assign status_core = {load_pending, context_busy, sign_queue_empty, symbol_queue_empty, core_ready};

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_status
    pcd_synchronizer u_synchronizer (
      .clk      (apb_clk),
      .reset    (1'b0),
      .data_in  (status_core[bit_index]),
      .data_out (status[bit_index])
    );
  end

  // Ready
  // apb_pready stays low for one cycle after the reset ends, so that the read
  // data of a setup phase held in reset are taken again from settled registers.
  logic ready_register;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= 1'b1;
    end
  end

  assign apb_pready = ready_register & ~apb_reset;

  // Decode
  logic [9:0] word;
  logic read_only_word;
  logic parameter_word;
  logic access_error;
  logic [31:0] read_value;

  assign word = apb_paddr[11:2];
  assign read_only_word = word == ID_WORD || word == STATUS_WORD;
  assign parameter_word = word >= TAU_WORD && word <= COMMIT_WORD;
  assign access_error = word > STATUS_WORD || (apb_pwrite && (read_only_word || (parameter_word && commit_pending)));

  always_comb begin
    case (word)
      ID_WORD: read_value = ID_VALUE;
      TAU_WORD: read_value = 32'(staged_tau);
      BETA_WORD: read_value = 32'(staged_beta);
      RHO_WORD: read_value = 32'(staged_rho);
      COMMIT_WORD: read_value = 32'(commit_pending);
      STATUS_WORD: read_value = 32'(status);
      default: read_value = '0;
    endcase
  end

  // Response registers
  // They load in the setup phase and in every waiting access cycle, and clear
  // when the access completes, so they are zero outside access phases.
  logic access_done;

  assign access_done = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge apb_clk) begin
    if (apb_reset || access_done) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel) begin
      apb_prdata <= read_value;
      apb_pslverr <= access_error;
    end
  end

  // Register writes
  // A write is checked by the error flag of its setup phase, which is the flag
  // the master sees.
  logic write_done;

  assign write_done = access_done & apb_pwrite & ~apb_pslverr;
  assign commit = write_done && word == COMMIT_WORD && apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      staged_tau <= TAU_RESET;
      staged_beta <= BETA_RESET;
      staged_rho <= RHO_RESET;
    end else begin
      if (write_done && word == TAU_WORD) begin
        staged_tau <= apb_pwdata[7:0];
      end
      if (write_done && word == BETA_WORD) begin
        staged_beta <= apb_pwdata[7:0];
      end
      if (write_done && word == RHO_WORD) begin
        staged_rho <= apb_pwdata[11:0];
      end
    end
  end

endmodule
