`timescale 1ns/1ps

// Hub round trip of each slice, seen at the slice ports while the bench runs
module pcd_roundtrip_probe;

  pcd_tb bench ();

  // Slice ports, present under the same names in the RTL and the netlists
  wire [3:0] psum_valid = {bench.dut.u_slice3.psum_valid, bench.dut.u_slice2.psum_valid,
                           bench.dut.u_slice1.psum_valid, bench.dut.u_slice0.psum_valid};
  wire [3:0] res_valid = {bench.dut.u_slice3.res_valid, bench.dut.u_slice2.res_valid,
                          bench.dut.u_slice1.res_valid, bench.dut.u_slice0.res_valid};

  // The partial-sum register is loaded one edge before psum_valid is first
  // sampled high, and the residual register at the edge that samples res_valid.
  // Edges with rst_n low are skipped, because a netlist's registers hold their
  // start values until the reset has reached them.
  longint edge_count;
  longint psum_edge [4];
  longint first_edge [4];
  longint last_edge [4];
  int psums [4];
  int shortest [4];
  int longest [4];
  int trips [4];

  initial begin
    edge_count = 0;
    for (int s = 0; s < 4; s++) begin
      psum_edge[s] = -1;
      first_edge[s] = -1;
      last_edge[s] = -1;
      psums[s] = 0;
      shortest[s] = 1000;
      longest[s] = 0;
      trips[s] = 0;
    end
  end

  always @(posedge bench.clk) begin
    int trip;
    edge_count++;
    for (int s = 0; s < 4; s++) begin
      if (bench.rst_n !== 1'b1) begin
        psum_edge[s] = -1;
      end else begin
        if (res_valid[s] && psum_edge[s] >= 0) begin
          trip = int'(edge_count - psum_edge[s] + 1);
          trips[s]++;
          if (trip < shortest[s])
            shortest[s] = trip;
          if (trip > longest[s])
            longest[s] = trip;
          if (first_edge[s] < 0)
            first_edge[s] = edge_count;
          last_edge[s] = edge_count;
          psum_edge[s] = -1;
        end
        if (psum_valid[s]) begin
          psums[s]++;
          psum_edge[s] = edge_count;
        end
      end
    end
  end

  final begin
    for (int s = 0; s < 4; s++)
      $display("ROUNDTRIP slice %0d psums %0d trips %0d shortest %0d longest %0d first %0d last %0d", s, psums[s],
               trips[s], shortest[s], longest[s], first_edge[s], last_edge[s]);
  end

endmodule
