ECO 1 of release 1.4, benches: a START refused because BUSY is high sets STATUS.CFG_IGNORED.
The reference model has no register model; the benches predict STATUS themselves, so their
expectations are patched. Applied by make after eco1_rtl.patch to the copy of the sources.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,8 +123,10 @@
    * - ``+test=registers``
      - reset values (the coefficient table against the kernel formula), field widths with
        unnamed bits reading 0, unmapped indices, a programmed table with extreme taps, writes
-       to a busy channel ignored with CFG_IGNORED, START while busy (IRQ_EN written,
-       CFG_IGNORED unchanged), DONE and irq
+       to a busy channel ignored with CFG_IGNORED, START while busy in mid-frame and in the
+       frame's last cycle (ignored, IRQ_EN written, CFG_IGNORED set, pixels and DONE as
+       usual), CFG_IGNORED kept by an accepted START and cleared by its own STATUS bit alone,
+       DONE and irq
    * - ``+test=bist``
      - March C- with both backgrounds through the command port (no fail bit); reads, writes and
        CLEAR held on the command port with ``bist_cmd_valid`` low are not applied; writes
@@ -227,7 +229,8 @@
        unmapped, unaligned, byte and halfword transfers and disabled channels, zero-wait OKAY
        for IDLE and BUSY, a wait state in the first data phase cycle, a pipelined INCR4 burst,
        reset values and the whole coefficient table of every channel, a pattern in every
