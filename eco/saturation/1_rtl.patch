diff -ruN a/rtl/ldpcd.sv b/rtl/ldpcd.sv
--- a/rtl/ldpcd.sv
+++ b/rtl/ldpcd.sv
@@ -67,6 +67,7 @@
     logic [15:0]  ring_frames_started;
     logic [15:0]  ring_positions_decided;
     logic [7:0]   ring_frames_cut;
+    logic [15:0]  ring_saturated;
     logic         ring_shadow_valid;
     logic         ring_window_busy;
     logic         ring_core_active;
@@ -101,6 +102,7 @@
         .frames_started    (ring_frames_started),
         .positions_decided (ring_positions_decided),
         .frames_cut        (ring_frames_cut),
+        .saturated         (ring_saturated),
         .shadow_valid      (ring_shadow_valid),
         .window_busy       (ring_window_busy),
         .core_active       (ring_core_active)
@@ -116,6 +118,7 @@
     logic [15:0]  frames_started;
     logic [15:0]  positions_decided;
     logic [7:0]   frames_cut;
+    logic [15:0]  saturated;
     logic         window_busy;
 
     ldpcd_config_crossing u_config_crossing (
@@ -131,6 +134,7 @@
         .ring_frames_started    (ring_frames_started),
         .ring_positions_decided (ring_positions_decided),
         .ring_frames_cut        (ring_frames_cut),
+        .ring_saturated         (ring_saturated),
         .ring_shadow_valid      (ring_shadow_valid),
         .ring_window_busy       (ring_window_busy),
         .ring_core_active       (ring_core_active),
@@ -143,6 +147,7 @@
         .frames_started         (frames_started),
         .positions_decided      (positions_decided),
         .frames_cut             (frames_cut),
+        .saturated              (saturated),
         .window_busy            (window_busy)
     );
 
@@ -221,7 +226,8 @@
         .buffer_address     (buffer_address),
         .buffer_data        (buffer_data),
         .buffer_mask        (buffer_mask),
-        .frames_cut         (frames_cut)
+        .frames_cut         (frames_cut),
+        .saturated          (saturated)
     );
 
     // BANK ADDRESS GENERATOR
diff -ruN a/rtl/ldpcd_config_crossing.sv b/rtl/ldpcd_config_crossing.sv
--- a/rtl/ldpcd_config_crossing.sv
+++ b/rtl/ldpcd_config_crossing.sv
@@ -12,6 +12,7 @@
     output logic [15:0]  ring_frames_started,
     output logic [15:0]  ring_positions_decided,
     output logic [7:0]   ring_frames_cut,
+    output logic [15:0]  ring_saturated,
     output logic         ring_shadow_valid,
     output logic         ring_window_busy,
     output logic         ring_core_active,
@@ -24,11 +25,12 @@
     input  logic [15:0]  frames_started,
     input  logic [15:0]  positions_decided,
     input  logic [7:0]   frames_cut,
+    input  logic [15:0]  saturated,
     input  logic         window_busy
 );
 
     localparam int CONFIG_WIDTH = 384 + 10 + 3;
-    localparam int STATUS_WIDTH = 16 + 16 + 8 + 1 + 1;
+    localparam int STATUS_WIDTH = 16 + 16 + 8 + 1 + 1 + 16;
 
     // HANDSHAKE SIGNALS
     logic copy_request;
@@ -246,7 +248,7 @@
     );
 
     always_ff @(posedge status_staging_clk) begin
-        status_staging <= {window_busy, shadow_valid, frames_cut, positions_decided, frames_started};
+        status_staging <= {saturated, window_busy, shadow_valid, frames_cut, positions_decided, frames_started};
     end
 
     // STATUS SNAPSHOT, RING REGISTERS
@@ -273,12 +275,14 @@
             ring_frames_cut <= 8'd0;
             ring_shadow_valid <= 1'b0;
             ring_window_busy <= 1'b0;
