// Holds every stage-level gate of every dwp_channel open, for the reference run of the gating
// check: a gate closed on an edge that changes a register shows up as a difference.
module gates_open;

  initial begin
    force u_gate_config.enable    = 1'b1;
    force u_gate_front.enable     = 1'b1;
    force u_gate_mesh_fifo.enable = 1'b1;
    force u_gate_mesh_sram.enable = 1'b1;
    force u_gate_cache.enable     = 1'b1;
    force u_gate_bank[0].u_gate.enable = 1'b1;
    force u_gate_bank[1].u_gate.enable = 1'b1;
    force u_gate_bank[2].u_gate.enable = 1'b1;
    force u_gate_bank[3].u_gate.enable = 1'b1;
    force u_gate_bank[4].u_gate.enable = 1'b1;
    force u_gate_bank[5].u_gate.enable = 1'b1;
    force u_gate_bank[6].u_gate.enable = 1'b1;
    force u_gate_bank[7].u_gate.enable = 1'b1;
    force u_gate_rob_write.enable = 1'b1;
    force u_gate_rob_read.enable  = 1'b1;
    force u_gate_back.enable      = 1'b1;
  end

endmodule

bind dwp_channel gates_open u_gates_open ();
