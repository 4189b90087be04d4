`timescale 1ns / 1ps

// Far-echo delay line alone: collisions over every delay and the
// transition after a delay change.
module delay_line_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  east_symbol = '0;
  logic [47:0] delay;
  logic [3:0]  fe_symbol;
  logic [3:0]  fe_valid;

  delay_line dut (
    .clk(clk),
    .rst_n(rst_n),
    .east_symbol(east_symbol),
    .delay(delay),
    .fe_symbol(fe_symbol),
    .fe_valid(fe_valid)
  );

  always #3.75 clk = ~clk;

  localparam int DEPTH = 65536;
  logic [3:0] east_after [DEPTH];
  int edge_count = 0;
  int current_delay [4];
  int change_edge [4];
  int collisions = 0;
  int checked = 0;
  int wrong_steady = 0;
  int last_wrong [4];
  int valid_low_after_change [4];
  int valid_seen_low [4];
  bit steady_check = 1'b0;
  int mode_seed = 1;

  // edge counter, collision monitor
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
    end
    if (dut.u_memory_low.collision || dut.u_memory_high.collision) begin
      collisions++;
    end
  end

  // sample outputs after each edge
  always @(negedge clk) begin
    int j;
    j = edge_count;
    east_after[j % DEPTH] = east_symbol;
    for (int p = 0; p < 4; p++) begin
      if (j - current_delay[p] >= 2 && j > change_edge[p]) begin
        if (fe_symbol[p] !== east_after[(j - current_delay[p]) % DEPTH][p]) begin
          last_wrong[p] = j;
          if (steady_check && j > change_edge[p] + 40) begin
            wrong_steady++;
          end
        end
      end
      if (j > change_edge[p] && !fe_valid[p]) begin
        valid_seen_low[p] = 1;
        valid_low_after_change[p] = j;
      end
      checked++;
    end
  end

  // new symbol after every edge
  always @(posedge clk) begin
    #1;
    east_symbol <= $urandom;
  end

  task automatic set_delay(input int p, input int value);
    current_delay[p] = value;
    delay[12*p +: 12] = 12'(value);
    change_edge[p] = edge_count;
    last_wrong[p] = -1;
    valid_seen_low[p] = 0;
  endtask

  int old_delay [4];
  int longest_wrong = 0;
  int failures = 0;
  int new_delay [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      current_delay[p] = 32;
      change_edge[p] = 0;
      last_wrong[p] = -1;
    end
    delay = {4{12'd32}};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // far-echo valid after a change before the count wraps
    repeat (600) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      old_delay[p] = current_delay[p];
    end
    set_delay(0, 100);
    set_delay(1, 580);
    set_delay(2, 2000);
    set_delay(3, 4000);
    repeat (80) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      $display("VALID count %0d pair %0d from %0d to %0d: valid low after change %0d, last low j-w %0d",
               change_edge[p], p, old_delay[p], current_delay[p], valid_seen_low[p],
               valid_seen_low[p] ? valid_low_after_change[p] - change_edge[p] : -1);
    end
    wait (edge_count > 4100);
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      $display("VALID_LATER edge %0d pair %0d delay %0d: last low j %0d (delay + %0d)", edge_count, p, current_delay[p],
               valid_low_after_change[p], valid_low_after_change[p] - current_delay[p]);
      if (p > 0 && valid_low_after_change[p] - current_delay[p] != 23) begin
        failures++;
        $display("DELAY FAIL far-echo valid of pair %0d", p);
      end
    end

    // run past the wrap
    repeat (200) @(negedge clk);
    $display("WRAPPED %0d at edge %0d", dut.wrapped, edge_count);
    for (int trial = 0; trial < 600; trial++) begin
      for (int p = 0; p < 4; p++) begin
        old_delay[p] = current_delay[p];
        new_delay[p] = 32 + ($urandom % 3969);
        set_delay(p, new_delay[p]);
      end
      repeat (48 + trial % 8) @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        if (last_wrong[p] - change_edge[p] > longest_wrong)
          longest_wrong = last_wrong[p] - change_edge[p];
        $display("CHANGE_WRAPPED phase %0d pair %0d from %0d to %0d: last wrong j-w = %0d, valid low after change %0d",
                 change_edge[p] % 8, p, old_delay[p], new_delay[p],
                 last_wrong[p] < 0 ? -1 : last_wrong[p] - change_edge[p], valid_seen_low[p]);
      end
    end

    // every delay from 32 to 4000, four at a time, after the wrap
    steady_check = 1'b1;
    for (int value = 32; value <= 4000; value += 4) begin
      for (int p = 0; p < 4; p++) begin
        set_delay(p, (value + p > 4000) ? 4000 : value + p);
      end
      repeat (56) @(negedge clk);
    end
    $display("SWEEP delays 32 to 4000: collisions %0d, wrong symbols more than 40 edges after a change %0d, checks %0d",
             collisions, wrong_steady, checked);
    $display("LONGEST wrong symbol after a change: %0d edges", longest_wrong);
    if (collisions != 0 || wrong_steady != 0 || longest_wrong > 22) begin
      failures++;
      $display("DELAY FAIL collisions %0d, wrong symbols %0d, longest transition %0d", collisions, wrong_steady, longest_wrong);
    end
    $display("DELAY DONE failures %0d", failures);
    $finish;
  end

endmodule
