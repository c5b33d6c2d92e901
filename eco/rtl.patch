--- a/rtl/pepino_qpv.sv
+++ b/rtl/pepino_qpv.sv
@@ -113,6 +113,8 @@
   logic [15:0] shadow_write_data;
   logic [15:0] shadow_read_data;
   logic shadow_writable;
+  logic shadow_drop_malformed;
+  logic drop_malformed;
   logic [9:0] sensor_code_raw;
   logic sensor_alarm_raw;
   logic [9:0] sensor_code;
@@ -348,6 +350,7 @@
     .side_requested (side_requested),
     .side_reason    (side_reason),
     .side_malformed (side_malformed),
+    .drop_malformed (drop_malformed),
     .bud_rsp_valid  (bud_rsp_valid),
     .bud_rsp_pass   (bud_rsp_pass),
     .bud_rsp_reason (bud_rsp_reason),
@@ -409,13 +412,15 @@
   );
 
   qpv_core_config u_core_config (
-    .clk         (clk),
-    .rst         (rst),
-    .test_mode   (test_mode),
-    .commit_req  (commit_req),
-    .shadow      (shadow),
-    .commit_ack  (commit_ack),
-    .core_config (core_config)
+    .clk                   (clk),
+    .rst                   (rst),
+    .test_mode             (test_mode),
+    .commit_req            (commit_req),
+    .shadow                (shadow),
+    .shadow_drop_malformed (shadow_drop_malformed),
+    .commit_ack            (commit_ack),
+    .core_config           (core_config),
+    .drop_malformed        (drop_malformed)
   );
 
   qpv_core_read u_core_read (
@@ -468,15 +473,16 @@
   );
 
   qpv_shadow_regs u_shadow_regs (
-    .ring_clk     (ring_clk),
-    .rst          (ring_rst),
-    .test_mode    (test_mode),
-    .write_enable (shadow_write),
-    .address      (shadow_address),
-    .write_data   (shadow_write_data),
-    .read_data    (shadow_read_data),
-    .writable     (shadow_writable),
-    .shadow       (shadow)
+    .ring_clk       (ring_clk),
+    .rst            (ring_rst),
+    .test_mode      (test_mode),
+    .write_enable   (shadow_write),
+    .address        (shadow_address),
+    .write_data     (shadow_write_data),
+    .read_data      (shadow_read_data),
+    .writable       (shadow_writable),
+    .shadow         (shadow),
+    .drop_malformed (shadow_drop_malformed)
   );
 
   qpv_commit_ring u_commit_ring (
--- a/rtl/qpv_core_config.sv
+++ b/rtl/qpv_core_config.sv
@@ -9,7 +9,9 @@
   input  logic    commit_req,
   input  config_t shadow,
   output logic    commit_ack,
-  output config_t core_config
+  input  logic    shadow_drop_malformed,
+  output config_t core_config,
+  output logic    drop_malformed
 );
 
   logic request;
@@ -58,4 +60,13 @@
     core_config <= rst ? CONFIG_RESET : shadow;
   end
 
+  // Copy CONTROL on the free-running clock
+  // Like the shadow, it is a spare flop without reset or enable, so the load is a select
+  // in front of its input and the reset clears it synchronously.
+  always_ff @(posedge clk) begin
+    if (load) begin
+      drop_malformed <= rst ? 1'b0 : shadow_drop_malformed;
+    end
+  end
+
 endmodule
--- a/rtl/qpv_pkg.sv
+++ b/rtl/qpv_pkg.sv
@@ -118,6 +118,7 @@
   localparam logic [7:0] ADDR_CAP = 8'h35;
   localparam logic [7:0] ADDR_AGE = 8'h37;
   localparam logic [7:0] ADDR_SEED = 8'h38;
+  localparam logic [7:0] ADDR_CONTROL = 8'h3a;
   localparam logic [7:0] ADDR_COUNTER = 8'h40;
   localparam logic [7:0] ADDR_TABLE_ENTRIES = 8'h50;
   localparam logic [7:0] ADDR_STASH_ENTRIES = 8'h51;
--- a/rtl/qpv_shadow_regs.sv
+++ b/rtl/qpv_shadow_regs.sv
@@ -11,7 +11,8 @@
   input  logic [15:0] write_data,
   output logic [15:0] read_data,
   output logic        writable,
-  output config_t     shadow
+  output config_t     shadow,
+  output logic        drop_malformed
 );
 
   logic load;
@@ -19,7 +20,8 @@
 
   // Decode the writable range
   assign writable = (address >= ADDR_KEY0 && address <= ADDR_SERVER_PORT + 8'd3)
-                 || (address >= ADDR_REFLECT_PORT && address <= ADDR_SEED + 8'd1);
+                 || (address >= ADDR_REFLECT_PORT && address <= ADDR_SEED + 8'd1)
+                 || address == ADDR_CONTROL;
 
   // Write one word through a gated clock
   assign load = rst || write_enable;
@@ -68,6 +70,17 @@
     end
   end
 
+  // Hold CONTROL on the free-running clock
+  // It is built from a spare scan flop, which has no reset pin and no enable, so the
+  // ring reset clears it synchronously and the write is a select in front of its input.
+  always_ff @(posedge ring_clk) begin
+    if (rst) begin
+      drop_malformed <= 1'b0;
+    end else if (write_enable && address == ADDR_CONTROL) begin
+      drop_malformed <= write_data[0];
+    end
+  end
+
   // Read one word
   always_comb begin
     read_data = 16'd0;
@@ -98,6 +111,7 @@
       ADDR_AGE: read_data = {8'd0, shadow.age};
       ADDR_SEED: read_data = shadow.seed[15:0];
       ADDR_SEED + 8'd1: read_data = shadow.seed[31:16];
+      ADDR_CONTROL: read_data = {15'd0, drop_malformed};
       default: begin
       end
     endcase
--- a/rtl/qpv_verdict.sv
+++ b/rtl/qpv_verdict.sv
@@ -11,6 +11,8 @@
   input  logic [2:0] side_reason,
   input  logic       side_malformed,
 
+  input  logic       drop_malformed,
+
   input  logic       bud_rsp_valid,
   input  logic       bud_rsp_pass,
   input  logic [1:0] bud_rsp_reason,
@@ -28,6 +30,7 @@
   logic [1:0] verdict_reply_reason;
 
   logic [2:0] reason;
+  logic malformed_drop;
   logic [2:0] align_drop;
 
   // Verdict register, capturing the reply
@@ -60,11 +63,14 @@
     end
   end
 
+  // Drop a Malformed packet when CONTROL asks for it
+  assign malformed_drop = drop_malformed && verdict_malformed;
+
   // Alignment registers up to the egress
   always_ff @(posedge clk) begin
-    align_drop <= {align_drop[1:0], reason != VERDICT_PASS};
+    align_drop <= {align_drop[1:0], reason != VERDICT_PASS || malformed_drop};
     count_strobe[COUNT_PACKETS] <= verdict_valid;
-    count_strobe[COUNT_PASSED] <= verdict_valid && reason == VERDICT_PASS;
+    count_strobe[COUNT_PASSED] <= verdict_valid && reason == VERDICT_PASS && !malformed_drop;
     count_strobe[COUNT_TAG_FAIL] <= verdict_valid && reason == VERDICT_TAG_FAIL;
     count_strobe[COUNT_TOO_OLD] <= verdict_valid && reason == VERDICT_TOO_OLD;
     count_strobe[COUNT_OVER_BUDGET] <= verdict_valid && reason == VERDICT_OVER_BUDGET;
