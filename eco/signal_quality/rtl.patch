--- a/rtl/pair/pair_control.sv
+++ b/rtl/pair/pair_control.sv
@@ -34,6 +34,7 @@
   input  logic        decision_lag_2,
   input  logic [11:0] detector_input,
   output logic [11:0] error,
+  output logic        error_ready,
 
   output logic        echo_update,
   output logic [31:0] echo_scaled_error,
@@ -175,6 +176,8 @@
   assign far_echo_estimate_valid = fe_valid_pipe[3];
   assign timing_live = live_pipe[8];
   assign output_fe_ready = fe_valid_pipe[DECISION_DELAY-1];
+  // ready flag of the symbol whose error is registered at the next edge
+  assign error_ready = ready_pipe[7];
 
   // error
   always_comb begin
--- a/rtl/pair/rx_pair.sv
+++ b/rtl/pair/rx_pair.sv
@@ -54,6 +54,8 @@
   logic        output_ready;
   logic        output_fe_ready;
   logic [11:0] error;
+  logic        error_ready;
+  logic [15:0] quality_read_data;
   logic        echo_update;
   logic [31:0] echo_scaled_error;
   logic        ffe_update;
@@ -145,6 +147,7 @@
     .decision_lag_2(decision_lag_2),
     .detector_input(detector_input),
     .error(error),
+    .error_ready(error_ready),
     .echo_update(echo_update),
     .echo_scaled_error(echo_scaled_error),
     .ffe_update(ffe_update),
@@ -294,6 +297,18 @@
     .timing_error(timing_error)
   );
 
