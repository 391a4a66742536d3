diff -ruN a/rtl/topsail_ulc.sv b/rtl/topsail_ulc.sv
--- a/rtl/topsail_ulc.sv
+++ b/rtl/topsail_ulc.sv
@@ -190,6 +190,7 @@
     logic [12:0] cfg_exponent_control;
     logic [1:0]  saturation_event;
     logic [7:0]  sector_exponent;
+    logic [33:0] sector_peak;
 
     ulc_crossbar u_crossbar (
         .clk                  (clk),
@@ -214,7 +215,8 @@
         .sector1_q            (sector1_q),
         .sector1_exponent     (sector1_exponent),
         .saturation_event     (saturation_event),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .sector_peak          (sector_peak)
     );
 
     // register file
@@ -246,7 +248,8 @@
         .saturation_event     (saturation_event),
         .running              (running),
         .detector_started     (detector_started),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .sector_peak          (sector_peak)
     );
 
 endmodule
diff -ruN a/rtl/ulc_apb.sv b/rtl/ulc_apb.sv
--- a/rtl/ulc_apb.sv
+++ b/rtl/ulc_apb.sv
@@ -31,7 +31,8 @@
     input  logic [1:0]   saturation_event,
     input  logic         running,
     input  logic         detector_started,
-    input  logic [7:0]   sector_exponent
+    input  logic [7:0]   sector_exponent,
+    input  logic [33:0]  sector_peak
 );
 
     logic        request;
@@ -115,7 +116,8 @@
         .saturation_event     (saturation_event),
         .running              (running),
         .detector_started     (detector_started),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .sector_peak          (sector_peak)
     );
 
 endmodule
diff -ruN a/rtl/ulc_apb_registers.sv b/rtl/ulc_apb_registers.sv
--- a/rtl/ulc_apb_registers.sv
+++ b/rtl/ulc_apb_registers.sv
@@ -24,7 +24,8 @@
     input  logic [1:0]   saturation_event,
     input  logic         running,
     input  logic         detector_started,
-    input  logic [7:0]   sector_exponent
+    input  logic [7:0]   sector_exponent,
+    input  logic [33:0]  sector_peak
 );
 
     localparam logic [31:0] IDENTIFIER = 32'h554C_0000 + TAPS;
@@ -58,7 +59,8 @@
             select_force_on[w]  = address == 10'(64 + w);
             select_force_off[w] = address == 10'(96 + w);
         end
-        read_only = address == 10'd0 || address == 10'd1 || address == 10'd18 || address == 10'd19;
+        read_only = address == 10'd0 || address == 10'd1 || address == 10'd18 || address == 10'd19
+                 || address == 10'd20 || address == 10'd21;
         mapped    = read_only || select_routing || select_exponent_control || |select_threshold
                  || |select_counter || |select_force_on || |select_force_off;
     end
@@ -144,6 +146,8 @@
         read_data |= {32{select_exponent_control}} & {19'd0, cfg_exponent_control};
         read_data |= {32{address == 10'd18}} & {28'd0, sector_exponent[3:0]};
         read_data |= {32{address == 10'd19}} & {28'd0, sector_exponent[7:4]};
+        read_data |= {32{address == 10'd20}} & {15'd0, sector_peak[16:0]};
+        read_data |= {32{address == 10'd21}} & {15'd0, sector_peak[33:17]};
         for (int r = 0; r < 4; r++) begin
             read_data |= {32{select_threshold[r]}} & threshold[r];
         end
diff -ruN a/rtl/ulc_crossbar.sv b/rtl/ulc_crossbar.sv
--- a/rtl/ulc_crossbar.sv
+++ b/rtl/ulc_crossbar.sv
@@ -28,7 +28,8 @@
     output logic [3:0]  sector1_exponent,
 
     output logic [1:0]  saturation_event,
-    output logic [7:0]  sector_exponent
+    output logic [7:0]  sector_exponent,
+    output logic [33:0] sector_peak
 );
 
     logic        boundary;
@@ -240,7 +241,8 @@
         .sector_q          (sector0_q),
         .sector_exponent   (sector0_exponent),
         .saturation_event  (saturation_event[0]),
-        .exponent          (exponent[0])
+        .exponent          (exponent[0]),
+        .peak              (sector_peak[16:0])
     );
 
     ulc_crossbar_sector u_sector1 (
@@ -268,7 +270,8 @@
         .sector_q          (sector1_q),
         .sector_exponent   (sector1_exponent),
         .saturation_event  (saturation_event[1]),
-        .exponent          (exponent[1])
+        .exponent          (exponent[1]),
+        .peak              (sector_peak[33:17])
     );
 
     assign sector_exponent = {exponent[1], exponent[0]};
diff -ruN a/rtl/ulc_crossbar_sector.sv b/rtl/ulc_crossbar_sector.sv
--- a/rtl/ulc_crossbar_sector.sv
+++ b/rtl/ulc_crossbar_sector.sv
@@ -28,7 +28,8 @@
     output logic [3:0]        sector_exponent,
 
     output logic              saturation_event,
-    output logic [3:0]        exponent
+    output logic [3:0]        exponent,
+    output logic [16:0]       peak
 );
 
     logic [31:0]        read_data;
@@ -148,6 +149,45 @@
         end
     end
 
+    // round peak and saturation for PEAK<s>
+    // Every value written to the accumulator passes the store stage with store_write, one cycle
+    // after the sum stage where the flags above take it. The store stage at sum_boundary still
+    // holds the round's last write, so the readable copy takes it in, and the round after starts
+    // from the write after it.
+    function automatic logic [15:0] magnitude(input logic signed [15:0] value);
+        magnitude = value[15] ? 16'(-value) : 16'(value);
+    endfunction
+
+    function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
+        larger = (a > b) ? a : b;
+    endfunction
+
+    logic [15:0] store_magnitude;
+    logic [15:0] peak_taken;
+    logic [15:0] peak_round;
+    logic        saturation_round;
+
+    assign store_magnitude = store_write ? larger(magnitude(store_i), magnitude(store_q)) : 16'd0;
+    assign peak_taken      = larger(peak_round, store_magnitude);
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            peak_round       <= '0;
+            saturation_round <= 1'b0;
+        end else begin
+            peak_round       <= sum_boundary ? 16'd0 : peak_taken;
+            saturation_round <= !sum_boundary && (saturation_round || saturation_event);
+        end
+    end
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            peak <= '0;
+        end else if (sum_boundary) begin
+            peak <= {saturation_round, peak_taken};
+        end
+    end
+
     // exponent rule. A clamped sum is written at full scale, so peak_high
     // already holds the rise after a saturation and no separate flag is kept.
     always_comb begin
