// Port trace of dwp_top: one line per edge of any of its three clocks with the time and all other
// ports, written at the end of the time step to the file named by +port_trace.
module top_port_trace (
  input logic         clk,
  input logic         hclk,
  input logic         tap_tck,
  input logic [576:0] ports
);

  integer trace_file;

  initial begin
    string name;
    trace_file = 0;
    if ($value$plusargs("port_trace=%s", name))
      trace_file = $fopen(name, "w");
  end

  always @(clk or hclk or tap_tck) begin
    if (trace_file != 0)
      $fstrobe(trace_file, "%0t %b%b%b %h", $time, clk, hclk, tap_tck, ports);
  end

endmodule

bind dwp_top top_port_trace u_port_trace (
  .clk     (clk),
  .hclk    (hclk),
  .tap_tck (tap_tck),
  .ports   ({rst_n, axi_arvalid, axi_arready, axi_araddr, axi_arid, axi_arlen, axi_arsize,
           axi_arburst, axi_rvalid, axi_rready, axi_rdata, axi_rid, axi_rresp, axi_rlast,
           axi_awvalid, axi_awready, axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst,
           axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_wlast, axi_bvalid, axi_bready,
           axi_bid, axi_bresp, hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
           ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata,
           irq, tap_trst_n, tap_tms, tap_tdi, tap_tdo, tap_tdo_en, test_mode, scan_en, scan_in,
           scan_out})
);
