// Faulty 256x64 SRAM model: bit 13 of word 77 is stuck at 0 in the instances whose path
// contains +stuck_macro (default u_bank[3]) and +stuck_scope (default any).
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  localparam logic [7:0] STUCK_ADDRESS = 8'd77;
  localparam logic [63:0] STUCK_MASK = 64'd1 << 13;

  logic [63:0] mem [256];
  logic        faulty;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return part.len() == 0;
  endfunction

  initial begin
    string path;
    string macro;
    string scope;
    path = $sformatf("%m");
    if (!$value$plusargs("stuck_macro=%s", macro))
      macro = "u_bank[3]";
    if (!$value$plusargs("stuck_scope=%s", scope))
      scope = "";
    faulty = contains(path, macro) && contains(path, scope);
    if (faulty)
      $display("faulty SRAM model: %s has bit 13 of word 77 stuck at 0", path);
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        rd_out <= 'x;
      end else begin
        rd_out <= faulty && addr_in == STUCK_ADDRESS ? mem[addr_in] & ~STUCK_MASK : mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