-       configuration register of every channel, writes and START to a busy channel, ``irq``
+       configuration register of every channel, writes and START to a busy channel (a START
+       alone sets CFG_IGNORED), ``irq``
    * - ``+test=stalls``
      - all eight channels with every AXI ready of the memory low at random, both write readies
        also low for stretches of 150 to 400 cycles (so the write ports, the packers' FIFOs and
--- a/tb/channel_tb.sv
+++ b/tb/channel_tb.sv
@@ -130,6 +130,7 @@
   bit read_taken;
   bit write_taken;
   longint irq_due;
+  longint busy_fall_cycle;
   bit irq_expected;
   logic [31:0] read_held_address;
   logic [3:0] read_held_tag;
@@ -368,6 +369,7 @@
         if (irq !== 1'b0)
           bench_error("irq high in the cycle BUSY falls");
         irq_due = cycle + 1;
+        busy_fall_cycle = cycle;
       end
       if (cycle == irq_due && irq !== irq_expected)
         bench_error($sformatf("irq is %b one cycle after BUSY fell, IRQ_EN %b", irq, irq_expected));
@@ -588,6 +590,33 @@
     return bound;
   endfunction
 
+  // The last write response lowers BUSY at the fifth edge after the bench drives it (pin register, write count,
+  // packer, status), and a register write acts at the second edge after its request. A START requested three
+  // cycles after that response therefore acts at the edge at which BUSY falls, the last one at which BUSY is
+  // still high, so the START must be refused.
+  task automatic start_at_frame_end(input frame_setup setup, input longint start_cycle);
+    logic [31:0] unused;
+    longint request_cycle;
+    longint last_response;
+    while (setup.checked_writes < setup.write_order.size() && cycle - start_cycle < 200000)
+      @(negedge clk);
+    @(negedge clk);
+    if (response_due.size() == 0 || busy !== 1'b1) begin
+      bench_error($sformatf("%s: no write response pending at the last write", setup.name));
+      return;
+    end
+    last_response = response_due[response_due.size() - 1];
+    while (cycle < last_response + 2)
+      @(negedge clk);
+    register_access(1'b1, REG_CTRL, 32'h3, unused, request_cycle);
+    if (busy_fall_cycle != request_cycle + 1)
+      bench_error($sformatf("%s: START acted at cycle %0d, BUSY fell at %0d, not in the frame's last cycle", setup.name,
+                            request_cycle + 1, busy_fall_cycle));
+    repeat (8) @(negedge clk);
+    if (busy !== 1'b0)
+      bench_error("START in the frame's last cycle was accepted");
+  endtask
+
   task automatic check_done(input logic [31:0] expected_status, input bit irq_enable);
     expect_register(REG_STATUS, 32'h1F, expected_status, "status after the frame");
     repeat (4) @(negedge clk);
@@ -1092,10 +1121,33 @@
     expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "DONE cleared by START");
     register_write(REG_CTRL, 32'h3);
     expect_register(REG_CTRL, 32'h3, 32'h2, "IRQ_EN written by a START while busy");
-    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "START while busy leaves CFG_IGNORED clear");
+    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "START while busy sets CFG_IGNORED");
     irq_expected = 1'b1;
     wait_frame(setup, start_cycle, 200000, cycles);
-    check_done(STATUS_DONE, 1'b1);
+    check_done(STATUS_DONE | STATUS_CFG_IGNORED, 1'b1);
+
+    // an accepted START keeps CFG_IGNORED, and only its own STATUS bit clears it
+    setup = new_frame("last_cycle_start", 64, 40, 64, 32);
+    barrel_mesh(setup.model, 0.04);
+    setup.place(32'h0001_0000, 32'h0000_8000, 32'h0004_0000);
+    setup.store(random);
+    start_frame(setup, 1'b0, start_cycle);
+    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "CFG_IGNORED kept by an accepted START");
+    register_write(REG_STATUS, STATUS_DONE | STATUS_RD_ERR | STATUS_WR_ERR);
+    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "CFG_IGNORED kept by other clears");
+    register_write(REG_STATUS, STATUS_CFG_IGNORED);
+    expect_register(REG_STATUS, 32'h1F, STATUS_BUSY, "CFG_IGNORED cleared while busy");
+
+    // a START in the frame's last cycle is refused, sets CFG_IGNORED and writes IRQ_EN
+    irq_expected = 1'b1;
+    start_at_frame_end(setup, start_cycle);
+    wait_frame(setup, start_cycle, 200000, cycles);
+    expect_register(REG_CTRL, 32'h3, 32'h2, "IRQ_EN written by a START in the frame's last cycle");
+    check_done(STATUS_DONE | STATUS_CFG_IGNORED, 1'b1);
+    register_write(REG_STATUS, STATUS_CFG_IGNORED);
+    expect_register(REG_STATUS, 32'h1F, STATUS_DONE, "after clearing CFG_IGNORED");
+    register_write(REG_CTRL, 32'h0);
+    register_write(REG_STATUS, STATUS_DONE);
   endtask
 
   task automatic test_bist();
@@ -1386,6 +1438,7 @@
     release_cycles = 0;
     powered_up = 1'b0;
     irq_due = -1;
+    busy_fall_cycle = -1;
     irq_expected = 1'b0;
     read_taken = 1'b0;
     write_taken = 1'b0;
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -1484,9 +1484,13 @@
           ahb_expect(channel_address(c, index), 32'hFFFF_FFFF, (32'hA5C3_9E70 ^ (32'h0101_0110 * index) ^
                      (32'h1000_2040 * c)) & field_mask(index), $sformatf("channel %0d register pattern", c));
 
-    // a busy channel ignores configuration and START
+    // a busy channel ignores configuration and START, and a START alone sets CFG_IGNORED
     start_frames(8'b0001_0000, "busy_writes", 96, 40, 96, 40);
     ahb_expect(ADDR_BUSY_STATUS, 32'hFF, 32'h10, "BUSY_STATUS");
+    ahb_write(channel_address(4, REG_CTRL), 32'h1);
+    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, STATUS_BUSY | STATUS_CFG_IGNORED, "status after a START while busy");
+    ahb_write(channel_address(4, REG_STATUS), STATUS_CFG_IGNORED);
+    ahb_expect(channel_address(4, REG_STATUS), 32'h1F, STATUS_BUSY, "status after clearing CFG_IGNORED");
     ahb_write(channel_address(4, 2), 32'h0007_0000);
     ahb_write(channel_address(4, REG_COEF + 9), 32'h0000_0100);
     ahb_write(channel_address(4, REG_CTRL), 32'h3);
