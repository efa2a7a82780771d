#!/usr/bin/env python3
"""Writes the flat timing check's bad case: two copies of a one-flop block whose clocks arrive
twelve buffers apart, about twice the skew limit, with lumped parasitics for every net."""

import os
import sys

BUFFERS = 12

SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "%s"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O
"""


def spef_net(name, driver, loads):
    """A net of 0.2 fF a pin and 20 ohm from the driver to each load."""
    pins = [driver] + loads
    lines = ["", "*D_NET %s %.4f" % (name, 0.0002 * len(pins)), "*CONN"]
    lines += ["%s %s %s" % ("*P" if ":" not in pin else "*I", pin, direction) for pin, direction in pins]
    lines.append("*CAP")
    lines += ["%d %s 0.0002" % (k, pin) for k, (pin, _) in enumerate(pins, 1)]
    lines.append("*RES")
    lines += ["%d %s %s 20" % (k, driver[0], pin) for k, (pin, _) in enumerate(loads, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    block = ["module case_block (clk, d, q);", " input clk;", " input d;", " output q;", "", " wire qn;", "",
             " DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(d), .QN(qn));",
             " INVx1_ASAP7_75t_R out_inverter (.A(qn), .Y(q));", "endmodule"]
    open(os.path.join(out, "case_block.v"), "w").write("\n".join(block) + "\n")
    spef = SPEF_HEADER % "case_block"
    spef += spef_net("clk", ("clk", "I"), [("flop:CLK", "I")])
    spef += spef_net("d", ("d", "I"), [("flop:D", "I")])
    spef += spef_net("qn", ("flop:QN", "O"), [("out_inverter:A", "I")])
    spef += spef_net("q", ("out_inverter:Y", "O"), [("q", "O")])
    open(os.path.join(out, "case_block.spef"), "w").write(spef)

    # The second copy launches into the first, so the late clock costs setup, not hold.
    top = ["module case_top (clk, d, q);", " input clk;", " input d;", " output q;", "", " wire m;"]
    top += [" wire c%d;" % k for k in range(1, BUFFERS + 1)]
    top += ["", " case_block u_block_0 (.clk(clk), .d(m), .q(q));",
            " case_block u_block_1 (.clk(c%d), .d(d), .q(m));" % BUFFERS]
    top += [" BUFx2_ASAP7_75t_R clock_buffer_%d (.A(%s), .Y(c%d));" % (k, "c%d" % k if k else "clk", k + 1)
            for k in range(BUFFERS)]
    top.append("endmodule")
    open(os.path.join(out, "case_top.v"), "w").write("\n".join(top) + "\n")
    spef = SPEF_HEADER % "case_top"
    spef += spef_net("clk", ("clk", "I"), [("u_block_0:clk", "I"), ("clock_buffer_0:A", "I")])
    for k in range(1, BUFFERS + 1):
        load = ("clock_buffer_%d:A" % k, "I") if k < BUFFERS else ("u_block_1:clk", "I")
        spef += spef_net("c%d" % k, ("clock_buffer_%d:Y" % (k - 1), "O"), [load])
    spef += spef_net("d", ("d", "I"), [("u_block_1:d", "I")])
    spef += spef_net("m", ("u_block_1:q", "O"), [("u_block_0:d", "I")])
    spef += spef_net("q", ("u_block_0:q", "O"), [("q", "O")])
    open(os.path.join(out, "case_top.spef"), "w").write(spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
