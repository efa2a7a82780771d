ECO 1 of release 1.4: a START written while BUSY is high sets STATUS.CFG_IGNORED.
Applied by make to a copy of the sources (flow/eco.mk); the RTL under rtl/ stays release 1.3's.

--- a/rtl/dwp_channel_regs.sv
+++ b/rtl/dwp_channel_regs.sv
@@ -91,6 +91,7 @@
   logic coef_access;
   logic config_access;
   logic start_request;
+  logic start_ignored;
   logic frame_end;
   logic [31:0] read_word;
 
@@ -100,6 +101,7 @@
   assign coef_access   = addr[9:6] == 4'b0100;
   assign config_access = (addr >= ADDR_SRC_BASE) & (addr <= ADDR_MESH_STRIDE);
   assign start_request = write & (addr == ADDR_CTRL) & wdata[0] & ~busy;
+  assign start_ignored = write & (addr == ADDR_CTRL) & wdata[0] & busy;
   assign frame_end     = busy & writes_finished & ~miss_reads_outstanding & ~mesh_reads_outstanding;
 
   // control and status
@@ -146,7 +148,8 @@
       else if (write & (addr == ADDR_STATUS) & wdata[3])
         write_error_seen <= 1'b0;
 
-      if (write & busy & (config_access | coef_access))
+      // A START that BUSY refuses counts as an ignored write (release 1.4).
+      if ((write & busy & (config_access | coef_access)) | start_ignored)
         cfg_ignored <= 1'b1;
       else if (write & (addr == ADDR_STATUS) & wdata[4])
         cfg_ignored <= 1'b0;
