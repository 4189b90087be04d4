--- a/rtl/pair/dfe_tail.sv
+++ b/rtl/pair/dfe_tail.sv
@@ -58,6 +58,7 @@
   logic        write_select [TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        step_zero;
   logic signed [16:0] step;
   logic               step_round;
   logic               step_negative [TAPS];
@@ -147,6 +148,12 @@
     end
   end
 
+  // An update whose rounded increment is zero (q = 0 and c = 0, or q = -1
+  // and c = 1) leaves every coefficient as it is. It keeps the gate closed,
+  // and the step and the tap signs stay at zero so that the tap adders
+  // hold still.
+  assign step_zero = increment_round ? increment == 16'hFFFF : increment == 16'd0;
+
   // Local copy of the step at stage 9, so the fanout to every tap starts
   // inside this unit. The step is zero without an update, which lets the
   // other coefficients reload their own value while the gate is open for a
@@ -157,9 +164,9 @@
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
-      update_local <= update;
-      step <= update ? 17'(signed'(increment)) : 17'sd0;
-      step_round <= update && increment_round;
+      update_local <= update && !step_zero;
+      step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
+      step_round <= update && !step_zero && increment_round;
     end
   end
 
@@ -168,7 +175,7 @@
   // so the sign and the rounding bit share the adder's carry.
   always_comb begin
     for (int i = 0; i < TAPS; i++) begin
-      step_negative[i] = decisions[(i == 0) ? 3 : i + 4];
+      step_negative[i] = decisions[(i == 0) ? 3 : i + 4] && update_local;
       tap_sum[i] = 17'(coefficient[i]) + (step ^ {17{step_negative[i]}}) + 17'(step_negative[i] ^ step_round);
       tap_next[i] = saturate_16(tap_sum[i]);
     end
@@ -198,7 +205,7 @@
   end
 
   // read value, held until the next read
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge coefficient_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 16'd0;
     end else if (config_read) begin
@@ -206,11 +213,12 @@
     end
   end
 
-  // The gate also opens during reset, so the clear does not depend on an
+  // The gate also opens for a config read, which the read register takes on
+  // the same clock, and during reset, so the clear does not depend on an
   // edge of reset_n that a simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || !reset_n),
