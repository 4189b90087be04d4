`timescale 1ns / 1ps

// Measurements at the top-level ports: APB timing, core and APB reset
// windows, far-echo delay change in traffic.
module top_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [79:0] afe_sample = '0;
  logic [3:0]  afe_tx_symbol;
  logic [11:0] afe_phase;
  logic [3:0]  pcs_tx_symbol = '0;
  logic [3:0]  pcs_rx_decision;
  logic        pcs_rx_valid;
  logic [7:0]  pcs_pair_status;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] scan_out;

  viterbo_rx dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .afe_sample(afe_sample),
    .afe_tx_symbol(afe_tx_symbol), .afe_phase(afe_phase), .pcs_tx_symbol(pcs_tx_symbol),
    .pcs_rx_decision(pcs_rx_decision), .pcs_rx_valid(pcs_rx_valid), .pcs_pair_status(pcs_pair_status),
    .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(20'd0), .scan_out(scan_out)
  );

  real apb_offset = 3.1;
  int failures = 0;
  task automatic fail(input string message);
    failures++;
    $display("TOP FAIL %0.2f ns: %s", $realtime, message);
  endtask
  string test_name = "timing";

  always #3.75 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("apb_offset=%f", apb_offset));
    void'($value$plusargs("test=%s", test_name));
    #(apb_offset);
    forever #10 apb_pclk = ~apb_pclk;
  end

  // core edges since core_rst_n was last sampled high, edge 0 first
  int core_edge = -1;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_edge <= -1;
    else
      core_edge <= core_edge + 1;

  int apb_edge = 0;
  always @(posedge apb_pclk)
    apb_edge <= apb_edge + 1;

  // register block performs
  realtime perform_time = -1.0;
  always @(posedge core_clk)
    if (dut.u_register_block.state == 3'd2)
      perform_time = $realtime;

  // APB master: outputs change 0.5 ns after a rising edge
  int          last_edges;
  logic        last_error;
  logic [31:0] last_rdata;
  logic        last_cut;
  realtime     last_setup_time;
  realtime     last_end_time;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input int idle);
    int edges;
    repeat (idle) @(posedge apb_pclk);
    #0.5;
    edges = 0;
    last_setup_time = $realtime - 0.5;
    last_cut = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    edges = 1;
    #0.5 apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk or negedge apb_presetn);
      edges++;
      if (!apb_presetn) begin
        last_cut = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      if (edges > 200) begin
        fail("no PREADY");
        $finish;
      end
    end
    last_end_time = $realtime;
    last_edges = edges;
    last_error = apb_pslverr;
    last_rdata = apb_prdata;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic start();
    repeat (3) @(posedge apb_pclk);
    #1 apb_presetn = 1'b1;
    #7 core_rst_n = 1'b1;
    repeat (12) @(posedge apb_pclk);
  endtask

  // transmit stream
  bit traffic = 1'b0;
  always @(posedge core_clk) begin
    #1 pcs_tx_symbol <= traffic ? 4'($urandom) : 4'd0;
  end

  // timing of each kind of access, with one idle cycle and back to back
  task automatic run_timing();
    int counts [4][4][64];
    real lag_min [4][4][64];
    real lag_max [4][4][64];
    real lag;
    string kinds [4] = '{"top_read", "top_write", "pair_read", "pair_write"};
    logic [11:0] addresses [4] = '{12'h010, 12'h014, 12'h804, 12'hA0C};
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        for (int j = 0; j < 64; j++) begin
          counts[i][d][j] = 0;
          lag_min[i][d][j] = 100.0;
          lag_max[i][d][j] = -1.0;
        end
    start();
    for (int round = 0; round < 30; round++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int idle = 0; idle < 4; idle++) begin
          access(1'b0, 12'h000, 0, 2 + $urandom % 3);
          access(kind % 2, addresses[kind], 32'(round + idle + 1), idle);
          // time from the edge that samples PSEL to the next core edge
          lag = 3.75 - (last_setup_time + 20.0 - 3.75 * $floor((last_setup_time + 20.0) / 3.75) ) ;
          lag = (last_setup_time + 20.0) - 3.75;
          lag = 7.5 - (lag - 7.5 * $floor(lag / 7.5));
          counts[kind][idle][last_edges]++;
          if (lag < lag_min[kind][idle][last_edges]) lag_min[kind][idle][last_edges] = lag;
          if (lag > lag_max[kind][idle][last_edges]) lag_max[kind][idle][last_edges] = lag;
        end
      end
    end
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        for (int j = 0; j < 64; j++)
          if (counts[i][d][j] > 0)
            $display("TIMING offset %0.2f %s idle %0d completes at edge %0d: %0d times, core edge %0.2f to %0.2f ns after the PSEL sample",
                     apb_offset, kinds[i], d, j, counts[i][d][j], lag_min[i][d][j], lag_max[i][d][j]);
    // stated counts: top 6 from two idle cycles, partition 8 or 9 from one, at most two more back to back
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        for (int j = 0; j < 64; j++)
          if (counts[i][d][j] > 0) begin
            if (i < 2 && d >= 2 && j != 6) fail($sformatf("%s idle %0d took %0d edges", kinds[i], d, j));
            if (i < 2 && (j < 6 || j > 8)) fail($sformatf("%s idle %0d took %0d edges", kinds[i], d, j));
            if (i >= 2 && d >= 1 && (j < 8 || j > 9)) fail($sformatf("%s idle %0d took %0d edges", kinds[i], d, j));
            if (i >= 2 && (j < 8 || j > 10)) fail($sformatf("%s idle %0d took %0d edges", kinds[i], d, j));
          end

    // an access during a core reset
    #3 core_rst_n = 1'b0;
    repeat (4) @(posedge apb_pclk);
    access(1'b1, 12'h014, 32'h5, 1);
    $display("TIMING offset %0.2f error_in_reset completes at edge %0d, PSLVERR %0d", apb_offset, last_edges, last_error);
    if (last_edges != 2 || !last_error)
      fail("an access in core reset must end at edge 2 with PSLVERR");
  endtask

  // core reset across a write of DESKEW_1 at every phase
  task automatic run_core_reset();
    realtime reset_fall;
    realtime reset_rise;
    realtime reset_width;
    realtime shift;
    logic [31:0] value;
    start();
    for (int width_cycles = 1; width_cycles <= 6; width_cycles += 5) begin
      for (int step = 0; step < 160; step++) begin
        value = 32'(step % 15 + 1);
        reset_width = real'(width_cycles) * 7.5 + 0.37;
        shift = -260.0 + real'(step) * 2.3;
        perform_time = -1.0;
        fork
          begin
            repeat (20) @(posedge apb_pclk);
            access(1'b1, 12'h014, value, 0);
          end
          begin
            @(posedge apb_pclk);
            #(20.0 * 20.0 + 0.5 + shift);
            core_rst_n = 1'b0;
            reset_fall = $realtime;
            #(reset_width);
            core_rst_n = 1'b1;
            reset_rise = $realtime;
          end
        join
        begin
          realtime setup;
          realtime finish;
          logic error;
          realtime performed;
          setup = last_setup_time;
          finish = last_end_time;
          error = last_error;
          performed = perform_time;
          repeat (12) @(posedge apb_pclk);
          access(1'b0, 12'h014, 0, 1);
          while (last_error) access(1'b0, 12'h014, 0, 1);
          // contract: PSLVERR when the reset overlaps the setup phase to four cycles before the end,
          // none when it ended five cycles before the setup phase or began after the end
          if (reset_rise > setup && reset_fall < finish - 80.0 - 0.5 && !error)
            fail("overlapping core reset without PSLVERR");
          if ((reset_rise < setup - 100.0 - 0.5 || reset_fall > finish + 0.5) && error)
            fail("PSLVERR with the core reset outside the access");
          if (error && performed > reset_rise)
            fail("an access with PSLVERR was performed after the reset");
          if (last_rdata == value && (error || reset_rise > setup))
            fail("the new value survived a reset that was not before the access");
          $display("CORE_RESET width %0d fall-setup %0.2f rise-setup %0.2f end-fall %0.2f : PSLVERR %0d value %0s performed %0s",
                   width_cycles, (reset_fall - setup) / 20.0, (reset_rise - setup) / 20.0, (finish - reset_fall) / 20.0, error,
                   last_rdata == value ? "new" : (last_rdata == 0 ? "reset" : "other"),
                   performed < 0 ? "no" : (performed < reset_fall ? "before" : (performed > reset_rise ? "after" : "during")));
        end
      end
    end
  endtask

  // APB reset across a write of DESKEW_2, then the first access after it
  task automatic run_apb_reset();
    realtime shift;
    realtime width;
    logic [31:0] old_value;
    logic [31:0] value;
    start();
    old_value = 0;
    for (int step = 0; step < 120; step++) begin
      value = 32'((old_value + 1 + step % 7) % 16);
      width = (step % 3 == 0) ? 3.7 : ((step % 3 == 1) ? 21.3 : 47.9);
      shift = -40.0 + real'(step) * 2.9;
      perform_time = -1.0;
      fork
        begin
          repeat (10) @(posedge apb_pclk);
          access(1'b1, 12'h018, value, 0);
        end
        begin
          @(posedge apb_pclk);
          #(10.0 * 20.0 + 0.5 + shift);
          apb_presetn = 1'b0;
          #(width);
          apb_presetn = 1'b1;
        end
      join
      begin
        logic cut;
        logic [31:0] readback;
        int first_edges;
        cut = last_cut;
        // first access at once after the reset ends, a write of DESKEW_3
        if (cut) begin
          wait (apb_presetn);
        end
        access(1'b1, 12'h01C, 32'(step % 16), 0);
        first_edges = last_edges;
        access(1'b0, 12'h01C, 0, 1);
        if (last_rdata != 32'(step % 16) || last_error)
          fail("first write after APB reset lost");
        access(1'b0, 12'h018, 0, 1);
        readback = last_rdata;
        if (readback != value && readback != old_value)
          fail("a cut write left another value");
        $display("APB_RESET step %0d width %0.1f cut %0d outcome %0s first access %0d edges",
                 step, width, cut, readback == value ? "new" : (readback == old_value ? "old" : "OTHER"), first_edges);
        old_value = readback;
      end
    end
  endtask

  // APB reset across a partition write, then a read of the same register at once
  task automatic run_apb_reset_pair();
    realtime shift;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] first_read;
    int cut_count;
    int new_count;
    int late;
    start();
    old_value = 32'h6A86;
    cut_count = 0;
    new_count = 0;
    late = 0;
    for (int step = 0; step < 90; step++) begin
      value = 32'h1000 + 32'(step);
      shift = -30.0 + real'(step) * 2.3;
      fork
        begin
          repeat (10) @(posedge apb_pclk);
          access(1'b1, 12'hA04, value, 0);
        end
        begin
          @(posedge apb_pclk);
          #(10.0 * 20.0 + 0.5 + shift);
          apb_presetn = 1'b0;
          #(3.7 + (step % 3) * 17.0);
          apb_presetn = 1'b1;
        end
      join
      begin
        logic cut;
        cut = last_cut;
        if (cut) begin
          wait (apb_presetn);
        end
        access(1'b0, 12'hA04, 0, 0);
        first_read = last_rdata;
        repeat (30) @(posedge apb_pclk);
        access(1'b0, 12'hA04, 0, 1);
        if (last_rdata != first_read) late++;
        if (first_read != value && first_read != old_value)
          fail($sformatf("partition register holds 0x%08h", first_read));
        if (cut) cut_count++;
        if (cut && first_read == value) new_count++;
        old_value = last_rdata;
      end
    end
    $display("APB_RESET_PAIR cut writes %0d, performed %0d, value changed after the first read %0d times", cut_count, new_count, late);
    if (late != 0 || cut_count == 0)
      fail("a cut partition write landed after the next access");

    // addresses without a register
    access(1'b1, 12'h03C, 32'hFFFF_FFFF, 2);
    access(1'b0, 12'h03C, 0, 2);
    $display("UNMAPPED top 0x03C: PSLVERR %0d, reads 0x%08h, %0d edges", last_error, last_rdata, last_edges);
    access(1'b0, 12'h400, 0, 2);
    $display("UNMAPPED top 0x400: PSLVERR %0d, reads 0x%08h, %0d edges", last_error, last_rdata, last_edges);
    access(1'b1, 12'hBFC, 32'hFFFF_FFFF, 2);
    access(1'b0, 12'hBFC, 0, 2);
    $display("UNMAPPED pair 0xBFC: PSLVERR %0d, reads 0x%08h, %0d edges", last_error, last_rdata, last_edges);
    access(1'b1, 12'h024, 32'h0000_0005, 2);
    access(1'b0, 12'h024, 0, 2);
    $display("FE_DELAY_1 written 5 reads %0d", last_rdata);
    access(1'b1, 12'h024, 32'h0000_0FFF, 2);
    access(1'b0, 12'h024, 0, 2);
    $display("FE_DELAY_1 written 4095 reads %0d", last_rdata);
    access(1'b1, 12'h024, 32'h0001_0064, 2);
    access(1'b0, 12'h024, 0, 2);
    $display("FE_DELAY_1 written 0x10064 reads %0d", last_rdata);
    access(1'b1, 12'h004, 32'hFFFF_FFFF, 2);
    access(1'b0, 12'h004, 0, 2);
    $display("TIMING_CTRL written all ones reads 0x%08h", last_rdata);
  endtask

  // far-echo delay writes in traffic, watched at each partition's pins
  logic [3:0] b_history [0:65535];
  int         fe_write_edge [4];
  int         fe_delay_now [4];
  int         last_wrong [4];
  int         valid_low_last [4];
  int         valid_high_first [4];

  always @(posedge core_clk) begin
    if (core_rst_n && traffic && core_edge >= 0) begin
      int k;
      logic [3:0] b;
      logic [3:0] f;
      logic [3:0] v;
      k = core_edge + 1;
      b = {dut.u_pair_d.tx_symbol[0], dut.u_pair_c.tx_symbol[0], dut.u_pair_b.tx_symbol[0], dut.u_pair_a.tx_symbol[0]};
      f = {dut.u_pair_d.fe_symbol, dut.u_pair_c.fe_symbol, dut.u_pair_b.fe_symbol, dut.u_pair_a.fe_symbol};
      v = {dut.u_pair_d.fe_valid, dut.u_pair_c.fe_valid, dut.u_pair_b.fe_valid, dut.u_pair_a.fe_valid};
      b_history[k] = b;
      for (int p = 0; p < 4; p++) begin
        if (dut.u_register_block.fe_delay[12*p +: 12] != 12'(fe_delay_now[p])) begin
          fe_delay_now[p] = dut.u_register_block.fe_delay[12*p +: 12];
          fe_write_edge[p] = k;
          last_wrong[p] = -1;
          valid_low_last[p] = -1;
        end
        if (k - fe_delay_now[p] >= 0 && f[p] !== b_history[k - fe_delay_now[p]][p] && k >= fe_delay_now[p] + 12)
          last_wrong[p] = k;
        if (!v[p]) begin
          valid_low_last[p] = k;
        end
      end
    end
  end

  task automatic run_fe_delay();
    for (int p = 0; p < 4; p++) begin
      fe_delay_now[p] = 32;
      fe_write_edge[p] = 0;
      last_wrong[p] = -1;
    end
    start();
    wait (core_edge == 700);
    for (int p = 0; p < 4; p++) begin
      $display("FE_STEADY pair %0d delay 32: last k with v low %0d (D + %0d), last wrong f %0d", p, valid_low_last[p],
               valid_low_last[p] - 32, last_wrong[p]);
      if (valid_low_last[p] != 32 + 26 || last_wrong[p] != -1)
        fail("far-echo symbol or valid from reset");
    end
    for (int trial = 0; trial < 40; trial++) begin
      int p;
      int value;
      p = trial % 4;
      value = 32 + ($urandom % (trial < 8 ? 600 : 3969));
      access(1'b1, 12'h020 + 12'(4 * p), 32'(value), 1);
      repeat (70) @(posedge core_clk);
      $display("FE_CHANGE edge %0d pair %0d delay %0d: last wrong f at write + %0d, v low until write + %0d",
               fe_write_edge[p], p, fe_delay_now[p], last_wrong[p] < 0 ? -1 : last_wrong[p] - fe_write_edge[p],
               valid_low_last[p] < fe_write_edge[p] ? -1 : valid_low_last[p] - fe_write_edge[p]);
      if (last_wrong[p] - fe_write_edge[p] > 23)
        fail("far-echo symbols wrong later than 24 edges after the write");
      if (trial == 19) begin
        wait (core_edge > 4200);
      end
    end
  endtask

  initial begin
    #1;
    if (test_name == "timing")
      run_timing();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "apb_reset")
      run_apb_reset();
    else if (test_name == "apb_reset_pair")
      run_apb_reset_pair();
    else if (test_name == "fe_delay") begin
      traffic = 1'b1;
      run_fe_delay();
    end else
      $display("TOP FAIL unknown test %s", test_name);
    $display("TOP DONE %s failures %0d", test_name, failures);
    $finish;
  end

endmodule
