// A stuck-at-0 enable on bank 3's clock gate, for the BIST check of the SRAM gates: March C-
// must report the bank as failing.
module bank_gate_stuck;

  initial begin
    force u_gate_bank[3].u_gate.enable = 1'b0;
  end

endmodule

bind dwp_channel bank_gate_stuck u_bank_gate_stuck ();
