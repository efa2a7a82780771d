// Engine reset synchronizer: asynchronous assertion, synchronous release
module dwp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic held;

  // These two flops keep their asynchronous reset, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held  <= 1'b0;
    end else begin
      stage <= 1'b1;
      held  <= stage;
    end
  end

  // scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_n : held;

endmodule
