// Simulation model of the 32x46 two-port register file macro
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out
);

  logic [45:0] mem [32];

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word written in the same cycle returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (^raddr_in === 1'bx)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
