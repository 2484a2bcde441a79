diff -ruN base/rtl/bukhara_tre.v work/rtl/bukhara_tre.v
--- a/rtl/bukhara_tre.v	2026-12-27 09:51:45.000000000 +0000
+++ b/rtl/bukhara_tre.v	2026-12-27 09:52:06.937060637 +0000
@@ -300,7 +300,8 @@
     wire [15:0] cfg_freq_step;
     wire        cfg_req;
     wire        cfg_ack;
-    wire [22:0] cfg_hold;
+    wire [23:0] cfg_hold;
+    wire        cfg_hold_estimates;
 
     // output stage handshakes
     wire        est_load;
@@ -329,6 +330,7 @@
         .cfg_done        (cfg_done),
         .cfg_timing_step (cfg_timing_step),
         .cfg_freq_step   (cfg_freq_step),
+        .hold_estimates  (cfg_hold_estimates),
         .rd_valid        (rd_valid),
         .rd_read         (rd_read),
         .rd_bank         (rd_bank),
@@ -384,6 +386,7 @@
         .fetch_done  (cfg_done),
         .timing_step (cfg_timing_step),
         .freq_step   (cfg_freq_step),
+        .hold_estimates (cfg_hold_estimates),
         .req         (cfg_req),
         .ack_async   (cfg_ack),
         .hold_async  (cfg_hold)
diff -ruN base/rtl/config_fetch.v work/rtl/config_fetch.v
--- a/rtl/config_fetch.v	2026-12-27 09:51:45.000000000 +0000
+++ b/rtl/config_fetch.v	2026-12-27 09:52:06.937406082 +0000
@@ -8,10 +8,11 @@
     output reg         fetch_done,
     output reg   [6:0] timing_step,
     output reg  [15:0] freq_step,
+    output reg         hold_estimates,
 
     output reg         req,
     input  wire        ack_async,
-    input  wire [22:0] hold_async
+    input  wire [23:0] hold_async
 );
 
     // acknowledge synchronizer
@@ -63,4 +64,14 @@
         end
     end
 
+    // The core's copy of the hold bit is cleared by the core reset, so an
+    // iteration never starts from a copy that its own fetch did not load.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hold_estimates <= 1'b0;
+        end else if (capture) begin
+            hold_estimates <= hold_async[23];
+        end
+    end
+
 endmodule
diff -ruN base/rtl/pass_sequencer.v work/rtl/pass_sequencer.v
--- a/rtl/pass_sequencer.v	2026-12-27 09:51:45.000000000 +0000
+++ b/rtl/pass_sequencer.v	2026-12-27 09:52:06.938110277 +0000
@@ -24,6 +24,7 @@
     input  wire                  cfg_done,
     input  wire            [6:0] cfg_timing_step,
     input  wire           [15:0] cfg_freq_step,
+    input  wire                  hold_estimates,
 
     output reg                   rd_valid,
     output reg                   rd_read,
@@ -152,6 +153,14 @@
     assign updated_phase = estimate_phase + winner_angle;
     assign update = (state == WINNER) & winner_ready & ~est_busy;
 
+    // A held iteration keeps its bank's estimate, so the re-demodulation
+    // pass takes its last slot from the held timing's sign.
+    wire estimate_write;
+    wire redemod_negative;
+
+    assign estimate_write = update & ~hold_estimates;
+    assign redemod_negative = hold_estimates ? estimate_tau[9] : winner_tau[9];
+
     // iteration control
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -225,7 +234,7 @@
                     if (update) begin
                         est_load <= 1'b1;
                         // The clamp keeps the winner's sign, so that sign picks the last slot without an adder.
-                        last_slot <= winner_tau[9] ? burst_last : burst_length;
+                        last_slot <= redemod_negative ? burst_last : burst_length;
                         slot <= 11'd0;
                         state <= REDEMOD;
                     end
@@ -455,7 +464,7 @@
         .clk         (clk),
         .rst_n       (rst_n),
         .clear       (bank_clear),
-        .write       (update),
+        .write       (estimate_write),
         .write_bank  (iteration_sbank),
         .write_tau   (updated_tau),
         .write_freq  (winner_freq),
diff -ruN base/rtl/register_file.v work/rtl/register_file.v
--- a/rtl/register_file.v	2026-12-27 09:51:45.000000000 +0000
+++ b/rtl/register_file.v	2026-12-27 09:52:06.937806099 +0000
@@ -12,7 +12,7 @@
 
     input  wire         cfg_req_async,
     output reg          cfg_ack,
-    output reg   [22:0] cfg_hold,
+    output reg   [23:0] cfg_hold,
 
     input  wire         sts_req_async,
     input  wire [127:0] sts_hold_async,
@@ -24,27 +24,33 @@
     localparam [7:0] ADDR_TIMING_STEP = 8'h01;
     localparam [7:0] ADDR_FREQ_STEP = 8'h02;
     localparam [7:0] ADDR_SCRATCH = 8'h03;
+    localparam [7:0] ADDR_CONTROL = 8'h04;
     localparam [31:0] ID_VALUE = 32'h54524531;
 
     // configuration registers
     reg  [6:0] timing_step;
     reg [15:0] freq_step;
     reg [31:0] scratch;
+    reg        hold_estimates;
     wire [6:0] timing_step_next;
     wire [15:0] freq_step_next;
+    wire       hold_estimates_next;
 
     // A fetch that meets a write takes the value written at the same edge.
     assign timing_step_next = (reg_write && reg_addr == ADDR_TIMING_STEP) ? reg_wdata[6:0] : timing_step;
     assign freq_step_next = (reg_write && reg_addr == ADDR_FREQ_STEP) ? reg_wdata[15:0] : freq_step;
+    assign hold_estimates_next = (reg_write && reg_addr == ADDR_CONTROL) ? reg_wdata[0] : hold_estimates;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             timing_step <= 7'd64;
             freq_step <= 16'd512;
             scratch <= 32'd0;
+            hold_estimates <= 1'b0;
         end else begin
             timing_step <= timing_step_next;
             freq_step <= freq_step_next;
+            hold_estimates <= hold_estimates_next;
             if (reg_write && reg_addr == ADDR_SCRATCH) begin
                 scratch <= reg_wdata;
             end
@@ -73,7 +79,7 @@
     // captures it leaves the word whole.
     always @(posedge clk) begin
         if (cfg_req && !cfg_ack) begin
-            cfg_hold <= {freq_step_next, timing_step_next};
+            cfg_hold <= {hold_estimates_next, freq_step_next, timing_step_next};
         end
     end
 
@@ -110,6 +116,7 @@
             ADDR_TIMING_STEP: read_value = {25'd0, timing_step};
             ADDR_FREQ_STEP: read_value = {16'd0, freq_step};
             ADDR_SCRATCH: read_value = scratch;
+            ADDR_CONTROL: read_value = {31'd0, hold_estimates};
             8'h10: read_value = {16'd0, status[15:0]};
             8'h11: read_value = {16'd0, status[31:16]};
             8'h12: read_value = {16'd0, status[47:32]};
