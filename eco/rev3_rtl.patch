diff --git a/rtl/hsr.sv b/rtl/hsr.sv
index b73450f..056584c 100644
--- a/rtl/hsr.sv
+++ b/rtl/hsr.sv
@@ -135,6 +135,7 @@ module hsr (
     logic          clear_overflow;
     logic [7:0]    lane_overflow;
     logic [7:0]    clear_lane_overflow;
+    logic [2:0]    first_overflow_lane;
     logic          axi_awready;
     logic          axi_wready;
     logic          axi_bvalid;
@@ -828,7 +829,8 @@ module hsr (
         .passes         (passes),
         .in_flight      (in_flight),
         .overflow       (overflow),
-        .lane_overflow  (lane_overflow)
+        .lane_overflow  (lane_overflow),
+        .first_overflow_lane (first_overflow_lane)
     );
 
     hsr_config u_config (
@@ -858,6 +860,7 @@ module hsr (
         .in_flight      (in_flight),
         .overflow       (overflow),
         .lane_overflow  (lane_overflow),
+        .first_overflow_lane (first_overflow_lane),
         .enable         (enable),
         .clear_depth    (clear_depth),
         .clear_overflow (clear_overflow),
diff --git a/rtl/hsr_config.sv b/rtl/hsr_config.sv
index ba24929..2bcf7f1 100644
--- a/rtl/hsr_config.sv
+++ b/rtl/hsr_config.sv
@@ -34,6 +34,7 @@ module hsr_config (
     input  logic [3:0]  in_flight,
     input  logic        overflow,
     input  logic [7:0]  lane_overflow,
+    input  logic [2:0]  first_overflow_lane,
 
     output logic        enable,
     output logic [23:0] clear_depth,
@@ -41,7 +42,7 @@ module hsr_config (
     output logic [7:0]  clear_lane_overflow
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'h48535202;
+    localparam logic [31:0] IDENTIFIER = 32'h48535203;
 
     logic        address_taken;
     logic        data_taken;
@@ -186,7 +187,7 @@ module hsr_config (
             10'd0: read_value = IDENTIFIER;
             10'd1: read_value = {31'd0, enable};
             10'd2: read_value = {8'd0, clear_depth};
-            10'd3: read_value = {8'd0, lane_overflow, 6'd0, core_reset, overflow, in_flight, 3'b000, in_flight == 4'd0};
+            10'd3: read_value = {5'd0, first_overflow_lane, lane_overflow, 6'd0, core_reset, overflow, in_flight, 3'b000, in_flight == 4'd0};
             10'd4: read_value = tiles;
             10'd5: read_value = spans;
             10'd6: read_value = drops;
diff --git a/rtl/hsr_status.sv b/rtl/hsr_status.sv
index 8c2ee97..29a2fca 100644
--- a/rtl/hsr_status.sv
+++ b/rtl/hsr_status.sv
@@ -19,7 +19,8 @@ module hsr_status (
     output logic [31:0] passes,
     output logic [3:0]  in_flight,
     output logic        overflow,
-    output logic [7:0]  lane_overflow
+    output logic [7:0]  lane_overflow,
+    output logic [2:0]  first_overflow_lane
 );
 
     logic [7:0]  pass_q;
@@ -33,6 +34,7 @@ module hsr_status (
     logic        clear_pulse;
     logic [7:0]  clear_lane_seen;
     logic [7:0]  clear_lane_pulse;
+    logic [2:0]  first_drop_lane;
     logic        tiles_clk;
     logic        spans_clk;
     logic        drops_clk;
@@ -174,4 +176,21 @@ module hsr_status (
             lane_overflow <= (lane_overflow & ~clear_lane_pulse) | drop_q;
     end
 
+    // Lane of the first drop while overflow is clear
+    // A drop in the cycle that clears overflow starts a new record, since
+    // overflow stays set by that drop. Of several lanes, the lowest is kept.
+    always_comb begin
+        first_drop_lane = 3'd0;
+        for (int lane = 7; lane >= 0; lane--)
+            if (drop_q[lane])
+                first_drop_lane = 3'(lane);
+    end
+
+    always_ff @(posedge clk) begin
+        if (!reset_n)
+            first_overflow_lane <= 3'd0;
+        else if (!overflow || clear_pulse)
+            first_overflow_lane <= first_drop_lane;
+    end
+
 endmodule
