diff -ruN a/rtl/topsail_ulc.sv b/rtl/topsail_ulc.sv
--- a/rtl/topsail_ulc.sv
+++ b/rtl/topsail_ulc.sv
@@ -192,6 +192,8 @@
     logic [12:0] cfg_exponent_control;
     logic [1:0]  saturation_event;
     logic [7:0]  sector_exponent;
+    logic [31:0] write_magnitude;
+    logic        round_end;
 
     ulc_crossbar u_crossbar (
         .clk                  (clk),
@@ -217,7 +219,9 @@
         .sector1_q            (sector1_q),
         .sector1_exponent     (sector1_exponent),
         .saturation_event     (saturation_event),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .write_magnitude      (write_magnitude),
+        .round_end            (round_end)
     );
 
     // register file
@@ -249,7 +253,9 @@
         .saturation_event     (saturation_event),
         .running              (running),
         .detector_started     (detector_started),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .write_magnitude      (write_magnitude),
+        .round_end            (round_end)
     );
 
 endmodule
diff -ruN a/rtl/ulc_apb.sv b/rtl/ulc_apb.sv
--- a/rtl/ulc_apb.sv
+++ b/rtl/ulc_apb.sv
@@ -31,7 +31,9 @@
     input  logic [1:0]   saturation_event,
     input  logic         running,
     input  logic         detector_started,
-    input  logic [7:0]   sector_exponent
+    input  logic [7:0]   sector_exponent,
+    input  logic [31:0]  write_magnitude,
+    input  logic         round_end
 );
 
     logic        request;
@@ -117,7 +119,9 @@
         .saturation_event     (saturation_event),
         .running              (running),
         .detector_started     (detector_started),
-        .sector_exponent      (sector_exponent)
+        .sector_exponent      (sector_exponent),
+        .write_magnitude      (write_magnitude),
+        .round_end            (round_end)
     );
 
 endmodule
diff -ruN a/rtl/ulc_apb_registers.sv b/rtl/ulc_apb_registers.sv
--- a/rtl/ulc_apb_registers.sv
+++ b/rtl/ulc_apb_registers.sv
@@ -24,7 +24,9 @@
     input  logic [1:0]   saturation_event,
     input  logic         running,
     input  logic         detector_started,
-    input  logic [7:0]   sector_exponent
+    input  logic [7:0]   sector_exponent,
+    input  logic [31:0]  write_magnitude,
+    input  logic         round_end
 );
 
     localparam logic [31:0] IDENTIFIER = 32'h554C_0000 + TAPS;
@@ -58,7 +60,8 @@
             select_force_on[w]  = address == 10'(64 + w);
             select_force_off[w] = address == 10'(96 + w);
         end
-        read_only = address == 10'd0 || address == 10'd1 || address == 10'd18 || address == 10'd19;
+        read_only = address == 10'd0 || address == 10'd1 || address == 10'd18 || address == 10'd19
+                 || address == 10'd20 || address == 10'd21;
         mapped    = read_only || select_routing || select_exponent_control || |select_threshold
                  || |select_counter || |select_force_on || |select_force_off;
     end
@@ -135,6 +138,38 @@
         );
     end
 
+    // round peaks
+    // A round closes at round_end, when the magnitude of its last write is in write_magnitude and
+    // the first write of the next round is in the sector's store stage. No saturation event falls
+    // at sum_boundary or the cycle after, since those hold remote-0 sums.
+    logic [16:0] peak [2];
+
+    for (genvar s = 0; s < 2; s++) begin : g_peak
+        logic [15:0] peak_round;
+        logic [15:0] peak_taken;
+        logic        saturation_round;
+
+        assign peak_taken = (write_magnitude[16 * s +: 16] > peak_round) ? write_magnitude[16 * s +: 16] : peak_round;
+
+        always_ff @(posedge clk or negedge reset_n) begin
+            if (!reset_n) begin
+                peak_round       <= '0;
+                saturation_round <= 1'b0;
+            end else begin
+                peak_round       <= round_end ? 16'd0 : peak_taken;
+                saturation_round <= !round_end && (saturation_round || saturation_event[s]);
+            end
+        end
+
+        always_ff @(posedge clk or negedge reset_n) begin
+            if (!reset_n) begin
+                peak[s] <= '0;
+            end else if (round_end) begin
+                peak[s] <= {saturation_round, peak_taken};
+            end
+        end
+    end
+
     // read mux of one-hot selects
     always_comb begin
         read_data = '0;
