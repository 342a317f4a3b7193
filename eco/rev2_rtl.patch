diff --git a/rtl/hsr.sv b/rtl/hsr.sv
index 3a256b5..b73450f 100644
--- a/rtl/hsr.sv
+++ b/rtl/hsr.sv
@@ -133,6 +133,8 @@ module hsr (
     logic [3:0]    in_flight;
     logic          overflow;
     logic          clear_overflow;
+    logic [7:0]    lane_overflow;
+    logic [7:0]    clear_lane_overflow;
     logic          axi_awready;
     logic          axi_wready;
     logic          axi_bvalid;
@@ -819,12 +821,14 @@ module hsr (
         .dropped        (dropped),
         .extra_pass     (extra_pass),
         .clear_overflow (clear_overflow),
+        .clear_lane_overflow (clear_lane_overflow),
         .tiles          (tiles),
         .spans          (spans),
         .drops          (drops),
         .passes         (passes),
         .in_flight      (in_flight),
-        .overflow       (overflow)
+        .overflow       (overflow),
+        .lane_overflow  (lane_overflow)
     );
 
     hsr_config u_config (
@@ -853,9 +857,11 @@ module hsr (
         .passes         (passes),
         .in_flight      (in_flight),
         .overflow       (overflow),
+        .lane_overflow  (lane_overflow),
         .enable         (enable),
         .clear_depth    (clear_depth),
-        .clear_overflow (clear_overflow)
+        .clear_overflow (clear_overflow),
+        .clear_lane_overflow (clear_lane_overflow)
     );
 
     assign s_axi_awready = axi_awready & axi_port_enable;
diff --git a/rtl/hsr_config.sv b/rtl/hsr_config.sv
index e5c6b77..ba24929 100644
--- a/rtl/hsr_config.sv
+++ b/rtl/hsr_config.sv
@@ -33,13 +33,15 @@ module hsr_config (
     input  logic [31:0] passes,
     input  logic [3:0]  in_flight,
     input  logic        overflow,
+    input  logic [7:0]  lane_overflow,
 
     output logic        enable,
     output logic [23:0] clear_depth,
-    output logic        clear_overflow
+    output logic        clear_overflow,
+    output logic [7:0]  clear_lane_overflow
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'h48535201;
+    localparam logic [31:0] IDENTIFIER = 32'h48535202;
 
     logic        address_taken;
     logic        data_taken;
@@ -54,6 +56,7 @@ module hsr_config (
     logic        write_control;
     logic        write_clear_depth;
     logic        write_status;
+    logic        write_lane_status;
     logic        read_taken;
     logic        read_held;
     logic        read_due;
@@ -111,6 +114,7 @@ module hsr_config (
     assign write_control = commit & (write_word == 10'd1) & write_strobe[0];
     assign write_clear_depth = commit & (write_word == 10'd2) & (|write_strobe[2:0]);
     assign write_status = commit & (write_word == 10'd3) & write_strobe[1];
+    assign write_lane_status = commit & (write_word == 10'd3) & write_strobe[2];
 
     hsr_clock_gate u_config_gate (
         .clk         (aclk),
@@ -139,9 +143,11 @@ module hsr_config (
         if (!reset_n) begin
             core_reset <= 1'b0;
             clear_overflow <= 1'b0;
+            clear_lane_overflow <= 8'h00;
         end else begin
             core_reset <= (core_reset & ~(write_status & write_data[9])) | core_in_reset;
             clear_overflow <= write_status & write_data[8];
+            clear_lane_overflow <= {8{write_lane_status}} & write_data[23:16];
         end
     end
 
@@ -180,7 +186,7 @@ module hsr_config (
             10'd0: read_value = IDENTIFIER;
             10'd1: read_value = {31'd0, enable};
             10'd2: read_value = {8'd0, clear_depth};
-            10'd3: read_value = {22'd0, core_reset, overflow, in_flight, 3'b000, in_flight == 4'd0};
+            10'd3: read_value = {8'd0, lane_overflow, 6'd0, core_reset, overflow, in_flight, 3'b000, in_flight == 4'd0};
             10'd4: read_value = tiles;
             10'd5: read_value = spans;
             10'd6: read_value = drops;
diff --git a/rtl/hsr_status.sv b/rtl/hsr_status.sv
index d6f807a..8c2ee97 100644
--- a/rtl/hsr_status.sv
+++ b/rtl/hsr_status.sv
@@ -11,13 +11,15 @@ module hsr_status (
     input  logic [7:0]  dropped,
     input  logic [7:0]  extra_pass,
     input  logic        clear_overflow,
+    input  logic [7:0]  clear_lane_overflow,
 
     output logic [31:0] tiles,
     output logic [31:0] spans,
     output logic [31:0] drops,
     output logic [31:0] passes,
     output logic [3:0]  in_flight,
-    output logic        overflow
+    output logic        overflow,
+    output logic [7:0]  lane_overflow
 );
 
     logic [7:0]  pass_q;
@@ -29,6 +31,8 @@ module hsr_status (
     logic [2:0]  span_count;
     logic        clear_seen;
     logic        clear_pulse;
+    logic [7:0]  clear_lane_seen;
+    logic [7:0]  clear_lane_pulse;
     logic        tiles_clk;
     logic        spans_clk;
     logic        drops_clk;
@@ -153,4 +157,21 @@ module hsr_status (
             overflow <= (overflow & ~clear_pulse) | (|drop_q);
     end
 
+    // Sticky overflow per lane, cleared bit by bit like overflow
+    always_ff @(posedge clk) begin
+        if (!reset_n)
+            clear_lane_seen <= 8'h00;
+        else
+            clear_lane_seen <= clear_lane_overflow;
+    end
+
+    assign clear_lane_pulse = clear_lane_overflow & ~clear_lane_seen;
+
+    always_ff @(posedge clk) begin
+        if (!reset_n)
+            lane_overflow <= 8'h00;
+        else
+            lane_overflow <= (lane_overflow & ~clear_lane_pulse) | drop_q;
+    end
+
 endmodule
