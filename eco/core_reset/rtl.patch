--- a/rtl/top/apb_slave.sv
+++ b/rtl/top/apb_slave.sv
@@ -3,7 +3,10 @@
 // request is raised once the acknowledge of the previous access has dropped,
 // and the access completes when the acknowledge rises. A core reset sets a
 // flag at once, and every access that sees it ends with PSLVERR and drops its
-// request.
+// request. The flag clears once the core has signalled with core_ready that
+// it has left its reset and seen the request low. After an APB reset the next
+// request waits until the core has answered a rearm toggle from its idle
+// state.
 module apb_slave (
   input  logic        apb_pclk,
   input  logic        rst_n,
@@ -21,6 +24,9 @@
   output logic [15:0] request_data,
   output logic        request_write,
   output logic        core_reset_flag,
+  input  logic        core_ready,
+  output logic        rearm_request,
+  input  logic        rearm_done,
   input  logic        acknowledge,
   input  logic [31:0] acknowledge_data
 );
@@ -32,13 +38,20 @@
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
+  logic       rearm_start;
+  logic       rearm_seen;
+  logic       rearm_pending;
+  logic       request_rise;
+  logic       fail;
+  logic       succeed;
 
   // An APB reset starts this synchronizer at 1, so an acknowledge left over
   // from an access cut short by the reset must be seen low before the next
@@ -60,10 +73,24 @@
     .reset_n_out(core_released)
   );
 
+  bit_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_ready_sync (
+    .clk(apb_pclk),
+    .reset_n(core_released),
+    .d(core_ready),
+    .q(core_ready_seen)
+  );
+
+  // The flag waits for core_ready, because a request raised while the core is
+  // still in reset would be seen high as the core leaves it and never taken.
+  // u_ready_sync is held in reset until u_core_release_sync has seen the
+  // release, so it never shows a ready level from before the reset, and an
+  // APB reset does not clear it.
   always_ff @(posedge apb_pclk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_reset_flag <= 1'b1;
-    end else if (core_released && state == IDLE) begin
+    end else if (core_released && core_ready_seen && state == IDLE) begin
       core_reset_flag <= 1'b0;
     end
   end
@@ -77,6 +104,53 @@
     .q(core_reset_seen)
   );
 
