// Precoder top level with four antenna slices
module pcd_top (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           apb_clk,
  input  logic                           apb_rst_n,
  input  logic                           sym_tvalid,
  output logic                           sym_tready,
  input  logic [127:0]                   sym_tdata,
  input  logic [4:0]                     sym_tuser,
  input  logic                           chl_tvalid,
  output logic                           chl_tready,
  input  logic [127:0]                   chl_tdata,
  input  logic [10:0]                    chl_tuser,
  output logic                           sgn_tvalid,
  input  logic                           sgn_tready,
  output logic [127:0]                   sgn_tdata,
  input  logic [11:0]                    apb_paddr,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [31:0]                    apb_pwdata,
  output logic [31:0]                    apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  input  logic                           scan_en,
  input  logic                           test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [pcd_pkg::SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [pcd_pkg::SCAN_PORTS-1:0] scan_out
);

  import pcd_pkg::*;

  // Core reset
  logic core_reset_n_synchronized;
  logic core_reset;

  pcd_reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n_synchronized)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n_synchronized;
  end

  // Reset fan-out, one register for each unit and each slice. They are kept
  // apart in synthesis so that each can be placed beside the logic it resets.
  (* keep *) logic reset_symbol_queue;
  (* keep *) logic reset_loader;
  (* keep *) logic reset_scheduler;
  (* keep *) logic reset_hub;
  (* keep *) logic reset_sign_queue;
  (* keep *) logic reset_transfer;
  (* keep *) logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    reset_symbol_queue <= core_reset;
    reset_loader <= core_reset;
    reset_scheduler <= core_reset;
    reset_hub <= core_reset;
    reset_sign_queue <= core_reset;
    reset_transfer <= core_reset;
    slice_rst_n <= {SLICES{~core_reset}};
  end

  // APB reset
  logic apb_reset_n_synchronized;
  logic apb_reset;

  pcd_reset_synchronizer u_apb_reset_synchronizer (
    .clk         (apb_clk),
    .reset_n_in  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n_synchronized)
  );

  always_ff @(posedge apb_clk) begin
    apb_reset <= ~apb_reset_n_synchronized;
  end

  // Symbol queue
  logic head_valid;
  logic [111:0] head_symbols;
  logic head_bank;
  logic [3:0] head_set;
  logic head_pop;
  logic vector_accept;
  logic vector_accept_bank;
  logic symbol_queue_empty;
  logic queue_ready;
  logic sign_queue_valid;

  pcd_symbol_queue u_symbol_queue (
    .clk          (clk),
    .reset        (reset_symbol_queue),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (queue_ready),
    .sym_tdata    (sym_tdata),
    .sym_tuser    (sym_tuser),
    .head_valid   (head_valid),
    .head_symbols (head_symbols),
    .head_bank    (head_bank),
    .head_set     (head_set),
    .head_pop     (head_pop),
    .accept       (vector_accept),
    .accept_bank  (vector_accept_bank),
    .empty        (symbol_queue_empty)
  );

  // Channel loader
  logic vector_start;
  logic vector_start_bank;
  logic vector_finish;
  logic vector_finish_bank;
  logic [1:0] start_allowed;
  logic [SLICES-1:0] ld_valid;
  logic [SLICES-1:0] ld_bank;
  logic [SLICES-1:0][7:0] ld_addr;
  logic [SLICES-1:0][127:0] ld_data;
  logic [1:0] load_pending;
  logic [SLICES-1:0] slice_load_soon;
  logic loader_ready;

  pcd_channel_loader u_channel_loader (
    .clk                (clk),
    .reset              (reset_loader),
    .chl_tvalid         (chl_tvalid),
    .chl_tready         (loader_ready),
    .chl_tdata          (chl_tdata),
    .chl_tuser          (chl_tuser),
    .vector_accept      (vector_accept),
    .vector_accept_bank (vector_accept_bank),
    .vector_start       (vector_start),
    .vector_start_bank  (vector_start_bank),
    .vector_finish      (vector_finish),
    .vector_finish_bank (vector_finish_bank),
    .start_allowed      (start_allowed),
    .ld_valid           (ld_valid),
    .ld_bank            (ld_bank),
    .ld_addr            (ld_addr),
    .ld_data            (ld_data),
    .load_pending       (load_pending),
    .slice_load_soon    (slice_load_soon)
  );

  // Stream handshakes are masked with the first reset register as well as
  // each unit's own, so the ports close in the cycle after the synchronizer
  // and stay closed until every unit has left reset.
  assign sym_tready = queue_ready & ~core_reset;
  assign chl_tready = loader_ready & ~reset_loader & ~core_reset;
  assign sgn_tvalid = sign_queue_valid & ~core_reset;

  // Scheduler
  logic sent;
  logic sign_written;
  logic [7:0] active_tau;
  logic [7:0] active_beta;
  logic [11:0] active_rho;
  logic context_load;
  logic context_load_id;
  logic [111:0] context_symbols;
  logic [11:0] context_rho;
  logic fwd_issue;
  logic fwd_issue_context;
  logic [SLICES-1:0] ctl_valid;
  logic [SLICES-1:0] ctl_context;
  logic [SLICES-1:0] ctl_pass;
  logic [SLICES-1:0] ctl_first;
  logic [SLICES-1:0] ctl_last;
  logic [SLICES-1:0][3:0] ctl_set;
  logic [SLICES-1:0] ctl_bank;
  logic [SLICES-1:0][7:0] cfg_tau;
  logic [SLICES-1:0][7:0] cfg_beta;
  logic [SLICES-1:0] clk_en;
  logic [1:0] context_busy;

  pcd_scheduler u_scheduler (
    .clk                (clk),
    .reset              (reset_scheduler),
    .head_valid         (head_valid),
    .head_symbols       (head_symbols),
    .head_bank          (head_bank),
    .head_set           (head_set),
    .head_pop           (head_pop),
    .start_allowed      (start_allowed),
    .sent               (sent),
    .sign_written       (sign_written),
    .slice_load_soon    (slice_load_soon),
    .active_tau         (active_tau),
    .active_beta        (active_beta),
    .active_rho         (active_rho),
    .vector_start       (vector_start),
    .vector_start_bank  (vector_start_bank),
    .vector_finish      (vector_finish),
    .vector_finish_bank (vector_finish_bank),
    .context_load       (context_load),
    .context_load_id    (context_load_id),
    .context_symbols    (context_symbols),
    .context_rho        (context_rho),
    .fwd_issue          (fwd_issue),
    .fwd_issue_context  (fwd_issue_context),
    .ctl_valid          (ctl_valid),
    .ctl_context        (ctl_context),
    .ctl_pass           (ctl_pass),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .ctl_set            (ctl_set),
    .ctl_bank           (ctl_bank),
    .cfg_tau            (cfg_tau),
    .cfg_beta           (cfg_beta),
    .clk_en             (clk_en),
    .context_busy       (context_busy)
  );

  // Hub
  logic [SLICES-1:0] psum_valid;
  logic [SLICES-1:0][319:0] psum_data;
  logic [SLICES-1:0] sign_valid;
  logic [SLICES-1:0][31:0] sign_data;
  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0] res_context;
  logic [SLICES-1:0][191:0] res_data;
  logic sign_write_valid;
  logic [127:0] sign_write_data;

  pcd_hub u_hub (
    .clk               (clk),
    .reset             (reset_hub),
    .psum_valid        (psum_valid),
    .psum_data         (psum_data),
    .sign_valid        (sign_valid),
    .sign_data         (sign_data),
    .context_load      (context_load),
    .context_load_id   (context_load_id),
    .context_symbols   (context_symbols),
    .context_rho       (context_rho),
    .fwd_issue         (fwd_issue),
    .fwd_issue_context (fwd_issue_context),
    .res_valid         (res_valid),
    .res_context       (res_context),
    .res_data          (res_data),
    .write_valid       (sign_write_valid),
    .write_data        (sign_write_data),
    .sign_written      (sign_written)
  );

  // Sign queue
  logic sign_queue_empty;

  pcd_sign_queue u_sign_queue (
    .clk         (clk),
    .reset       (reset_sign_queue),
    .write_valid (sign_write_valid),
    .write_data  (sign_write_data),
    .sgn_tvalid  (sign_queue_valid),
    .sgn_tready  (sgn_tready),
    .sgn_tdata   (sgn_tdata),
    .sent        (sent),
    .empty       (sign_queue_empty)
  );

  // Registers
  logic [7:0] staged_tau;
  logic [7:0] staged_beta;
  logic [11:0] staged_rho;
  logic commit;
  logic commit_pending;
  logic core_ready;

  pcd_apb_registers u_apb_registers (
    .apb_clk            (apb_clk),
    .apb_reset          (apb_reset),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .staged_tau         (staged_tau),
    .staged_beta        (staged_beta),
    .staged_rho         (staged_rho),
    .commit             (commit),
    .commit_pending     (commit_pending),
    .core_ready         (core_ready),
    .symbol_queue_empty (symbol_queue_empty),
    .sign_queue_empty   (sign_queue_empty),
    .context_busy       (context_busy),
    .load_pending       (load_pending)
  );

  pcd_parameter_transfer u_parameter_transfer (
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_reset      (apb_reset),
    .commit         (commit),
    .staged_tau     (staged_tau),
    .staged_beta    (staged_beta),
    .staged_rho     (staged_rho),
    .commit_pending (commit_pending),
    .clk            (clk),
    .reset          (reset_transfer),
    .core_ready     (core_ready),
    .active_tau     (active_tau),
    .active_beta    (active_beta),
    .active_rho     (active_rho)
  );

  // Slices

  pcd_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .clk_en      (clk_en[0]),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0]),
    .res_valid   (res_valid[0]),
    .res_context (res_context[0]),
    .res_data    (res_data[0]),
    .ctl_valid   (ctl_valid[0]),
    .ctl_context (ctl_context[0]),
    .ctl_pass    (ctl_pass[0]),
    .ctl_first   (ctl_first[0]),
    .ctl_last    (ctl_last[0]),
    .ctl_set     (ctl_set[0]),
    .ctl_bank    (ctl_bank[0]),
    .cfg_tau     (cfg_tau[0]),
    .cfg_beta    (cfg_beta[0]),
    .ld_valid    (ld_valid[0]),
    .ld_bank     (ld_bank[0]),
    .ld_addr     (ld_addr[0]),
    .ld_data     (ld_data[0]),
    .sign_valid  (sign_valid[0]),
    .sign_data   (sign_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  pcd_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .clk_en      (clk_en[1]),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1]),
    .res_valid   (res_valid[1]),
    .res_context (res_context[1]),
    .res_data    (res_data[1]),
    .ctl_valid   (ctl_valid[1]),
    .ctl_context (ctl_context[1]),
    .ctl_pass    (ctl_pass[1]),
    .ctl_first   (ctl_first[1]),
    .ctl_last    (ctl_last[1]),
    .ctl_set     (ctl_set[1]),
    .ctl_bank    (ctl_bank[1]),
    .cfg_tau     (cfg_tau[1]),
    .cfg_beta    (cfg_beta[1]),
    .ld_valid    (ld_valid[1]),
    .ld_bank     (ld_bank[1]),
    .ld_addr     (ld_addr[1]),
    .ld_data     (ld_data[1]),
    .sign_valid  (sign_valid[1]),
    .sign_data   (sign_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  pcd_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .clk_en      (clk_en[2]),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2]),
    .res_valid   (res_valid[2]),
    .res_context (res_context[2]),
    .res_data    (res_data[2]),
    .ctl_valid   (ctl_valid[2]),
    .ctl_context (ctl_context[2]),
    .ctl_pass    (ctl_pass[2]),
    .ctl_first   (ctl_first[2]),
    .ctl_last    (ctl_last[2]),
    .ctl_set     (ctl_set[2]),
    .ctl_bank    (ctl_bank[2]),
    .cfg_tau     (cfg_tau[2]),
    .cfg_beta    (cfg_beta[2]),
    .ld_valid    (ld_valid[2]),
    .ld_bank     (ld_bank[2]),
    .ld_addr     (ld_addr[2]),
    .ld_data     (ld_data[2]),
    .sign_valid  (sign_valid[2]),
    .sign_data   (sign_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  pcd_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .clk_en      (clk_en[3]),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3]),
    .res_valid   (res_valid[3]),
    .res_context (res_context[3]),
    .res_data    (res_data[3]),
    .ctl_valid   (ctl_valid[3]),
    .ctl_context (ctl_context[3]),
    .ctl_pass    (ctl_pass[3]),
    .ctl_first   (ctl_first[3]),
    .ctl_last    (ctl_last[3]),
    .ctl_set     (ctl_set[3]),
    .ctl_bank    (ctl_bank[3]),
    .cfg_tau     (cfg_tau[3]),
    .cfg_beta    (cfg_beta[3]),
    .ld_valid    (ld_valid[3]),
    .ld_bank     (ld_bank[3]),
    .ld_addr     (ld_addr[3]),
    .ld_data     (ld_data[3]),
    .sign_valid  (sign_valid[3]),
    .sign_data   (sign_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // The flow stitches the top's own chains after synthesis.
  assign scan_out[SCAN_PORTS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

endmodule
