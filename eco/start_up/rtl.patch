--- a/rtl/pair/dfe_tail.sv
+++ b/rtl/pair/dfe_tail.sv
@@ -25,6 +25,7 @@
   input  logic        update,
   input  logic [15:0] increment,
   input  logic        increment_round,
+  input  logic        restart,
 
   input  logic [11:0] error,
   input  logic        timing_live,
@@ -58,6 +59,7 @@
   logic        write_select [TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        restart_local;
   logic        step_zero;
   logic signed [16:0] step;
   logic               step_round;
@@ -161,10 +163,12 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       update_local <= 1'b0;
+      restart_local <= 1'b0;
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
       update_local <= update && !step_zero;
+      restart_local <= restart;
       step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
       step_round <= update && !step_zero && increment_round;
     end
@@ -218,7 +222,7 @@
   // edge of reset_n that a simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || config_read || !reset_n),
+    .enable(update_local || restart_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
@@ -232,6 +236,8 @@
       for (int i = 0; i < TAPS; i++) begin
         if (write_select[i]) begin
           coefficient[i] <= config_write_data;
+        end else if (restart_local) begin
+          coefficient[i] <= 16'sh0000;
         end else begin
           coefficient[i] <= tap_next[i];
         end
--- a/rtl/pair/ffe.sv
+++ b/rtl/pair/ffe.sv
@@ -23,6 +23,7 @@
   input  logic        hold,
   input  logic [15:0] increment,
   input  logic        increment_round,
+  input  logic        restart,
 
   output logic [11:0] equalized
 );
@@ -49,6 +50,7 @@
   logic        write_select [FFE_TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        restart_local;
   logic        step_zero;
   logic        hold_local;
   logic signed [16:0] step;
@@ -175,11 +177,13 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       update_local <= 1'b0;
+      restart_local <= 1'b0;
       hold_local <= 1'b0;
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
       update_local <= update && !step_zero;
+      restart_local <= restart;
       hold_local <= hold;
       step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
       step_round <= update && !step_zero && increment_round;
@@ -254,7 +258,7 @@
   // simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || config_read || !reset_n),
+    .enable(update_local || restart_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
@@ -268,6 +272,8 @@
       for (int k = 0; k < FFE_TAPS; k++) begin
         if (write_select[k]) begin
           coefficient[k] <= config_write_data;
+        end else if (restart_local) begin
+          coefficient[k] <= (k == MAIN) ? 16'sh0800 : 16'sh0000;
         end else begin
           coefficient[k] <= tap_next[k];
         end
--- a/rtl/pair/pair_control.sv
+++ b/rtl/pair/pair_control.sv
@@ -3,7 +3,10 @@
 // of each captured symbol, and a count of ready symbols starts the timing
 // error and the main-tap hold. The error e(n) and each unit's rounded step
 // g(n) >> S are registered together at stage 8 with the unit's update flag,
-// from PAIR_CTRL and the step shifts as held at stage 7.
+// from PAIR_CTRL and the step shifts as held at stage 7. A block of ready
+// symbols whose decisions all repeat with a(n) = a(n-2) while the input
+// carries signal is a false lock, so we restart the FFE and DFE from their
+// reset taps and hold both while the cancellers settle.
 module pair_control (
   input  logic        clk,
   input  logic        reset_n,
@@ -22,6 +25,7 @@
   output logic [15:0] read_data,
 
   input  logic        fe_valid,
+  input  logic [9:0]  early_sample,
   output logic        ready,
   output logic        estimate_ready,
   output logic        far_echo_estimate_valid,
@@ -51,12 +55,14 @@
   output logic        far_echo_round,
   output logic        dfe_update,
   output logic [15:0] dfe_increment,
-  output logic        dfe_round
+  output logic        dfe_round,
+  output logic        restart
 );
 
   localparam logic [8:0] READY_CYCLE = 9'd264;
   localparam logic [8:0] OUTPUT_READY_CYCLE = 9'd303;
   localparam int DECISION_DELAY = 39;
+  localparam logic signed [9:0] SIGNAL_LEVEL = 10'sd128;
 
   logic [5:0]  pair_ctrl;
   logic [15:0] step;
@@ -72,6 +78,18 @@
   logic [7:1]  hold_pipe;
   logic [DECISION_DELAY-1:1] fe_valid_pipe;
 
+  logic        signal_now;
+  logic [7:1]  signal_pipe;
+  logic [9:0]  block_count;
+  logic        block_end;
+  logic        block_repeating;
+  logic        repeating_next;
+  logic [8:0]  signal_count;
+  logic [8:0]  signal_next;
+  logic        restart_now;
+  logic        restart_hold;
+  logic [4:0]  restart_blocks;
+
   logic        control_clk;
   logic        flag_clk;
   logic        flags_moving;
@@ -206,6 +224,51 @@
   // ready flag of the symbol whose error is registered at the next edge
   assign error_ready = ready_pipe[7];
 
+  // false-lock check
+  assign signal_now = signed'(early_sample) >= SIGNAL_LEVEL || signed'(early_sample) <= -SIGNAL_LEVEL;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      signal_pipe <= '0;
+    end else begin
+      signal_pipe <= {signal_pipe[6:1], signal_now};
+    end
+  end
+
+  // Blocks of 1,024 ready symbols, judged at stage 8 of the last one. The
+  // signal count stops at 256, which is all that the check needs.
+  assign block_end = error_ready && block_count == 10'd1023;
+  assign repeating_next = block_repeating && decision == decision_lag_2;
+  assign signal_next = signal_count + 9'(signal_pipe[7] && !signal_count[8]);
+  assign restart_now = block_end && !restart_hold && pair_ctrl[0] && pair_ctrl[4] && repeating_next
+                     && signal_next[8];
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      block_count <= 10'd0;
+      block_repeating <= 1'b1;
+      signal_count <= 9'd0;
+    end else if (error_ready) begin
+      block_count <= block_count + 10'd1;
+      block_repeating <= block_end || repeating_next;
+      signal_count <= block_end ? 9'd0 : signal_next;
+    end
+  end
+
+  // restart hold of 32 blocks
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      restart_hold <= 1'b0;
+      restart_blocks <= 5'd0;
+    end else if (restart_now) begin
+      restart_hold <= 1'b1;
+      restart_blocks <= 5'd0;
+    end else if (block_end && restart_hold) begin
+      restart_hold <= restart_blocks != 5'd31;
+      restart_blocks <= restart_blocks + 5'd1;
+    end
+  end
+
   // error
   always_comb begin
     case ({decision, decision_lag_2})
@@ -248,17 +311,19 @@
       next_round <= 1'b0;
       far_echo_round <= 1'b0;
       dfe_round <= 1'b0;
+      restart <= 1'b0;
     end else begin
       error <= error_next;
       echo_update <= ready_pipe[7] && pair_ctrl[1];
       // The echo subtracts e(n) * 2^(18 - S), which is exactly adding
       // ((-e(n)) <<< 18) >>> S, and 18 - S is 3 + ~S.
       echo_scaled_error <= (32'(error_next) <<< 3) <<< (~step[7:4]);
-      ffe_update <= ready_pipe[7] && pair_ctrl[0];
+      ffe_update <= ready_pipe[7] && pair_ctrl[0] && !restart_hold;
       ffe_hold <= hold_pipe[7];
       next_update <= ready_pipe[7] && pair_ctrl[2];
       far_echo_update <= ready_pipe[7] && pair_ctrl[3] && fe_valid_pipe[7];
-      dfe_update <= ready_pipe[7] && pair_ctrl[4];
+      dfe_update <= ready_pipe[7] && pair_ctrl[4] && !restart_hold;
+      restart <= restart_now;
       ffe_increment <= scaled_error >>> step[3:0];
       next_increment <= scaled_error >>> step[11:8];
       far_echo_increment <= scaled_error >>> step_fe;
--- a/rtl/pair/rx_pair.sv
+++ b/rtl/pair/rx_pair.sv
@@ -71,6 +71,7 @@
   logic        dfe_update;
   logic [15:0] dfe_increment;
   logic        dfe_round;
+  logic        restart;
 
   logic [11:0] equalized;
   logic [15:0] echo_estimate;
@@ -136,6 +137,7 @@
     .dfe_read_data(dfe_read_data),
     .read_data(read_data),
     .fe_valid(far_echo_valid),
+    .early_sample(sample[9:0]),
     .ready(ready),
     .estimate_ready(estimate_ready),
     .far_echo_estimate_valid(far_echo_estimate_valid),
@@ -163,7 +165,8 @@
     .far_echo_round(far_echo_round),
     .dfe_update(dfe_update),
     .dfe_increment(dfe_increment),
-    .dfe_round(dfe_round)
+    .dfe_round(dfe_round),
+    .restart(restart)
   );
 
   ffe #(
@@ -182,6 +185,7 @@
     .hold(ffe_hold),
     .increment(ffe_increment),
     .increment_round(ffe_round),
+    .restart(restart),
     .equalized(equalized)
   );
 
@@ -289,6 +293,7 @@
     .update(dfe_update),
     .increment(dfe_increment),
     .increment_round(dfe_round),
+    .restart(restart),
     .error(error),
     .timing_live(timing_live),
     .detector_input_high(detector_input_high),