+    .enable(update_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
--- a/rtl/pair/far_echo.sv
+++ b/rtl/pair/far_echo.sv
@@ -38,6 +38,7 @@
   logic        write_select [TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        step_zero;
   logic signed [16:0] step;
   logic               step_round;
   logic               step_negative [TAPS];
@@ -89,6 +90,12 @@
     end
   endfunction
 
+  // An update whose rounded increment is zero (q = 0 and c = 0, or q = -1
+  // and c = 1) leaves every coefficient as it is. It keeps the gate closed,
+  // and the step and the tap signs stay at zero so that the tap adders
+  // hold still.
+  assign step_zero = increment_round ? increment == 16'hFFFF : increment == 16'd0;
+
   // Local copy of the step at stage 9, so the fanout to every tap starts
   // inside this unit. The step is zero without an update, which lets the
   // other coefficients reload their own value while the gate is open for a
@@ -99,9 +106,9 @@
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
-      update_local <= update;
-      step <= update ? 17'(signed'(increment)) : 17'sd0;
-      step_round <= update && increment_round;
+      update_local <= update && !step_zero;
+      step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
+      step_round <= update && !step_zero && increment_round;
     end
   end
 
@@ -110,7 +117,7 @@
   // so the sign and the rounding bit share the adder's carry.
   always_comb begin
     for (int k = 0; k < TAPS; k++) begin
-      step_negative[k] = window[UPDATE_STAGE+k];
+      step_negative[k] = window[UPDATE_STAGE+k] && update_local;
       tap_sum[k] = 17'(coefficient[k]) + (step ^ {17{step_negative[k]}}) + 17'(step_negative[k] ^ step_round);
       tap_next[k] = saturate(tap_sum[k]);
     end
@@ -140,7 +147,7 @@
   end
 
   // read value, held until the next read
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge coefficient_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 16'd0;
     end else if (config_read) begin
@@ -148,11 +155,12 @@
     end
   end
 
-  // The gate also opens during reset, so the clear does not depend on an
+  // The gate also opens for a config read, which the read register takes on
+  // the same clock, and during reset, so the clear does not depend on an
   // edge of reset_n that a simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || !reset_n),
+    .enable(update_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
--- a/rtl/pair/ffe.sv
+++ b/rtl/pair/ffe.sv
@@ -49,6 +49,7 @@
   logic        write_select [FFE_TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        step_zero;
   logic        hold_local;
   logic signed [16:0] step;
   logic               step_round;
@@ -161,6 +162,12 @@
     end
   end
 
+  // An update whose rounded increment is zero (q = 0 and c = 0, or q = -1
+  // and c = 1) leaves every coefficient as it is. It keeps the gate closed,
+  // and the step and the tap signs stay at zero so that the tap adders
+  // hold still.
+  assign step_zero = increment_round ? increment == 16'hFFFF : increment == 16'd0;
+
   // Local copy of the step at stage 9, so the fanout to every tap starts
   // inside this unit. The step is zero without an update, which lets the
   // other coefficients reload their own value while the gate is open for a
@@ -172,10 +179,10 @@
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
-      update_local <= update;
+      update_local <= update && !step_zero;
       hold_local <= hold;
-      step <= update ? 17'(signed'(increment)) : 17'sd0;
-      step_round <= update && increment_round;
+      step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
+      step_round <= update && !step_zero && increment_round;
     end
   end
 
@@ -203,7 +210,7 @@
         tap_step[k] = step;
         tap_round[k] = step_round;
       end
-      step_negative[k] = tap_negative[k];
+      step_negative[k] = tap_negative[k] && update_local;
       tap_sum[k] = 17'(coefficient[k]) + (tap_step[k] ^ {17{step_negative[k]}}) + 17'(step_negative[k] ^ tap_round[k]);
       tap_next[k] = saturate(tap_sum[k]);
     end
@@ -233,7 +240,7 @@
   end
 
   // read value, held until the next read
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge coefficient_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 16'd0;
     end else if (config_read) begin
@@ -242,11 +249,12 @@
   end
 
   // The gate also opens for a config write, so a frozen FFE still takes it,
-  // and during reset, so the clear does not depend on an edge of reset_n
-  // that a simulation starting in reset never sees.
+  // for a config read, which the read register takes on the same clock, and
+  // during reset, so the clear does not depend on an edge of reset_n that a
+  // simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || !reset_n),
+    .enable(update_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
--- a/rtl/pair/next_canceller.sv
+++ b/rtl/pair/next_canceller.sv
@@ -39,6 +39,7 @@
   logic        write_select [TAPS];
   logic        coefficient_clk;
   logic        update_local;
+  logic        step_zero;
   logic signed [16:0] step;
   logic               step_round;
   logic               step_negative [TAPS];
@@ -82,6 +83,12 @@
     end
   endfunction
 
+  // An update whose rounded increment is zero (q = 0 and c = 0, or q = -1
+  // and c = 1) leaves every coefficient as it is. It keeps the gate closed,
+  // and the step and the tap signs stay at zero so that the tap adders
+  // hold still.
+  assign step_zero = increment_round ? increment == 16'hFFFF : increment == 16'd0;
+
   // Local copy of the step at stage 9, so the fanout to every tap starts
   // inside this unit. The step is zero without an update, which lets the
   // other coefficients reload their own value while the gate is open for a
@@ -92,9 +99,9 @@
       step <= 17'sd0;
       step_round <= 1'b0;
     end else begin
-      update_local <= update;
-      step <= update ? 17'(signed'(increment)) : 17'sd0;
-      step_round <= update && increment_round;
+      update_local <= update && !step_zero;
+      step <= (update && !step_zero) ? 17'(signed'(increment)) : 17'sd0;
+      step_round <= update && !step_zero && increment_round;
     end
   end
 
@@ -103,7 +110,7 @@
   // so the sign and the rounding bit share the adder's carry.
   always_comb begin
     for (int k = 0; k < TAPS; k++) begin
-      step_negative[k] = window[UPDATE_STAGE+k];
+      step_negative[k] = window[UPDATE_STAGE+k] && update_local;
       tap_sum[k] = 17'(coefficient[k]) + (step ^ {17{step_negative[k]}}) + 17'(step_negative[k] ^ step_round);
       tap_next[k] = saturate(tap_sum[k]);
     end
@@ -133,7 +140,7 @@
   end
 
   // read value, held until the next read
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge coefficient_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 16'd0;
     end else if (config_read) begin
@@ -141,11 +148,12 @@
     end
   end
 
-  // The gate also opens during reset, so the clear does not depend on an
+  // The gate also opens for a config read, which the read register takes on
+  // the same clock, and during reset, so the clear does not depend on an
   // edge of reset_n that a simulation starting in reset never sees.
   clock_gate u_coefficient_gate (
     .clk(clk),
-    .enable(update_local || write_hit || !reset_n),
+    .enable(update_local || write_hit || config_read || !reset_n),
     .test_enable(scan_en),
     .gated_clk(coefficient_clk)
   );
--- a/rtl/pair/pair_control.sv
+++ b/rtl/pair/pair_control.sv
@@ -7,6 +7,7 @@
 module pair_control (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_en,
 
   input  logic        config_write,
   input  logic        config_read,
@@ -71,6 +72,9 @@
   logic [7:1]  hold_pipe;
   logic [DECISION_DELAY-1:1] fe_valid_pipe;
 
+  logic        control_clk;
+  logic        flag_clk;
+  logic        flags_moving;
   logic [15:0] control_read_value;
   logic [15:0] control_read_data;
   logic signed [12:0] error_target;
@@ -78,8 +82,17 @@
   logic signed [11:0] error_next;
   logic signed [15:0] scaled_error;
 
+  // Registers, the read value and the cycle counter change only on an
+  // access or while the counter runs, so they share a gate.
+  clock_gate u_control_gate (
+    .clk(clk),
+    .enable(config_write || config_read || cycle_count != OUTPUT_READY_CYCLE || !reset_n),
+    .test_enable(scan_en),
+    .gated_clk(control_clk)
+  );
+
   // register writes
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge control_clk or negedge reset_n) begin
     if (!reset_n) begin
       pair_ctrl <= 6'h3F;
       step <= 16'h6A86;
@@ -108,7 +121,7 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge control_clk or negedge reset_n) begin
     if (!reset_n) begin
       control_read_data <= 16'd0;
     end else if (config_read) begin