+  // u_flag_sync still shows the flag for two edges after it clears. These two
+  // samples are ignored, so that they do not fail the first access after a
+  // core reset.
+  always_ff @(posedge apb_pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_stale <= '0;
+    end else begin
+      flag_stale <= {flag_stale[0], core_reset_flag && core_released && core_ready_seen && state == IDLE};
+    end
+  end
+
+  assign core_reset_pending = core_reset_seen && flag_stale == 2'b00;
+
+  // rearm after an APB reset
+  // A request cut by an APB reset may already be inside the core, which then
+  // performs the old access and raises its acknowledge late, however long the
+  // request was low. The slave toggles rearm_request once it leaves the reset,
+  // and raises no request until the core has returned the toggle from its
+  // idle state with the request seen low. Both ends are cleared only by the
+  // core reset, which itself ends any access in the core.
+  always_ff @(posedge apb_pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      rearm_start <= 1'b1;
+    end else begin
+      rearm_start <= 1'b0;
+    end
+  end
+
+  bit_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_rearm_sync (
+    .clk(apb_pclk),
+    .reset_n(core_released),
+    .d(rearm_done),
+    .q(rearm_seen)
+  );
+
+  assign rearm_pending = rearm_request != rearm_seen;
+
+  always_ff @(posedge apb_pclk or negedge core_released) begin
+    if (!core_released) begin
+      rearm_request <= 1'b0;
+    end else if (rearm_start && !rearm_pending) begin
+      rearm_request <= !rearm_request;
+    end
+  end
+
   // access control
   always_comb begin
     state_next = state;
@@ -84,14 +158,14 @@
     succeed = 1'b0;
     case (state)
       IDLE: begin
-        if (apb_psel && acknowledge_seen) begin
+        if (apb_psel && (acknowledge_seen || rearm_start || rearm_pending)) begin
           state_next = RELEASE_WAIT;
         end else if (apb_psel) begin
           state_next = REQUEST_WAIT;
         end
       end
       RELEASE_WAIT: begin
-        if (!acknowledge_seen) begin
+        if (!acknowledge_seen && !rearm_start && !rearm_pending) begin
           state_next = REQUEST_WAIT;
         end
       end
@@ -104,7 +178,7 @@
       default: begin
       end
     endcase
-    if (state != COMPLETE && (state != IDLE || apb_psel) && core_reset_seen) begin
+    if (state != COMPLETE && (state != IDLE || apb_psel) && core_reset_pending) begin
       fail = 1'b1;
       succeed = 1'b0;
     end
@@ -132,9 +206,13 @@
   end
 
   // Holding registers stay out of apb_presetn, so that an access the core has
-  // already taken is copied whole even when the APB side is reset.
+  // already taken is copied whole even when the APB side is reset. They load
+  // as the request rises, because until then the core may still copy the
+  // access cut by an APB reset.
+  assign request_rise = state_next == REQUEST_WAIT && state != REQUEST_WAIT;
+
   always_ff @(posedge apb_pclk) begin
-    if (state == IDLE && apb_psel) begin
+    if (request_rise) begin
       request_address <= apb_paddr;
       request_data <= apb_pwdata;
       request_write <= apb_pwrite;
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -3,7 +3,10 @@
 // registers, performed on a top register or over the config bus, and
 // acknowledged until the request drops. After a core reset, and after any
 // access during which the request dropped, a new request is taken only once
-// the request has been seen low.
+// the request has been seen low. core_ready rises at the first such low after
+// a core reset and lets the APB side clear its core-reset flag, and
+// rearm_done returns the APB side's rearm toggle once the core is idle with
+// the request seen low.
 module register_block (
   input  logic        clk,
   input  logic        rst_n,
@@ -12,6 +15,9 @@
   input  logic [15:0] request_data,
   input  logic        request_write,
   input  logic        core_reset_flag,
+  output logic        core_ready,
+  input  logic        rearm_request,
+  output logic        rearm_done,
   output logic        acknowledge,
   output logic [31:0] read_data,
   output logic        bus_request,
@@ -48,6 +54,7 @@
   state_t      state_next;
   logic        request_seen;
   logic        flag_seen;
+  logic        rearm_request_seen;
   logic        dropped;
   logic [11:2] access_address;
   logic [15:0] access_data;
@@ -85,6 +92,28 @@
     .q(flag_seen)
   );
 
+  // rearm after an APB reset
+  // rearm_request_seen and request_seen are sampled at the same edge. The
+  // toggle comes after the APB reset has dropped the request and before the
+  // next request rises, so a returned toggle tells the APB side that no
+  // access from before its reset is left in the core.
+  bit_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_rearm_sync (
+    .clk(clk),
+    .reset_n(rst_n),
+    .d(rearm_request),
+    .q(rearm_request_seen)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rearm_done <= 1'b0;
+    end else if (state == IDLE && !request_seen) begin
+      rearm_done <= rearm_request_seen;
+    end
+  end
+
   // access decode
   always_comb begin
     partition_access = access_address[11];
@@ -130,10 +159,12 @@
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
@@ -261,10 +292,11 @@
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
@@ -59,6 +59,9 @@
   logic [15:0] request_data;
   logic        request_write;
   logic        core_reset_flag;
+  logic        core_ready;
+  logic        rearm_request;
+  logic        rearm_done;
   logic        acknowledge;
   logic [31:0] acknowledge_data;
   logic        bus_request;
@@ -162,6 +165,9 @@
     .request_data(request_data),
     .request_write(request_write),
     .core_reset_flag(core_reset_flag),
+    .core_ready(core_ready),
+    .rearm_request(rearm_request),
+    .rearm_done(rearm_done),
     .acknowledge(acknowledge),
     .acknowledge_data(acknowledge_data)
   );
@@ -174,6 +180,9 @@
     .request_data(request_data),
     .request_write(request_write),
     .core_reset_flag(core_reset_flag),
+    .core_ready(core_ready),
+    .rearm_request(rearm_request),
+    .rearm_done(rearm_done),
     .acknowledge(acknowledge),
     .read_data(acknowledge_data),
     .bus_request(bus_request),
