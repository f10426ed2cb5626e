`timescale 1ns/1ps

// Shifts random bits through every scan chain of the netlist and compares
// scan_out with the bit that entered exactly one chain length earlier.
module scan_shift_tb;
`ifdef TOP
  localparam int CHAINS = 48;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA = 64;
  localparam int LONGEST = 1024;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // The APB chain shifts on apb_clk, which shares the core clock's waveform here.
`ifdef TOP
  pcd_top dut (
    .clk(clk),
    .apb_clk(clk),
    .rst_n(1'b1),
    .apb_rst_n(1'b1),
    .sym_tvalid(1'b0),
    .chl_tvalid(1'b0),
    .sgn_tready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pcd_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_en(1'b1),
    .ctl_valid(1'b0),
    .ld_valid(1'b0),
    .res_valid(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // Chain table: length and inversion count of each chain
  logic [31:0] table_words [2*CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  logic history [CHAINS][LONGEST];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int failed;
  string file;

  initial begin
    failed = 0;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("SCAN FAIL no +chains file");
      $finish;
    end
    $readmemh(file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1])
          || table_words[2*chain] == 0 || table_words[2*chain] + EXTRA > LONGEST) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", chain, file);
        $finish;
      end
      length[chain] = table_words[2*chain];
      invert[chain] = table_words[2*chain+1][0];
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Shift
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (errors[chain] < 3)
              $display("SCAN FAIL chain %0d: scan_out is %b at cycle %0d, expected %b", chain,
                       scan_out[chain], cycle, history[chain][cycle - length[chain]] ^ invert[chain]);
            errors[chain]++;
          end
        end
        history[chain][cycle] = $urandom_range(1);
        scan_in[chain] = history[chain][cycle];
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || checked[chain] < EXTRA) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors[chain],
                 checked[chain], length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d bits through %0d flops", chain, checked[chain], length[chain]);
      end
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end
endmodule
