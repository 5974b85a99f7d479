--- a/rtl/cep_cfg.v
+++ b/rtl/cep_cfg.v
@@ -9,6 +9,10 @@
     input  wire        core_reset,
     input  wire        core_reset_input,
 
+    // Event port handshake, seen by the input-stall flag
+    input  wire        s_axis_evt_tvalid,
+    input  wire        s_axis_evt_tready,
+
     // AXI4-Lite slave
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [11:0] s_axil_awaddr,
@@ -108,6 +112,7 @@
     reg        counter_clear_request;
 
     reg        engine_busy;
+    reg        stalled;
     reg        enable_seen;
     reg        enable_seen_last;
     reg        bist_start_seen;
@@ -247,7 +252,7 @@
     // A metal-only fix changes the revision by rewiring these ties. A constant would be folded into the read logic by synthesis, which leaves nothing in metal to change.
     wire [7:0] revision;
 
-    cep_revision_bit #(.VALUE(0)) u_revision0 (.value(revision[0]));
+    cep_revision_bit #(.VALUE(1)) u_revision0 (.value(revision[0]));
     cep_revision_bit #(.VALUE(1)) u_revision1 (.value(revision[1]));
     cep_revision_bit #(.VALUE(0)) u_revision2 (.value(revision[2]));
     cep_revision_bit #(.VALUE(0)) u_revision3 (.value(revision[3]));
@@ -266,7 +271,7 @@
         case (read_index)
             INDEX_ID: read_value = {BLOCK_CODE, revision};
             INDEX_CTRL: read_value = {31'd0, ctrl_enable};
-            INDEX_STATUS: read_value = {26'd0, time_valid, bist_pass, bist_done, bist_run, 1'b0, engine_busy};
+            INDEX_STATUS: read_value = {26'd0, time_valid, bist_pass, bist_done, bist_run, stalled, engine_busy};
             INDEX_BIST_FAIL: read_value = {20'd0, bist_fail};
             INDEX_PATTERN: read_value = {13'd0, select[11:9], 1'b0, select[8:6], 1'b0, select[5:3], 1'b0, select[2:0], 1'b0, length};
             INDEX_WINDOW: read_value = {1'b0, window};
@@ -406,6 +411,13 @@
         engine_busy <= ~engine_empty;
     end
 
+    // Record an event beat refused while matching is enabled (STATUS.STALLED)
+    // The flag runs on the free-running core clock. A core reset or a counter clear in the same cycle wins over a refused beat,
+    // and a configuration reset leaves the flag as it is.
+    always @(posedge clk_root) begin
+        stalled <= ~core_reset & ~counter_clear & (stalled | (s_axis_evt_tvalid & ~s_axis_evt_tready & enable_seen));
+    end
+
     // Copy the control bits to the core clock
     // These follow their sources every core cycle and need no reset, because a request lasts one configuration cycle and a reset clears it.
     always @(posedge clk_root) begin
--- a/rtl/cep_top.v
+++ b/rtl/cep_top.v
@@ -223,6 +223,8 @@
     .cfg_reset_input(cfg_reset_input),
     .core_reset(core_reset),
     .core_reset_input(core_reset_input),
+    .s_axis_evt_tvalid(s_axis_evt_tvalid),
+    .s_axis_evt_tready(s_axis_evt_tready),
     .s_axil_awaddr(s_axil_awaddr),
     .s_axil_awvalid(s_axil_awvalid),
     .s_axil_awready(s_axil_awready),
