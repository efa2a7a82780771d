// Port trace of every dwp_channel: one line per clock edge with the time and all ports, written at
// the end of the time step to the file named by +port_trace.
module channel_port_trace (
  input logic         clk,
  input logic [450:0] ports
);

  integer trace_file;

  initial begin
    string name;
    trace_file = 0;
    if ($value$plusargs("port_trace=%s", name))
      trace_file = $fopen(name, "w");
  end

  always @(clk) begin
    if (trace_file != 0)
      $fstrobe(trace_file, "%0t %m %h", $time, ports);
  end

endmodule

bind dwp_channel channel_port_trace u_port_trace (
  .clk   (clk),
  .ports ({rst_n, cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata,
           rdreq_valid, rdreq_ready, rdreq_addr, rdreq_tag,
           rdrsp_valid, rdrsp_tag, rdrsp_last, rdrsp_err, rdrsp_data,
           wr_valid, wr_ready, wr_addr, wr_data, wr_done, wr_err, irq, busy,
           bist_mode, bist_cmd_valid, bist_cmd_op, bist_cmd_addr, bist_cmd_bg, bist_fail,
           test_mode, scan_en, scan_in, scan_out})
);