+            ring_saturated <= 16'd0;
         end else begin
             ring_frames_started <= status_staging[15:0];
             ring_positions_decided <= status_staging[31:16];
             ring_frames_cut <= status_staging[39:32];
             ring_shadow_valid <= status_staging[40];
             ring_window_busy <= status_staging[41];
+            ring_saturated <= status_staging[57:42];
         end
     end
 
diff -ruN a/rtl/ldpcd_llr_loader.sv b/rtl/ldpcd_llr_loader.sv
--- a/rtl/ldpcd_llr_loader.sv
+++ b/rtl/ldpcd_llr_loader.sv
@@ -25,7 +25,8 @@
     output logic [7:0]  buffer_mask,
 
     // status
-    output logic [7:0]  frames_cut
+    output logic [7:0]  frames_cut,
+    output logic [15:0] saturated
 );
 
     typedef enum logic [1:0] {
@@ -285,4 +286,44 @@
     assign buffer_data = {{4{message[1]}}, {4{message[0]}}};
     assign buffer_mask = {2{4'b0001 << hold_lane}};
 
+    // SATURATION COUNT
+    // Beats are counted from the port and skid registers, not from the pins,
+    // so that every LLR input stays one flop deep. A beat taken at one edge is
+    // in the count two edges later.
+    logic       taken_to_port;
+    logic       taken_to_skid;
+    logic [2:0] beat_saturated;
+
+    function automatic logic [2:0] saturated_llrs(input logic [23:0] data);
+        logic [2:0] count;
+        count = 3'd0;
+        for (int lane = 0; lane < 4; lane++) begin
+            if (data[6*lane +: 6] == 6'b011111 || data[6*lane +: 6] == 6'b100001
+                || data[6*lane +: 6] == 6'b100000) begin
+                count = count + 3'd1;
+            end
+        end
+        return count;
+    endfunction
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            taken_to_port <= 1'b0;
+            taken_to_skid <= 1'b0;
+            beat_saturated <= 3'd0;
+            saturated <= 16'd0;
+        end else begin
+            taken_to_port <= port_fire && port_free;
+            taken_to_skid <= skid_load;
+            if (taken_to_port) begin
+                beat_saturated <= saturated_llrs(port_data);
+            end else if (taken_to_skid) begin
+                beat_saturated <= saturated_llrs(skid_data);
+            end else begin
+                beat_saturated <= 3'd0;
+            end
+            saturated <= saturated + 16'(beat_saturated);
+        end
+    end
+
 endmodule
diff -ruN a/rtl/ldpcd_ring_registers.sv b/rtl/ldpcd_ring_registers.sv
--- a/rtl/ldpcd_ring_registers.sv
+++ b/rtl/ldpcd_ring_registers.sv
@@ -14,6 +14,7 @@
     input  logic [15:0]  frames_started,
     input  logic [15:0]  positions_decided,
     input  logic [7:0]   frames_cut,
+    input  logic [15:0]  saturated,
     input  logic         shadow_valid,
     input  logic         window_busy,
     input  logic         core_active
@@ -26,6 +27,7 @@
     localparam logic [7:0] FRAMES_ADDRESS = 8'h1B;
     localparam logic [7:0] POSITIONS_ADDRESS = 8'h1C;
     localparam logic [7:0] STATUS_ADDRESS = 8'h1D;
+    localparam logic [7:0] SATURATED_ADDRESS = 8'h1E;
 
     logic [15:0] shift_word [SHIFT_REGISTERS];
 
@@ -132,6 +134,7 @@
                 FRAMES_ADDRESS: reg_read_data = frames_started;
                 POSITIONS_ADDRESS: reg_read_data = positions_decided;
                 STATUS_ADDRESS: reg_read_data = {frames_cut, 5'd0, window_busy, shadow_valid, core_active};
+                SATURATED_ADDRESS: reg_read_data = saturated;
                 default: reg_read_data = 16'd0;
             endcase
         end