+  signal_quality u_quality (
+    .clk(clk),
+    .reset_n(reset_n),
+    .config_write(config_write),
+    .config_read(config_read),
+    .config_address(config_address),
+    .config_write_data(config_write_data),
+    .read_data(quality_read_data),
+    .error(error),
+    .error_ready(error_ready)
+  );
+
   viterbi_pair u_viterbi (
     .clk(clk),
     .reset_n(reset_n),
@@ -314,7 +329,7 @@
       sts_ready <= 1'b0;
       sts_fe_ready <= 1'b0;
     end else begin
-      cfg_rdata <= read_data;
+      cfg_rdata <= read_data | quality_read_data;
       ted_error <= timing_error;
       ted_decision <= decision_lag_1;
       dec_symbol <= final_decision;
--- a/rtl/pair/signal_quality.sv
+++ b/rtl/pair/signal_quality.sv
@@ -0,0 +1,193 @@
+// Signal quality: the mean squared detector error over a window of ready
+// symbols (MSE at 0x014), its window (MSE_CTRL at 0x018) and the completed
+// flag (STATUS bit 3 at 0x010).
+//
+// The error e(n) that the adaptation uses is registered at stage 8 in the
+// control unit. At stage 9, beside this unit, we register the three
+// products of its six-bit halves, so that the long wire from the control
+// unit and the small multipliers share a cycle; at stage 10 we register
+// their sum, the square; and at stage 11 we add the square to the window's
+// sum. A window's total is held in a register of its own at the edge that
+// adds its last square, and the result is scaled from it one edge later, so
+// that the adder and the scaling each get a cycle too. The window counts
+// 2^W ready symbols with a 16-bit counter that starts at 2^16 - 2^W and
+// ends at 0xFFFF, so that every bit of it takes part in every window,
+// whatever W is. The sum has 32 bits and a sticky bit 32: a window's sum of
+// at least 2^32 saturates MSE for every W, and below that
+// MSE = min(sum >> W, 0xFFFF).
+module signal_quality (
+  input  logic        clk,
+  input  logic        reset_n,
+
+  input  logic        config_write,
+  input  logic        config_read,
+  input  logic [8:0]  config_address,
+  input  logic [15:0] config_write_data,
+  output logic [15:0] read_data,
+
+  input  logic [11:0] error,
+  input  logic        error_ready
+);
+
+  localparam logic [8:0] STATUS_ADDRESS = 9'h010;
+  localparam logic [8:0] MSE_ADDRESS = 9'h014;
+  localparam logic [8:0] MSE_CTRL_ADDRESS = 9'h018;
+  localparam logic [4:0] WINDOW_MIN = 5'd8;
+  localparam logic [4:0] WINDOW_MAX = 5'd16;
+  localparam logic [4:0] WINDOW_RESET = 5'd12;
+
+  logic [4:0]  window_log;
+  logic [8:0]  window_select;
+  logic        error_valid;
+  logic [10:0] high_square;
+  logic [11:0] low_square;
+  logic signed [11:0] cross_term;
+  logic        held_valid;
+  logic [22:0] square;
+  logic        square_valid;
+  logic [15:0] window_count;
+  logic [32:0] sum;
+  logic [32:0] window_total;
+  logic [15:0] mse;
+  logic        mse_valid;
+  logic        result_due;
+
+  logic signed [5:0]  error_high;
+  logic [5:0]  error_low;
+  logic signed [11:0] high_product;
+  logic [11:0] low_product;
+  logic signed [11:0] cross_product;
+  logic        ctrl_write;
+  logic [4:0]  window_written;
+  logic [8:0]  window_over;
+  logic [15:0] window_value;
+  logic [32:0] total;
+  logic [15:0] mse_next;
+  logic        window_last;
+  logic [15:0] read_value;
+
+  // first count of a window of 2^W symbols
+  function automatic logic [15:0] window_start(logic [4:0] log2);
+    logic [16:0] ones;
+    ones = (17'd1 << log2) - 17'd1;
+    window_start = ~ones[15:0];
+  endfunction
+
+  assign ctrl_write = config_write && (config_address == MSE_CTRL_ADDRESS);
+
+  always_comb begin
+    if (config_write_data[4:0] < WINDOW_MIN) begin
+      window_written = WINDOW_MIN;
+    end else if (config_write_data[4:0] > WINDOW_MAX) begin
+      window_written = WINDOW_MAX;
+    end else begin
+      window_written = config_write_data[4:0];
+    end
+  end
+
+  // e = 64 eh + el with eh = e[11:6] signed and el = e[5:0] unsigned, so
+  // e^2 = 4096 eh^2 + 128 eh el + el^2. The three products of six bits are
+  // registered at stage 9 and summed at stage 10.
+  assign error_high = signed'(error[11:6]);
+  assign error_low = error[5:0];
+  assign high_product = error_high * error_high;
+  assign low_product = error_low * error_low;
+  assign cross_product = error_high * signed'({1'b0, error_low});
+
+  // stage 8: the error register's symbol is ready
+  // stage 9: the products of the error's halves, beside the unit
+  // stage 10: the square
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      error_valid <= 1'b0;
+      high_square <= 11'd0;
+      low_square <= 12'd0;
+      cross_term <= 12'sd0;
+      held_valid <= 1'b0;
+      square <= 23'd0;
+      square_valid <= 1'b0;
+    end else begin
+      error_valid <= error_ready;
+      high_square <= high_product[10:0];
+      low_square <= low_product;
+      cross_term <= cross_product;
+      held_valid <= error_valid;
+      square <= {high_square, low_square} + {{4{cross_term[11]}}, cross_term, 7'd0};
+      square_valid <= held_valid;
+    end
+  end
+
+  // stage 11: the window's sum and its count
+  // stage 12: the result, from the window's total
+  assign total = {1'b0, sum[31:0]} + {10'd0, square} | {sum[32], 32'd0};
+  assign window_last = square_valid && (window_count == 16'hFFFF);
+
+  // The scaling takes W one-hot (window_select[k] for W = 8 + k), which is
+  // held beside W and written with it, so that the shift is one level of
+  // AND-OR rather than a five-level shifter behind the fanout of W.
+  always_comb begin
+    window_value = 16'd0;
+    for (int k = 0; k < 9; k++) begin
+      window_over[k] = window_select[k] && (|(window_total >> (24 + k)));
+      window_value = window_value | ({16{window_select[k]}} & window_total[8 + k +: 16]);
+    end
+  end
+
+  assign mse_next = (|window_over) ? 16'hFFFF : window_value;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      window_log <= WINDOW_RESET;
+      window_select <= 9'd1 << (WINDOW_RESET - WINDOW_MIN);
+      window_count <= window_start(WINDOW_RESET);
+      sum <= 33'd0;
+      window_total <= 33'd0;
+      result_due <= 1'b0;
+    end else begin
+      result_due <= window_last && !ctrl_write;
+      if (ctrl_write) begin
+        // a new window length restarts the window
+        window_log <= window_written;
+        window_select <= 9'd1 << (window_written - WINDOW_MIN);
+        window_count <= window_start(window_written);
+        sum <= 33'd0;
+      end else if (window_last) begin
+        window_count <= window_start(window_log);
+        window_total <= total;
+        sum <= 33'd0;
+      end else if (square_valid) begin
+        window_count <= window_count + 16'd1;
+        sum <= total;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      mse <= 16'd0;
+      mse_valid <= 1'b0;
+    end else if (result_due) begin
+      mse <= mse_next;
+      mse_valid <= 1'b1;
+    end
+  end
+
+  // register reads, sampled as the other units sample theirs
+  always_comb begin
+    case (config_address)
+      STATUS_ADDRESS: read_value = {12'd0, mse_valid, 3'd0};
+      MSE_ADDRESS: read_value = mse;
+      MSE_CTRL_ADDRESS: read_value = {11'd0, window_log};
+      default: read_value = 16'd0;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      read_data <= 16'd0;
+    end else if (config_read) begin
+      read_data <= read_value;
+    end
+  end
+
+endmodule
