// Counts the edges that every clock gate passes, for the workload's activity table: each gate
// prints its share of the free clock's rising edges when the run ends.
module gate_activity (
  input logic clk,
  input logic gated_clk
);

  longint edges;
  longint passed;

  initial begin
    edges  = 0;
    passed = 0;
  end

  always @(posedge clk) begin
    edges++;
  end

  always @(posedge gated_clk) begin
    passed++;
  end

  final begin
    $display("GATE %m %0d of %0d edges", passed, edges);
  end

endmodule

bind dwp_clock_gate gate_activity u_gate_activity (
  .clk       (clk),
  .gated_clk (gated_clk)
);