@@ -123,7 +136,7 @@
                    | next_read_data_3 | far_echo_read_data | dfe_read_data;
 
   // cycle counter from reset
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge control_clk or negedge reset_n) begin
     if (!reset_n) begin
       cycle_count <= 9'd0;
     end else if (cycle_count != OUTPUT_READY_CYCLE) begin
@@ -158,7 +171,21 @@
   assign hold_now = pair_ctrl[5] && live_now;
 
   // symbol flags along the pipeline
-  always_ff @(posedge clk or negedge reset_n) begin
+  // The flags settle once the pair is ready and live, so the gate opens only
+  // while one of them still moves.
+  assign flags_moving = ready_pipe != {ready_pipe[6:1], ready}
+                     || live_pipe != {live_pipe[7:1], live_now}
+                     || hold_pipe != {hold_pipe[6:1], hold_now}
+                     || fe_valid_pipe != {fe_valid_pipe[DECISION_DELAY-2:1], fe_valid};
+
+  clock_gate u_flag_gate (
+    .clk(clk),
+    .enable(flags_moving || !reset_n),
+    .test_enable(scan_en),
+    .gated_clk(flag_clk)
+  );
+
+  always_ff @(posedge flag_clk or negedge reset_n) begin
     if (!reset_n) begin
       ready_pipe <= '0;
       live_pipe <= '0;
