--- a/rtl/mokolo_sgm.sv
+++ b/rtl/mokolo_sgm.sv
@@ -43,6 +43,7 @@
   logic [11:0]                       cfg_height;
   logic [7:0]                        cfg_p1;
   logic [7:0]                        cfg_p2;
+  logic [7:0]                        cfg_conf_min;
   logic                              running;
   logic                              commit_waiting;
   logic                              commit_take;
@@ -125,6 +126,7 @@
     .cfg_height     (cfg_height),
     .cfg_p1         (cfg_p1),
     .cfg_p2         (cfg_p2),
+    .cfg_conf_min   (cfg_conf_min),
     .running        (running),
     .commit_waiting (commit_waiting),
     .commit_take    (commit_take),
@@ -354,6 +356,7 @@
     .res_cost_top_left  (res_cost[TOP_LEFT]),
     .res_cost_top       (res_cost[TOP]),
     .res_cost_top_right (res_cost[TOP_RIGHT]),
+    .conf_min           (cfg_conf_min),
     .dsp_valid          (dsp_valid),
     .dsp_ready          (dsp_ready),
     .dsp_data           (dsp_data),
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -21,6 +21,7 @@
   output logic [11:0] cfg_height,
   output logic [7:0]  cfg_p1,
   output logic [7:0]  cfg_p2,
+  output logic [7:0]  cfg_conf_min,
   output logic        running,
   output logic        commit_waiting,
   input  logic        commit_take,
@@ -34,13 +35,14 @@
   localparam logic [7:0] PENALTY_ADDRESS = 8'h0C;
   localparam logic [7:0] STATUS_ADDRESS = 8'h10;
   localparam logic [7:0] ID_ADDRESS = 8'h14;
-  localparam logic [31:0] ID_VALUE = 32'h5347_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4D02;
 
   // field defaults and limits
   localparam logic [7:0] WIDTH_DEFAULT = 8'd128;
   localparam logic [11:0] HEIGHT_DEFAULT = 12'd1080;
   localparam logic [7:0] P1_DEFAULT = 8'd10;
   localparam logic [7:0] P2_DEFAULT = 8'd120;
+  localparam logic [7:0] CONF_MIN_DEFAULT = 8'd0;
   localparam logic [7:0] WIDTH_MIN = 8'd3;
   localparam logic [7:0] WIDTH_MAX = 8'd128;
   localparam logic [7:0] P2_MAX = 8'd128;
@@ -50,10 +52,12 @@
   logic [11:0] shadow_height;
   logic [7:0]  shadow_p1;
   logic [7:0]  shadow_p2;
+  logic [7:0]  shadow_conf_min;
   logic [7:0]  transfer_width;
   logic [11:0] transfer_height;
   logic [7:0]  transfer_p1;
   logic [7:0]  transfer_p2;
+  logic [7:0]  transfer_conf_min;
   logic        commit_request;
   logic        start_request;
   logic        tag_ack;
@@ -72,6 +76,7 @@
   logic [11:0] write_height;
   logic [7:0]  write_p1;
   logic [7:0]  write_p2;
+  logic [7:0]  write_conf_min;
   logic        write_commit;
   logic        write_start;
   logic        write_clear;
@@ -119,6 +124,7 @@
   assign write_height = apb_pwdata[11:0];
   assign write_p1 = apb_pwdata[7:0];
   assign write_p2 = apb_pwdata[15:8];
+  assign write_conf_min = apb_pwdata[23:16];
   assign write_commit = apb_pwdata[0];
   assign write_start = apb_pwdata[1];
   assign write_clear = apb_pwdata[0];
@@ -157,7 +163,7 @@
         end
       end
       PENALTY_ADDRESS: begin
-        read_value = {16'd0, shadow_p2, shadow_p1};
+        read_value = {8'd0, shadow_conf_min, shadow_p2, shadow_p1};
         if (apb_pwrite) begin
           access_error = write_p1 >= write_p2 || write_p2 > P2_MAX;
           accept_penalty = !access_error;
@@ -211,6 +217,7 @@
       shadow_height <= HEIGHT_DEFAULT;
       shadow_p1 <= P1_DEFAULT;
       shadow_p2 <= P2_DEFAULT;
+      shadow_conf_min <= CONF_MIN_DEFAULT;
     end else if (complete) begin
       if (apply_width) begin
         shadow_width <= write_width;
@@ -221,6 +228,7 @@
       if (apply_penalty) begin
         shadow_p1 <= write_p1;
         shadow_p2 <= write_p2;
+        shadow_conf_min <= write_conf_min;
       end
     end
   end
@@ -234,6 +242,7 @@
       transfer_height <= shadow_height;
       transfer_p1 <= shadow_p1;
       transfer_p2 <= shadow_p2;
+      transfer_conf_min <= shadow_conf_min;
     end
   end
 
@@ -387,6 +396,7 @@
       cfg_height <= transfer_height;
       cfg_p1 <= transfer_p1;
       cfg_p2 <= transfer_p2;
+      cfg_conf_min <= transfer_conf_min;
     end
   end
 
--- a/rtl/sgm_sum.sv
+++ b/rtl/sgm_sum.sv
@@ -19,6 +19,9 @@
   input  logic [63:0]  res_cost_top,
   input  logic [63:0]  res_cost_top_right,
 
+  // core copy of CONF_MIN
+  input  logic [7:0]   conf_min,
+
   // disparity stream
   output logic         dsp_valid,
   input  logic         dsp_ready,
@@ -31,7 +34,7 @@
   // A sum of 1023 is above any real one (4 x 255) and stands for a missing minimum.
   localparam logic [SUM_BITS-1:0] NONE = '1;
   localparam int QUEUE_DEPTH = 4;
-  localparam int ENTRY_BITS = 16;
+  localparam int ENTRY_BITS = 17;
 
   // tags down to the path results
   logic [4:1]              valid_delay;
@@ -337,7 +340,10 @@
   end
 
   // confidence is the smaller margin
+  // The smaller margin is below CONF_MIN exactly when either margin is, so the flag
+  // compares both margins in parallel with the selection.
   always_comb begin
+    result_entry[16] = result_before < conf_min || result_after < conf_min;
     result_entry[15] = result_row_end;
     result_entry[14] = result_stripe;
     result_entry[13:6] = not_above_sum({2'b00, result_before}, {2'b00, result_after}) ? result_before : result_after;
@@ -387,6 +393,6 @@
   assign dsp_valid = queue_valid[0];
   assign dsp_row_end = queue_entry[0][15];
   assign dsp_stripe = queue_entry[0][14];
-  assign dsp_data = {queue_entry[0][13:6], 2'b00, queue_entry[0][5:0]};
+  assign dsp_data = {queue_entry[0][13:6], queue_entry[0][16], 1'b0, queue_entry[0][5:0]};
 
 endmodule
