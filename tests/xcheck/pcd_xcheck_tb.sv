`timescale 1ns/1ps

// Four-state check: after reset no control output of pcd_top or of a slice is X or Z
module pcd_xcheck_tb;

  localparam real PERIOD_NS = 0.888;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 10;
  localparam int RUN_CYCLES = 4000;

  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic sym_tvalid;
  wire sym_tready;
  logic [127:0] sym_tdata;
  logic [4:0] sym_tuser;
  logic chl_tvalid;
  wire chl_tready;
  logic [127:0] chl_tdata;
  logic [10:0] chl_tuser;
  wire sgn_tvalid;
  logic sgn_tready;
  wire [127:0] sgn_tdata;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [47:0] scan_in;
  wire [47:0] scan_out;

  pcd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .sym_tvalid(sym_tvalid),
    .sym_tready(sym_tready),
    .sym_tdata(sym_tdata),
    .sym_tuser(sym_tuser),
    .chl_tvalid(chl_tvalid),
    .chl_tready(chl_tready),
    .chl_tdata(chl_tdata),
    .chl_tuser(chl_tuser),
    .sgn_tvalid(sgn_tvalid),
    .sgn_tready(sgn_tready),
    .sgn_tdata(sgn_tdata),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Signals under check
  wire [3:0] psum_valid = {dut.u_slice3.psum_valid, dut.u_slice2.psum_valid, dut.u_slice1.psum_valid,
                           dut.u_slice0.psum_valid};
  wire [3:0] sign_valid = {dut.u_slice3.sign_valid, dut.u_slice2.sign_valid, dut.u_slice1.sign_valid,
                           dut.u_slice0.sign_valid};
  wire [3:0] res_valid = {dut.u_slice3.res_valid, dut.u_slice2.res_valid, dut.u_slice1.res_valid,
                          dut.u_slice0.res_valid};

  bit judged;
  bit apb_judged;
  int unknowns;
  int signs;
  int cycle;

  task automatic report_unknown(input string name, input logic [127:0] value);
    unknowns++;
    $display("XCHECK unknown at %0.3f ns: %s = %0h", $realtime, name, value);
    if (unknowns == 20) begin
      $display("XCHECK FAIL (20 unknown samples, stopping)");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (judged) begin
      if ($isunknown(sym_tready))
        report_unknown("sym_tready", sym_tready);
      if ($isunknown(chl_tready))
        report_unknown("chl_tready", chl_tready);
      if ($isunknown(sgn_tvalid))
        report_unknown("sgn_tvalid", sgn_tvalid);
      if ($isunknown(psum_valid))
        report_unknown("psum_valid of the slices", psum_valid);
      if ($isunknown(sign_valid))
        report_unknown("sign_valid of the slices", sign_valid);
      if ($isunknown(res_valid))
        report_unknown("res_valid of the slices", res_valid);
      if (sgn_tvalid === 1'b1 && $isunknown(sgn_tdata))
        report_unknown("sgn_tdata", sgn_tdata);
      if (sgn_tvalid === 1'b1 && sgn_tready)
        signs++;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_judged) begin
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata))
        report_unknown("apb_prdata", apb_prdata);
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= address;
    apb_pwrite <= 1'b1;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && cycle < RUN_CYCLES)
      @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1 && cycle < RUN_CYCLES)
      @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    bit no_reset;
    no_reset = $test$plusargs("no_reset");
    judged = 1'b0;
    apb_judged = 1'b0;
    unknowns = 0;
    signs = 0;
    cycle = 0;
    rst_n = no_reset;
    apb_rst_n = no_reset;
    sym_tvalid = 1'b0;
    sym_tdata = '0;
    sym_tuser = '0;
    chl_tvalid = 1'b0;
    chl_tdata = '0;
    chl_tuser = '0;
    sgn_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (no_reset)
      $display("XCHECK run without reset, which must fail");

    // Both resets at their minimum lengths
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    judged = 1'b1;
    repeat (5) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (5) @(posedge apb_clk);
    apb_judged = 1'b1;

    // One set of bank 0 and two vectors on it
    apb_write(12'h004, 32'd40);
    apb_write(12'h010, 32'd1);
    apb_read(12'h014);
    @(negedge clk);
    for (int antenna = 0; antenna < 64; antenna++) begin
      chl_tvalid = 1'b1;
      chl_tuser = {1'b0, 4'd3, 6'(antenna)};
      chl_tdata = {4{$urandom}};
      @(posedge clk);
      while (chl_tready !== 1'b1 && cycle < RUN_CYCLES)
        @(posedge clk);
      @(negedge clk);
    end
    chl_tvalid = 1'b0;
    repeat (20) @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      sym_tvalid = 1'b1;
      sym_tuser = 5'd3;
      sym_tdata = {4{$urandom}};
      @(posedge clk);
      while (sym_tready !== 1'b1 && cycle < RUN_CYCLES)
        @(posedge clk);
      @(negedge clk);
    end
    sym_tvalid = 1'b0;
    while (cycle < RUN_CYCLES)
      @(negedge clk);

    if (signs != 2)
      $display("XCHECK %0d sign vectors came out, expected 2", signs);
    if (unknowns == 0 && signs == 2)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d unknown samples)", unknowns);
    $finish;
  end

endmodule