--- a/rtl/pair/rx_pair.sv
+++ b/rtl/pair/rx_pair.sv
@@ -123,6 +123,7 @@
   pair_control u_control (
     .clk(clk),
     .reset_n(reset_n),
+    .scan_en(scan_en),
     .config_write(config_write),
     .config_read(config_read),
     .config_address(config_address),
@@ -300,6 +301,7 @@
   signal_quality u_quality (
     .clk(clk),
     .reset_n(reset_n),
+    .scan_en(scan_en),
     .config_write(config_write),
     .config_read(config_read),
     .config_address(config_address),
--- a/rtl/pair/signal_quality.sv
+++ b/rtl/pair/signal_quality.sv
@@ -18,6 +18,7 @@
 module signal_quality (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_en,
 
   input  logic        config_write,
   input  logic        config_read,
@@ -37,7 +38,7 @@
   localparam logic [4:0] WINDOW_RESET = 5'd12;
 
   logic [4:0]  window_log;
-  logic [8:0]  window_select;
+  logic [7:0]  window_select_low;
   logic        error_valid;
   logic [10:0] high_square;
   logic [11:0] low_square;
@@ -60,11 +61,13 @@
   logic        ctrl_write;
   logic [4:0]  window_written;
   logic [8:0]  window_over;
+  logic [8:0]  window_select;
   logic [15:0] window_value;
   logic [32:0] total;
   logic [15:0] mse_next;
   logic        window_last;
   logic [15:0] read_value;
+  logic        result_clk;
 
   // first count of a window of 2^W symbols
   function automatic logic [15:0] window_start(logic [4:0] log2);
@@ -125,6 +128,10 @@
   // The scaling takes W one-hot (window_select[k] for W = 8 + k), which is
   // held beside W and written with it, so that the shift is one level of
   // AND-OR rather than a five-level shifter behind the fanout of W.
+  // The bit for W = 16 is window_log[4] itself. A register of its own would
+  // be a twin that synthesis merges into window_log[4].
+  assign window_select = {window_log[4], window_select_low};
+
   always_comb begin
     window_value = 16'd0;
     for (int k = 0; k < 9; k++) begin
@@ -137,23 +144,17 @@
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      window_log <= WINDOW_RESET;
-      window_select <= 9'd1 << (WINDOW_RESET - WINDOW_MIN);
       window_count <= window_start(WINDOW_RESET);
       sum <= 33'd0;
-      window_total <= 33'd0;
       result_due <= 1'b0;
     end else begin
       result_due <= window_last && !ctrl_write;
       if (ctrl_write) begin
         // a new window length restarts the window
-        window_log <= window_written;
-        window_select <= 9'd1 << (window_written - WINDOW_MIN);
         window_count <= window_start(window_written);
         sum <= 33'd0;
       end else if (window_last) begin
         window_count <= window_start(window_log);
-        window_total <= total;
         sum <= 33'd0;
       end else if (square_valid) begin
         window_count <= window_count + 16'd1;
@@ -162,7 +163,30 @@
     end
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  // The window length, the window's total, the result and the read value
+  // change only on a write, at the end of a window or on a read, so they
+  // share a gate.
+  clock_gate u_result_gate (
+    .clk(clk),
+    .enable(ctrl_write || window_last || result_due || config_read || !reset_n),
+    .test_enable(scan_en),
+    .gated_clk(result_clk)
+  );
+
+  always_ff @(posedge result_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      window_log <= WINDOW_RESET;
+      window_select_low <= 8'd1 << (WINDOW_RESET - WINDOW_MIN);
+      window_total <= 33'd0;
+    end else if (ctrl_write) begin
+      window_log <= window_written;
+      window_select_low <= 8'd1 << (window_written - WINDOW_MIN);
+    end else if (window_last) begin
+      window_total <= total;
+    end
+  end
+
+  always_ff @(posedge result_clk or negedge reset_n) begin
     if (!reset_n) begin
       mse <= 16'd0;
       mse_valid <= 1'b0;
@@ -182,7 +206,7 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  always_ff @(posedge result_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 16'd0;
     end else if (config_read) begin
