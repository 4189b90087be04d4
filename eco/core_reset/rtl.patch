--- a/rtl/top/apb_slave.sv
+++ b/rtl/top/apb_slave.sv
@@ -3,7 +3,8 @@
 // request is raised once the acknowledge of the previous access has dropped,
 // and the access completes when the acknowledge rises. A core reset sets a
 // flag at once, and every access that sees it ends with PSLVERR and drops its
-// request.
+// request. The flag clears once the core has signalled with core_ready that
+// it has left its reset and seen the request low.
 module apb_slave (
   input  logic        apb_pclk,
   input  logic        rst_n,
@@ -21,6 +22,7 @@
   output logic [15:0] request_data,
   output logic        request_write,
   output logic        core_reset_flag,
+  input  logic        core_ready,
   input  logic        acknowledge,
   input  logic [31:0] acknowledge_data
 );
@@ -32,13 +34,16 @@
     COMPLETE
   } state_t;
 
-  state_t state;
-  state_t state_next;
-  logic   acknowledge_seen;
-  logic   core_released;
-  logic   core_reset_seen;
-  logic   fail;
-  logic   succeed;
+  state_t     state;
+  state_t     state_next;
+  logic       acknowledge_seen;
+  logic       core_released;
+  logic       core_ready_seen;
+  logic       core_reset_seen;
+  logic [1:0] flag_stale;
+  logic       core_reset_pending;
+  logic       fail;
+  logic       succeed;
 
   // An APB reset starts this synchronizer at 1, so an acknowledge left over
   // from an access cut short by the reset must be seen low before the next
@@ -60,10 +65,24 @@
     .reset_n_out(core_released)
   );
 
+  bit_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_ready_sync (
+    .clk(apb_pclk),
+    .reset_n(rst_n),
+    .d(core_ready),
+    .q(core_ready_seen)
+  );
+
+  // The flag waits for core_ready, because a request raised while the core is
+  // still in reset would be seen high as the core leaves it and never taken.
+  // u_ready_sync can still hold a ready level from before the reset, so the
+  // flag also waits for u_core_release_sync. Once that has seen the release,
+  // the synchronized ready was sampled after it.
   always_ff @(posedge apb_pclk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_reset_flag <= 1'b1;
-    end else if (core_released && state == IDLE) begin
+    end else if (core_released && core_ready_seen && state == IDLE) begin
       core_reset_flag <= 1'b0;
     end
   end
@@ -77,6 +96,19 @@
     .q(core_reset_seen)
   );
 
+  // u_flag_sync still shows the flag for two edges after it clears. Once the
+  // core is ready these two samples are ignored, so that they do not fail the
+  // first access after a core reset.
+  always_ff @(posedge apb_pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_stale <= '0;
+    end else begin
+      flag_stale <= {flag_stale[0], core_reset_seen && core_ready_seen && state == IDLE};
+    end
+  end
+
+  assign core_reset_pending = core_reset_seen && flag_stale == 2'b00;
+
   // access control
   always_comb begin
     state_next = state;
@@ -104,7 +136,7 @@
       default: begin
       end
     endcase
-    if (state != COMPLETE && (state != IDLE || apb_psel) && core_reset_seen) begin
+    if (state != COMPLETE && (state != IDLE || apb_psel) && core_reset_pending) begin
       fail = 1'b1;
       succeed = 1'b0;
     end
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -3,7 +3,8 @@
 // registers, performed on a top register or over the config bus, and
 // acknowledged until the request drops. After a core reset, and after any
 // access during which the request dropped, a new request is taken only once
-// the request has been seen low.
+// the request has been seen low. core_ready rises at the first such low after
+// a core reset and lets the APB side clear its core-reset flag.
 module register_block (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,6 +13,7 @@
   input  logic [15:0] request_data,
   input  logic        request_write,
   input  logic        core_reset_flag,
+  output logic        core_ready,
   output logic        acknowledge,
   output logic [31:0] read_data,
   output logic        bus_request,
@@ -130,10 +132,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= REARM;
+      core_ready <= 1'b0;
       acknowledge <= 1'b0;
       dropped <= 1'b0;
     end else begin
       state <= state_next;
+      core_ready <= state_next != REARM;
       acknowledge <= state_next == ACKNOWLEDGE;
       if (state == IDLE) begin
         dropped <= 1'b0;
@@ -261,10 +265,11 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      read_data <= '0;
-    end else if (state == PERFORM && !partition_access) begin
+  // No reset here: an acknowledge already inside the APB side's synchronizer
+  // when a core reset falls still completes its read, which must then return
+  // the word read before the reset.
+  always_ff @(posedge clk) begin
+    if (state == PERFORM && !partition_access) begin
       read_data <= top_read_data;
     end else if (state == BUS_WAIT && bus_done) begin
       read_data <= {16'd0, bus_read_data};
--- a/rtl/top/viterbo_rx.sv
+++ b/rtl/top/viterbo_rx.sv
@@ -59,6 +59,7 @@
   logic [15:0] request_data;
   logic        request_write;
   logic        core_reset_flag;
+  logic        core_ready;
   logic        acknowledge;
   logic [31:0] acknowledge_data;
   logic        bus_request;
@@ -162,6 +163,7 @@
     .request_data(request_data),
     .request_write(request_write),
     .core_reset_flag(core_reset_flag),
+    .core_ready(core_ready),
     .acknowledge(acknowledge),
     .acknowledge_data(acknowledge_data)
   );
@@ -174,6 +176,7 @@
     .request_data(request_data),
     .request_write(request_write),
     .core_reset_flag(core_reset_flag),
+    .core_ready(core_ready),
     .acknowledge(acknowledge),
     .read_data(acknowledge_data),
     .bus_request(bus_request),
