`timescale 1ns/1ps
// Scan shift through every chain of a netlist, in shift mode at the shift period
module scan_shift_tb;

  // CHAINS and CYCLES come with the wrapper of the netlist under test.
  import scan_shift_pkg::*;

  localparam real PERIOD_NS = 10.0;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             view;

  // The wrapper holds test_mode and scan_en high and every other input at a fixed level.
  scan_dut u_dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  end

  function automatic string setting(string name);
    if (name == "netlist")
      return {"netlist on the kit's cell models, four-state from X, no SDF and specify blocks off ",
              "(zero delay, 10 ps clock to output on flops and latches), no corner"};
    return {"view ", name, ", not netlist"};
  endfunction

  // One bit a chain a cycle, driven a quarter period after the rising edge (the first rising
  // edge is at half a period). scan_out is printed at the same point, just before the next bit
  // goes in, so a falling-edge flop at the start of a chain takes its bit in the same cycle.
  initial begin
    if (!$value$plusargs("view=%s", view))
      view = "not given";
    $display("scan shift setting: %s, %0d chains, %0d cycles of %0.1f ns", setting(view), CHAINS, CYCLES,
             PERIOD_NS);
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "scan shift: no +pattern file");
    $readmemb(pattern_file, pattern);
    scan_in = '0;
    #(PERIOD_NS * 0.75);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("shift %0d %b", cycle, scan_out);
      if ($isunknown(pattern[cycle]))
        $fatal(1, "scan shift: pattern row %0d is missing", cycle);
      scan_in = pattern[cycle];
      #(PERIOD_NS);
    end
    $display("shift end %0d", CYCLES);
    $finish;
  end

endmodule
