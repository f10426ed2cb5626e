`timescale 1ns/1ps

// Hub round trip of each slice, seen at the slice ports while the bench runs
module pcd_roundtrip_probe;

  pcd_tb bench ();

  wire [3:0] psum_valid = {bench.dut.u_slice3.psum_valid, bench.dut.u_slice2.psum_valid,
                           bench.dut.u_slice1.psum_valid, bench.dut.u_slice0.psum_valid};
  wire [3:0] res_valid = {bench.dut.u_slice3.res_valid, bench.dut.u_slice2.res_valid,
                          bench.dut.u_slice1.res_valid, bench.dut.u_slice0.res_valid};

  // The partial-sum register is loaded one edge before psum_valid is first
  // sampled high, and the residual register at the edge that samples res_valid.
  longint edge_count;
  longint psum_edge [4];
  int shortest [4];
  int longest [4];
  int trips [4];

  initial begin
    edge_count = 0;
    for (int s = 0; s < 4; s++) begin
      psum_edge[s] = -1;
      shortest[s] = 1000;
      longest[s] = 0;
      trips[s] = 0;
    end
  end

  always @(posedge bench.clk) begin
    int trip;
    edge_count++;
    for (int s = 0; s < 4; s++) begin
      if (res_valid[s] && psum_edge[s] >= 0) begin
        trip = int'(edge_count - psum_edge[s] + 1);
        trips[s]++;
        if (trip < shortest[s])
          shortest[s] = trip;
        if (trip > longest[s])
          longest[s] = trip;
        psum_edge[s] = -1;
      end
      if (psum_valid[s])
        psum_edge[s] = edge_count;
    end
  end

  final begin
    for (int s = 0; s < 4; s++)
      $display("ROUNDTRIP slice %0d trips %0d shortest %0d longest %0d", s, trips[s], shortest[s], longest[s]);
  end

endmodule