@@ -144,6 +179,8 @@
         read_data |= {32{select_exponent_control}} & {19'd0, cfg_exponent_control};
         read_data |= {32{address == 10'd18}} & {28'd0, sector_exponent[3:0]};
         read_data |= {32{address == 10'd19}} & {28'd0, sector_exponent[7:4]};
+        read_data |= {32{address == 10'd20}} & {15'd0, peak[0]};
+        read_data |= {32{address == 10'd21}} & {15'd0, peak[1]};
         for (int r = 0; r < 4; r++) begin
             read_data |= {32{select_threshold[r]}} & threshold[r];
         end
diff -ruN a/rtl/ulc_crossbar.sv b/rtl/ulc_crossbar.sv
--- a/rtl/ulc_crossbar.sv
+++ b/rtl/ulc_crossbar.sv
@@ -29,7 +29,9 @@
     output logic [3:0]  sector1_exponent,
 
     output logic [1:0]  saturation_event,
-    output logic [7:0]  sector_exponent
+    output logic [7:0]  sector_exponent,
+    output logic [31:0] write_magnitude,
+    output logic        round_end
 );
 
     logic        boundary;
@@ -260,7 +262,8 @@
         .sector_q          (sector0_q),
         .sector_exponent   (sector0_exponent),
         .saturation_event  (saturation_event[0]),
-        .exponent          (exponent[0])
+        .exponent          (exponent[0]),
+        .write_magnitude   (write_magnitude[15:0])
     );
 
     ulc_crossbar_sector u_sector1 (
@@ -289,9 +292,19 @@
         .sector_q          (sector1_q),
         .sector_exponent   (sector1_exponent),
         .saturation_event  (saturation_event[1]),
-        .exponent          (exponent[1])
+        .exponent          (exponent[1]),
+        .write_magnitude   (write_magnitude[31:16])
     );
 
     assign sector_exponent = {exponent[1], exponent[0]};
 
+    // the cycle after sum_boundary, when the magnitude of a round's last write is out
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            round_end <= 1'b0;
+        end else begin
+            round_end <= sum_boundary;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/ulc_crossbar_sector.sv b/rtl/ulc_crossbar_sector.sv
--- a/rtl/ulc_crossbar_sector.sv
+++ b/rtl/ulc_crossbar_sector.sv
@@ -29,7 +29,8 @@
     output logic [3:0]        sector_exponent,
 
     output logic              saturation_event,
-    output logic [3:0]        exponent
+    output logic [3:0]        exponent,
+    output logic [15:0]       write_magnitude
 );
 
     logic [31:0]        read_data;
@@ -176,6 +177,23 @@
         end
     end
 
+    // magnitude of each write for PEAK<s>
+    // Every value written to the accumulator passes the store stage with store_write, one cycle
+    // after the sum stage where the flags above take it.
+    function automatic logic [15:0] magnitude(input logic signed [15:0] value);
+        magnitude = value[15] ? 16'(-value) : 16'(value);
+    endfunction
+
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            write_magnitude <= '0;
+        end else if (store_write) begin
+            write_magnitude <= (magnitude(store_i) > magnitude(store_q)) ? magnitude(store_i) : magnitude(store_q);
+        end else begin
+            write_magnitude <= '0;
+        end
+    end
+
     // exponent rule. A clamped sum is written at full scale, so peak_high
     // already holds the rise after a saturation and no separate flag is kept.
     always_comb begin
