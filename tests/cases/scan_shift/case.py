#!/usr/bin/env python3
"""Writes the scan shift check's bad case: two chains of three scan flops, where the third flop
of chain 1 takes SI from the first, so chain 1 shifts a cycle short of what chains.txt lists."""

import sys

LINES = """module scan_case (clk, d, scan_en, test_mode, q, scan_in, scan_out);
 input clk;
 input d;
 input scan_en;
 input test_mode;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;
 wire b2;

 SDFHx1_ASAP7_75t_R shift_a_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R shift_a_1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
 SDFHx1_ASAP7_75t_L shift_a_2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_R shift_b_0 (.CLK(clk), .D(a2), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_SL shift_b_1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R shift_b_2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(b0), .QN(b2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(a2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(b2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R q_buffer (.A(b2), .Y(q));
endmodule
"""

if __name__ == "__main__":
    open(sys.argv[1], "w").write(LINES)
