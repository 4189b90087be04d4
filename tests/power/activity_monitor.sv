// Workload activity of the partitions and the top's delay line, for the power levers
`timescale 1ns / 1ps

// counting window
package activity_window;
  realtime from_ns = 0.0;
  realtime to_ns = 0.0;
  bit      given = 1'b0;

  function automatic bit counts(realtime edge_time);
    return given && edge_time > from_ns && edge_time <= to_ns;
  endfunction
endpackage

module activity_control;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
      activity_window::from_ns = from_ns;
      activity_window::to_ns = to_ns;
      activity_window::given = 1'b1;
      $display("ACTIVITY window %0.3f %0.3f", from_ns, to_ns);
    end else begin
      $display("ACTIVITY window none");
    end
  end
endmodule

// One register. previous holds Q from before the latest edge of clk, and a
// register on a gated clock takes its edge in the same time step, so
// value != previous at the falling edge means the register changed at that
// edge (D differed from Q).
module register_activity #(
  parameter string NAME = "",
  parameter string CLOCK = "",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic             changed
);

  logic [WIDTH-1:0] previous;
  realtime          last_edge = 0.0;
  longint           cycles = 0;
  longint           toggles = 0;

  always @(posedge clk) begin
    previous <= value;
    last_edge = $realtime;
  end

  assign changed = previous != value;

  always @(negedge clk) begin
    if (activity_window::counts(last_edge)) begin
      cycles++;
      toggles += $countones(previous ^ value);
    end
  end

  final $display("ACTIVITY register %m name=%s clock=%s flops=%0d cycles=%0d toggles=%0d",
                 NAME, CLOCK, WIDTH, cycles, toggles);

endmodule

// One clock gate cell and the registers on its output. Open cycles are the
// edges of the gated clock. The enable is also read half a cycle ahead, at
// the falling edge while the latch is transparent, and compared once the
// edge has passed.
module gate_activity #(
  parameter string NAME = "",
  parameter int    COUNT = 1
) (
  input logic             clk,
  input logic             gated_clk,
  input logic             enable,
  input logic             test_enable,
  input logic [COUNT-1:0] changed
);

  realtime last_edge = 0.0;
  int      gated_edges = 0;
  bit      enable_sampled = 1'b0;
  longint  cycles = 0;
  longint  open = 0;
  longint  enable_high = 0;
  longint  any_changed = 0;
  longint  all_changed = 0;
  longint  closed_changes = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(negedge clk) begin
    if (activity_window::counts(last_edge)) begin
      cycles++;
      enable_high += enable_sampled;
      if (gated_edges > 0) begin
        open++;
        any_changed += |changed;
        all_changed += &changed;
      end else begin
        closed_changes += |changed;
      end
    end
    gated_edges = 0;
    enable_sampled = enable || test_enable;
  end

  final $display("ACTIVITY gate %m name=%s registers=%0d cycles=%0d open=%0d enable_high=%0d any_changed=%0d all_changed=%0d closed_changes=%0d",
                 NAME, COUNT, cycles, open, enable_high, any_changed, all_changed, closed_changes);

endmodule

// LMS update flag and the increment registered with it. Both are read at
// the falling edge and counted for the rising edge that uses them.
module update_activity #(
  parameter string NAME = "",
  parameter int    WIDTH = 17
) (
  input logic                    clk,
  input logic                    update,
  input logic signed [WIDTH-1:0] increment,
  input logic                    round
);

  realtime last_edge = 0.0;
  bit      pending = 1'b0;
  bit      pending_update;
  bit      pending_zero;
  bit      pending_net_zero;
  longint  cycles = 0;
  longint  updates = 0;
  longint  zero = 0;
  longint  net_zero = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge clk) begin
    if (pending && activity_window::counts(last_edge)) begin
      cycles++;
      if (pending_update) begin
        updates++;
        zero += pending_zero;
        net_zero += pending_net_zero;
      end
    end
    pending = 1'b1;
    pending_update = update;
    pending_zero = increment == '0 && !round;
    pending_net_zero = (WIDTH + 1)'(increment) + (WIDTH + 1)'({1'b0, round}) == '0;
  end

  final $display("ACTIVITY update %m name=%s cycles=%0d updates=%0d zero=%0d net_zero=%0d",
                 NAME, cycles, updates, zero, net_zero);

endmodule

// Coefficients of one LMS unit against their saturated next values. A
// coefficient that reloads its own value either had a net increment of
// zero (the unsaturated sum equals it) or sat at a limit.
module reload_activity #(
  parameter string NAME = "",
  parameter int    COUNT = 1
) (
  input logic                  clk,
  input logic                  update,
  input logic [16*COUNT-1:0]   current,
  input logic [17*COUNT-1:0]   sum,
  input logic [16*COUNT-1:0]   next
);

  realtime last_edge = 0.0;
  bit      pending = 1'b0;
  bit      pending_update;
  int      pending_zero;
  int      pending_saturated;
  longint  cycles = 0;
  longint  pairs = 0;
  longint  reload_zero = 0;
  longint  reload_saturated = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge clk) begin
    logic [15:0] word;
    if (pending && activity_window::counts(last_edge)) begin
      cycles++;
      if (pending_update) begin
        pairs += COUNT;
        reload_zero += pending_zero;
        reload_saturated += pending_saturated;
      end
    end
    pending = 1'b1;
    pending_update = update;
    pending_zero = 0;
    pending_saturated = 0;
    for (int k = 0; k < COUNT; k++) begin
      word = current[16*k +: 16];
      if (next[16*k +: 16] == word) begin
        if (sum[17*k +: 17] == {word[15], word}) begin
          pending_zero++;
        end else begin
          pending_saturated++;
        end
      end
    end
  end

  final $display("ACTIVITY reload %m name=%s coefficients=%0d cycles=%0d pairs=%0d reload_zero=%0d reload_saturated=%0d",
                 NAME, COUNT, cycles, pairs, reload_zero, reload_saturated);

endmodule

// Ports of one two-port macro as driven, read at the falling edge for the
// rising edge that the macro samples them on. A write is compared with the
// word that the kit's model holds at its address.
module memory_activity (
  input logic        clk,
  input logic        a_enable,
  input logic        a_write,
  input logic        a_read,
  input logic [7:0]  a_address,
  input logic [31:0] a_data,
  input logic [31:0] a_mask,
  input logic        b_enable,
  input logic        b_write,
  input logic        b_read,
  input logic [7:0]  b_address,
  input logic [31:0] b_data,
  input logic [31:0] b_mask,
  input logic        collision,
  input logic [31:0] contents [256]
);

  realtime last_edge = 0.0;
  bit      pending = 1'b0;
  bit      pending_a_enable;
  bit      pending_a_read;
  bit      pending_a_write;
  bit      pending_b_enable;
  bit      pending_b_read;
  bit      pending_b_write;
  int      pending_same;
  bit      pending_collision;
  longint  cycles = 0;
  longint  a_enables = 0;
  longint  a_reads = 0;
  longint  a_writes = 0;
  longint  b_enables = 0;
  longint  b_reads = 0;
  longint  b_writes = 0;
  longint  same_writes = 0;
  longint  collisions = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  function automatic bit same_word(logic [7:0] address, logic [31:0] data, logic [31:0] mask);
    return ((contents[address] & ~mask) | (data & mask)) == contents[address];
  endfunction

  always @(negedge clk) begin
    if (pending && activity_window::counts(last_edge)) begin
      cycles++;
      a_enables += pending_a_enable;
      a_reads += pending_a_read;
      a_writes += pending_a_write;
      b_enables += pending_b_enable;
      b_reads += pending_b_read;
      b_writes += pending_b_write;
      same_writes += pending_same;
      collisions += pending_collision;
    end
    pending = 1'b1;
    pending_a_enable = a_enable;
    pending_a_write = a_enable && a_write;
    pending_a_read = a_enable && a_read && !a_write;
    pending_b_enable = b_enable;
    pending_b_write = b_enable && b_write;
    pending_b_read = b_enable && b_read && !b_write;
    pending_same = 0;
    if (pending_a_write && same_word(a_address, a_data, a_mask)) begin
      pending_same++;
    end
    if (pending_b_write && same_word(b_address, b_data, b_mask)) begin
      pending_same++;
    end
    pending_collision = collision;
  end

  final $display("ACTIVITY memory %m cycles=%0d a_enable=%0d a_read=%0d a_write=%0d b_enable=%0d b_read=%0d b_write=%0d same_writes=%0d collisions=%0d",
                 cycles, a_enables, a_reads, a_writes, b_enables, b_reads, b_writes, same_writes, collisions);

endmodule

// Use of each macro read of an echo table. The word read at edge e feeds
// top_word at e + 1 and the estimate at e + 2 when estimate_ready is high.
// It also moves through word[3..8], where a write to its address replaces
// it (snoop_match at stages 2 to 7), and reaches the write-back at e + 7
// unless forward_match replaces it there or no update is written.
module echo_read_use #(
  parameter string NAME = ""
) (
  input logic       clk,
  input logic       read,
  input logic [2:7] snoop,
  input logic       forward,
  input logic       estimate_ready,
  input logic       update,
  input logic       sweep
);

  realtime    last_edge = 0.0;
  bit         pending = 1'b0;
  bit         pending_read;
  logic [2:7] pending_snoop;
  bit         pending_forward;
  bit         pending_estimate_ready;
  bit         pending_write_back;
  bit         flight [0:6] = '{default: 1'b0};
  bit         counted [0:6];
  bit         alive [0:6];
  bit         estimate_used [0:6];
  longint     reads = 0;
  longint     retired = 0;
  longint     used_estimate = 0;
  longint     used_write_back = 0;
  longint     used_any = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge clk) begin
    bit write_back;
    if (pending) begin
      if (flight[6] && counted[6]) begin
        write_back = alive[6] && !pending_forward && pending_write_back;
        retired++;
        used_estimate += estimate_used[6];
        used_write_back += write_back;
        used_any += estimate_used[6] || write_back;
      end
      for (int age = 6; age >= 1; age--) begin
        flight[age] = flight[age-1];
        counted[age] = counted[age-1];
        alive[age] = alive[age-1] && !pending_snoop[age+1];
        estimate_used[age] = estimate_used[age-1] || (age == 2 && pending_estimate_ready);
      end
      flight[0] = pending_read;
      counted[0] = activity_window::counts(last_edge);
      alive[0] = 1'b1;
      estimate_used[0] = 1'b0;
      reads += pending_read && counted[0];
    end
    pending = 1'b1;
    pending_read = read;
    pending_snoop = snoop;
    pending_forward = forward;
    pending_estimate_ready = estimate_ready;
    pending_write_back = update && !sweep;
  end

  final $display("ACTIVITY echo_use %m name=%s reads=%0d retired=%0d used_estimate=%0d used_write_back=%0d used_any=%0d",
                 NAME, reads, retired, used_estimate, used_write_back, used_any);

endmodule

// Use of each macro read decided with the read itself
module read_use #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic read,
  input logic used
);

  realtime last_edge = 0.0;
  bit      pending = 1'b0;
  bit      pending_read;
  bit      pending_used;
  longint  reads = 0;
  longint  used_reads = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge clk) begin
    if (pending && activity_window::counts(last_edge)) begin
      reads += pending_read;
      used_reads += pending_read && pending_used;
    end
    pending = 1'b1;
    pending_read = read;
    pending_used = used;
  end

  final $display("ACTIVITY read_use %m name=%s reads=%0d used=%0d", NAME, reads, used_reads);

endmodule

// Design references. Clock gates and registers are listed from the RTL by
// the script, and every sram_2p_256x32 is covered by the bind below. A new
// LMS unit or a change in the echo or delay-line read path is added here.

// LMS units of the partition
module pair_activity;

  update_activity #(.NAME("u_ffe"), .WIDTH(17)) ffe_update (
    .clk(rx_pair.clk), .update(rx_pair.u_ffe.update_local),
    .increment(rx_pair.u_ffe.step), .round(rx_pair.u_ffe.step_round));
  reload_activity #(.NAME("u_ffe"), .COUNT(8)) ffe_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_ffe.update_local),
    .current({>>{rx_pair.u_ffe.coefficient}}), .sum({>>{rx_pair.u_ffe.tap_sum}}),
    .next({>>{rx_pair.u_ffe.tap_next}}));

  update_activity #(.NAME("u_next_1"), .WIDTH(17)) next_1_update (
    .clk(rx_pair.clk), .update(rx_pair.u_next_1.update_local),
    .increment(rx_pair.u_next_1.step), .round(rx_pair.u_next_1.step_round));
  reload_activity #(.NAME("u_next_1"), .COUNT(16)) next_1_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_next_1.update_local),
    .current({>>{rx_pair.u_next_1.coefficient}}), .sum({>>{rx_pair.u_next_1.tap_sum}}),
    .next({>>{rx_pair.u_next_1.tap_next}}));

  update_activity #(.NAME("u_next_2"), .WIDTH(17)) next_2_update (
    .clk(rx_pair.clk), .update(rx_pair.u_next_2.update_local),
    .increment(rx_pair.u_next_2.step), .round(rx_pair.u_next_2.step_round));
  reload_activity #(.NAME("u_next_2"), .COUNT(16)) next_2_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_next_2.update_local),
    .current({>>{rx_pair.u_next_2.coefficient}}), .sum({>>{rx_pair.u_next_2.tap_sum}}),
    .next({>>{rx_pair.u_next_2.tap_next}}));

  update_activity #(.NAME("u_next_3"), .WIDTH(17)) next_3_update (
    .clk(rx_pair.clk), .update(rx_pair.u_next_3.update_local),
    .increment(rx_pair.u_next_3.step), .round(rx_pair.u_next_3.step_round));
  reload_activity #(.NAME("u_next_3"), .COUNT(16)) next_3_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_next_3.update_local),
    .current({>>{rx_pair.u_next_3.coefficient}}), .sum({>>{rx_pair.u_next_3.tap_sum}}),
    .next({>>{rx_pair.u_next_3.tap_next}}));

  update_activity #(.NAME("u_far_echo"), .WIDTH(17)) far_echo_update (
    .clk(rx_pair.clk), .update(rx_pair.u_far_echo.update_local),
    .increment(rx_pair.u_far_echo.step), .round(rx_pair.u_far_echo.step_round));
  reload_activity #(.NAME("u_far_echo"), .COUNT(16)) far_echo_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_far_echo.update_local),
    .current({>>{rx_pair.u_far_echo.coefficient}}), .sum({>>{rx_pair.u_far_echo.tap_sum}}),
    .next({>>{rx_pair.u_far_echo.tap_next}}));

  update_activity #(.NAME("u_dfe"), .WIDTH(17)) dfe_update (
    .clk(rx_pair.clk), .update(rx_pair.u_dfe.update_local),
    .increment(rx_pair.u_dfe.step), .round(rx_pair.u_dfe.step_round));
  reload_activity #(.NAME("u_dfe"), .COUNT(9)) dfe_reload (
    .clk(rx_pair.clk), .update(rx_pair.u_dfe.update_local),
    .current({>>{rx_pair.u_dfe.coefficient}}), .sum({>>{rx_pair.u_dfe.tap_sum}}),
    .next({>>{rx_pair.u_dfe.tap_next}}));

  // echo write-back
  update_activity #(.NAME("u_echo"), .WIDTH(32)) echo_update (
    .clk(rx_pair.clk), .update(rx_pair.u_echo.update),
    .increment(rx_pair.u_echo.scaled_error), .round(1'b0));

  // echo table reads
  for (genvar g = 0; g < 4; g++) begin : lane
    echo_read_use #(.NAME($sformatf("u_echo.table_lane[%0d].u_table", g))) table_use (
      .clk(rx_pair.clk),
      .read(rx_pair.u_echo.table_lane[g].u_table.macro_read_enable),
      .snoop({>>{rx_pair.u_echo.table_lane[g].snoop_match}}),
      .forward(rx_pair.u_echo.table_lane[g].forward_match),
      .estimate_ready(rx_pair.u_echo.estimate_ready),
      .update(rx_pair.u_echo.update),
      .sweep(rx_pair.u_echo.sweep_active));
  end

endmodule

// Delay-line reads: a word read for a pair is taken only when read_known
// was set with the read, else the pair gets zeros. One byte of the word is
// used.
module delay_line_activity;

  read_use #(.NAME("u_delay_line.u_memory_low")) low_use (
    .clk(delay_line.clk), .read(delay_line.u_memory_low.macro_read_enable), .used(delay_line.read_known));
  read_use #(.NAME("u_delay_line.u_memory_high")) high_use (
    .clk(delay_line.clk), .read(delay_line.u_memory_high.macro_read_enable), .used(delay_line.read_known));

endmodule

bind viterbo_rx_tb activity_control u_activity_control ();
bind rx_pair pair_activity u_pair_activity ();
bind delay_line delay_line_activity u_delay_line_activity ();
bind sram_2p_256x32 memory_activity u_memory_activity (
  .clk(clk),
  .a_enable(u_macro.A_MEN), .a_write(u_macro.A_WEN), .a_read(u_macro.A_REN),
  .a_address(u_macro.A_ADDR), .a_data(u_macro.A_DIN), .a_mask(u_macro.A_BM),
  .b_enable(u_macro.B_MEN), .b_write(u_macro.B_WEN), .b_read(u_macro.B_REN),
  .b_address(u_macro.B_ADDR), .b_data(u_macro.B_DIN), .b_mask(u_macro.B_BM),
  .collision(collision),
  .contents(u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr)
);
