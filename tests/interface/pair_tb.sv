`timescale 1ns / 1ps

// Measurements at the partition's own ports: config bus timing, the
// partition reset alone in traffic, and the meetings of config writes,
// reads and LMS updates.
module pair_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] smp_sample = '0;
  logic [3:0]  tx_symbol = '0;
  logic        fe_symbol = 1'b0;
  logic        fe_valid = 1'b0;
  logic        cfg_sel = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [15:0] cfg_rdata;
  logic [10:0] ted_error;
  logic        ted_decision;
  logic        dec_symbol;
  logic        sts_ready;
  logic        sts_fe_ready;
  logic [3:0]  scan_out;

  rx_pair dut (
    .clk(clk), .rst_n(rst_n), .smp_sample(smp_sample), .tx_symbol(tx_symbol), .fe_symbol(fe_symbol),
    .fe_valid(fe_valid), .cfg_sel(cfg_sel), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata), .ted_error(ted_error), .ted_decision(ted_decision), .dec_symbol(dec_symbol),
    .sts_ready(sts_ready), .sts_fe_ready(sts_fe_ready), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #3.75 clk = ~clk;

  int failures = 0;
  int edge_count = -1;
  task automatic fail(input string message);
    failures++;
    $display("PAIR FAIL %0.2f ns edge %0d: %s", $realtime, edge_count, message);
  endtask

  // edge 0 is the first edge that samples rst_n high
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      edge_count <= -1;
    else
      edge_count <= edge_count + 1;

  // traffic, driven after each edge
  bit traffic = 1'b1;
  always @(negedge clk) begin
    if (traffic) begin
      smp_sample <= {10'($signed($urandom % 301) - 150), 10'($signed($urandom % 301) - 150)};
      tx_symbol <= $urandom;
      fe_symbol <= $urandom;
      fe_valid <= edge_count > 40;
    end
  end

  // one request, captured at the next edge; returns that edge's number
  task automatic request(input logic write, input logic [8:0] address, input logic [15:0] data, output int captured);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge clk);
    captured = edge_count + 1;
    @(negedge clk);
    cfg_sel = 1'b0;
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // cfg_rdata after a given edge
  logic [15:0] rdata_after [0:4095];
  always @(negedge clk)
    if (edge_count >= 0 && edge_count < 4096)
      rdata_after[edge_count] = cfg_rdata;

  // echo table sweep against write-backs
  int sweep_meets = 0;
  int first_update_cycle = -1;
  int last_sweep_cycle = -1;
  int partition_cycle = -1;
  always @(posedge clk or negedge dut.reset_n)
    if (!dut.reset_n) begin
      partition_cycle <= -1;
      first_update_cycle <= -1;
    end else begin
      partition_cycle <= partition_cycle + 1;
      if (dut.sweep_active && dut.echo_update)
        sweep_meets++;
      if (dut.echo_update && first_update_cycle < 0)
        first_update_cycle <= partition_cycle + 1;
      if (dut.sweep_active)
        last_sweep_cycle <= partition_cycle + 1;
    end

  int captured;
  logic signed [15:0] before_value;
  logic signed [15:0] other_before;
  logic [15:0] value;
  logic        update_due;
  int          updates_met;

  initial begin
    repeat (3) @(negedge clk);

    // first requests after the reset ends: at edges 0 to 3
    for (int target = 0; target < 4; target++) begin
      rst_n = 1'b0;
      #20;
      @(negedge clk);
      fork
        release_reset();
        begin
          repeat (target + 1) @(negedge clk);
          cfg_sel = 1'b1;
          cfg_write = 1'b1;
          cfg_addr = 9'h00C;
          cfg_wdata = 16'h0123;
          @(negedge clk);
          cfg_sel = 1'b0;
        end
      join
      repeat (4) @(negedge clk);
      $display("FIRST write presented for edge %0d: HOLD_AFTER reads 0x%04h (%0s)", target, dut.u_control.hold_after,
               dut.u_control.hold_after == 16'h0123 ? "performed" : "dropped");
      if ((dut.u_control.hold_after == 16'h0123) != (target >= 2))
        fail("first request after reset: edges 0 and 1 must be dropped, 2 on taken");
    end

    // a request during reset
    rst_n = 1'b0;
    #20;
    request(1'b1, 9'h00C, 16'h0456, captured);
    release_reset();
    repeat (4) @(negedge clk);
    $display("IN_RESET write: HOLD_AFTER 0x%04h", dut.u_control.hold_after);
    if (dut.u_control.hold_after != 16'h1000)
      fail("a request during reset was performed");

    // write and read timing
    wait_edge(20);
    request(1'b1, 9'h004, 16'h1234, captured);
    $display("WRITE captured at edge %0d, STEP 0x%04h after edge %0d", captured, dut.u_control.step, captured);
    @(negedge clk);
    if (dut.u_control.step != 16'h1234)
      fail("STEP not written by the edge after capture");
    $display("WRITE captured at edge %0d, STEP 0x%04h after edge %0d", captured, dut.u_control.step, captured + 1);
    request(1'b0, 9'h004, 16'h0, captured);
    repeat (4) @(negedge clk);
    $display("READ captured at edge %0d: cfg_rdata 0x%04h after edge %0d, 0x%04h after edge %0d, 0x%04h after edge %0d",
             captured, rdata_after[captured + 1], captured + 1, rdata_after[captured + 2], captured + 2,
             rdata_after[captured + 4], captured + 4);
    if (rdata_after[captured + 1] == 16'h1234 || rdata_after[captured + 2] != 16'h1234 || rdata_after[captured + 4] != 16'h1234)
      fail("read data must change at edge k + 2 and hold");

    // byte address bits 1:0
    request(1'b1, 9'h005, 16'h4321, captured);
    @(negedge clk);
    request(1'b0, 9'h005, 16'h0, captured);
    repeat (3) @(negedge clk);
    $display("UNALIGNED write to 0x005: STEP 0x%04h; read of 0x005 gives 0x%04h", dut.u_control.step, rdata_after[captured + 2]);
    if (dut.u_control.step != 16'h1234 || rdata_after[captured + 2] != 0)
      fail("an address with bits 1:0 set must read 0 and ignore writes");

    // requests on consecutive edges
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 9'h000;
    @(negedge clk);
    cfg_addr = 9'h004;
    captured = edge_count;
    @(negedge clk);
    cfg_sel = 1'b0;
    repeat (4) @(negedge clk);
    $display("BACK_TO_BACK reads captured at edges %0d and %0d: cfg_rdata 0x%04h then 0x%04h", captured, captured + 1,
             rdata_after[captured + 2], rdata_after[captured + 3]);
    if (rdata_after[captured + 2] != 16'h003F || rdata_after[captured + 3] != 16'h1234)
      fail("reads on consecutive edges");

    // registers beyond FFE_TAPS and unused offsets
    for (int offset = 'h060; offset <= 'h07C; offset += 4) begin
      request(1'b1, 9'(offset), 16'h5555, captured);
      request(1'b0, 9'(offset), 16'h0, captured);
      repeat (3) @(negedge clk);
      if (rdata_after[captured + 2] != 0)
        fail($sformatf("offset 0x%03h reads 0x%04h", offset, rdata_after[captured + 2]));
    end
    $display("UNUSED offsets 0x060 to 0x07C read 0 after writes");

    // sweep and readiness from this reset
    wait_edge(300);
    $display("SWEEP last sweep cycle %0d, first echo write-back issued at partition cycle %0d, meetings %0d",
             last_sweep_cycle, first_update_cycle, sweep_meets);
    if (sweep_meets != 0 || last_sweep_cycle != 255 || first_update_cycle < 264)
      fail("sweep and write-back");

    // config write against the LMS update of the same NEXT tap
    wait_edge(400);
    updates_met = 0;
    for (int trial = 0; trial < 20; trial++) begin
      @(negedge clk);
      cfg_sel = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = 9'h100;
      cfg_wdata = 16'(16'h0200 + trial);
      @(posedge clk);
      captured = edge_count + 1;
      #0.1;
      other_before = dut.u_next_1.coefficient[1];
      @(negedge clk);
      cfg_sel = 1'b0;
      // The update of the edge after capture is due on every tap, unless its
      // rounded increment is zero, which a design may skip since it changes
      // nothing. Most trials must meet an update.
      update_due = dut.u_next_1.update_local;
      if (update_due)
        updates_met++;
      @(posedge clk);
      #0.1;
      $display("WRITE_VS_UPDATE trial %0d: update due %0d step %0d, NEXT_1_0 0x%04h (written 0x%04h), NEXT_1_1 moved by %0d",
               trial, update_due, dut.u_next_1.step, dut.u_next_1.coefficient[0], 16'(16'h0200 + trial),
               dut.u_next_1.coefficient[1] - other_before);
      if (!update_due && dut.u_next_1.coefficient[1] != other_before)
        fail("NEXT_1_1 moved at an edge where no NEXT update was due");
      if (dut.u_next_1.coefficient[0] != 16'(16'h0200 + trial))
        fail("a config write must win over the update at the same edge");
      repeat (4) @(negedge clk);
    end
    $display("WRITE_VS_UPDATE %0d of 20 writes met a NEXT update", updates_met);
    if (updates_met < 15)
      fail("fewer than 15 of 20 writes met a NEXT update");

    // read of a coefficient that the update moves at the same edge
    for (int trial = 0; trial < 10; trial++) begin
      @(negedge clk);
      cfg_sel = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = 9'h104;
      @(posedge clk);
      captured = edge_count + 1;
      #0.1;
      before_value = dut.u_next_1.coefficient[1];
      @(negedge clk);
      cfg_sel = 1'b0;
      @(posedge clk);
      #0.1;
      value = dut.u_next_1.coefficient[1];
      repeat (3) @(negedge clk);
      $display("READ_VS_UPDATE trial %0d: held after capture edge 0x%04h, after the next edge 0x%04h, read returns 0x%04h",
               trial, before_value, value, rdata_after[captured + 2]);
      if (rdata_after[captured + 2] != before_value)
        fail("a read must return the value held after its capture edge");
    end

    // write to a frozen unit
    request(1'b1, 9'h000, 16'h003B, captured);
    repeat (12) @(negedge clk);
    other_before = dut.u_next_1.coefficient[1];
    request(1'b1, 9'h108, 16'h0777, captured);
    repeat (20) @(negedge clk);
    $display("FROZEN NEXT: NEXT_1_2 0x%04h (written 0x0777), NEXT_1_1 moved by %0d over 20 cycles",
             dut.u_next_1.coefficient[2], dut.u_next_1.coefficient[1] - other_before);
    if (dut.u_next_1.coefficient[2] != 16'h0777 || dut.u_next_1.coefficient[1] != other_before)
      fail("write to a frozen unit");

    // reset alone in traffic
    wait_edge(1200);
    #2.0;
    rst_n = 1'b0;
    #0.1;
    $display("RESET_ASSERT outputs 0.1 ns after rst_n falls: cfg_rdata 0x%04h ted_error 0x%03h ted_decision %0d dec_symbol %0d sts_ready %0d sts_fe_ready %0d echo write enable %0d",
             cfg_rdata, ted_error, ted_decision, dec_symbol, sts_ready, sts_fe_ready, dut.u_echo.write_enable);
    if ({cfg_rdata, ted_error, ted_decision, dec_symbol, sts_ready, sts_fe_ready, dut.u_echo.write_enable} !== '0)
      fail("outputs must be 0 at once in reset");
    #30;
    release_reset();
    wait_edge(300);
    $display("AFTER_RESET PAIR_CTRL 0x%02h NEXT_1_2 0x%04h FFE_3 0x%04h; last sweep cycle %0d, first echo write-back at partition cycle %0d, meetings %0d",
             dut.u_control.pair_ctrl, dut.u_next_1.coefficient[2], dut.u_ffe.coefficient[3], last_sweep_cycle, first_update_cycle,
             sweep_meets);
    if (dut.u_control.pair_ctrl != 6'h3F || sweep_meets != 0 || last_sweep_cycle != 255 || first_update_cycle < 264)
      fail("restart after the partition reset");

    $display("PAIR DONE failures %0d", failures);
    $finish;
  end

endmodule
