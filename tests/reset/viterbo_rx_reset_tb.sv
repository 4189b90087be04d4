`timescale 1ns / 1ps

// Four-state reset of viterbo_rx: no output may be X or Z in or after reset
module viterbo_rx_reset_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real APB_PERIOD = 20.0;
  localparam int RUN_EDGES = 400;
  localparam int PORT_COUNT = 9;

  logic        core_clk;
  logic        core_rst_n;
  logic [79:0] afe_sample;
  logic [3:0]  afe_tx_symbol;
  logic [11:0] afe_phase;
  logic [3:0]  pcs_tx_symbol;
  logic [3:0]  pcs_rx_decision;
  logic        pcs_rx_valid;
  logic [7:0]  pcs_pair_status;
  logic        apb_pclk;
  logic        apb_presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  viterbo_rx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .afe_sample      (afe_sample),
    .afe_tx_symbol   (afe_tx_symbol),
    .afe_phase       (afe_phase),
    .pcs_tx_symbol   (pcs_tx_symbol),
    .pcs_rx_decision (pcs_rx_decision),
    .pcs_rx_valid    (pcs_rx_valid),
    .pcs_pair_status (pcs_pair_status),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  string   phase_name;
  int      edge_count;
  int      samples;
  int      failing;
  logic    reported [PORT_COUNT];
  logic    checking;
  logic [22:0] source;

  // clocks, APB off the core grid
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // port check, once per port
  task automatic check_port(input int index, input string name, input logic unknown, input string text);
    if (unknown && !reported[index]) begin
      reported[index] = 1'b1;
      failing++;
      $display("RESET FAIL %s is %s at %0.1f ns (%s)", name, text, $realtime, phase_name);
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_port(0, "afe_tx_symbol", ^afe_tx_symbol === 1'bx, $sformatf("%b", afe_tx_symbol));
    check_port(1, "afe_phase", ^afe_phase === 1'bx, $sformatf("%b", afe_phase));
    check_port(2, "pcs_rx_decision", ^pcs_rx_decision === 1'bx, $sformatf("%b", pcs_rx_decision));
    check_port(3, "pcs_rx_valid", ^pcs_rx_valid === 1'bx, $sformatf("%b", pcs_rx_valid));
    check_port(4, "pcs_pair_status", ^pcs_pair_status === 1'bx, $sformatf("%b", pcs_pair_status));
    check_port(5, "apb_prdata", ^apb_prdata === 1'bx, $sformatf("%h", apb_prdata));
    check_port(6, "apb_pready", ^apb_pready === 1'bx, $sformatf("%b", apb_pready));
    check_port(7, "apb_pslverr", ^apb_pslverr === 1'bx, $sformatf("%b", apb_pslverr));
    check_port(8, "scan_out", ^scan_out === 1'bx, $sformatf("%h", scan_out));
  endtask

  // every output on both clocks' falling edges, away from the rising edges that change it
  always @(negedge core_clk)
    if (checking)
      check_outputs();

  always @(negedge apb_pclk)
    if (checking)
      check_outputs();

  // defined but moving traffic, so that the echo tables and the delay line see many addresses
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      edge_count <= -1;
    end else begin
      edge_count <= edge_count + 1;
    end
    source <= {source[21:0], source[22] ^ source[17]};
    pcs_tx_symbol <= source[3:0];
    afe_sample <= {4{source[19:10], ~source[9:0]}};
  end

  task automatic apb_read(input logic [11:0] address);
    int cycles;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 40);
    if (apb_pready !== 1'b1) begin
      failing++;
      $display("RESET FAIL no apb_pready for a read of 0x%03h (%s)", address, phase_name);
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    samples = 0;
    failing = 0;
    checking = 1'b0;
    edge_count = -1;
    source = 23'h2A5F3C;
    for (int index = 0; index < PORT_COUNT; index++)
      reported[index] = 1'b0;

    // both resets asserted with every input defined
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    afe_sample = '0;
    pcs_tx_symbol = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    phase_name = "in reset";
    #0.5;
    check_outputs();
    checking = 1'b1;
    repeat (4) @(negedge apb_pclk);

    // APB reset released first, then the core
    apb_presetn = 1'b1;
    phase_name = "APB out of reset, core in reset";
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    phase_name = "after the core reset";

    // a top and a partition read once the core takes requests, then traffic
    repeat (10) @(negedge apb_pclk);
    apb_read(12'h000);
    apb_read(12'h800);
    wait (edge_count >= RUN_EDGES);
    @(negedge core_clk);
    checking = 1'b0;

    $display("RESET SUMMARY top viterbo_rx edges %0d samples %0d failing %0d", edge_count, samples, failing);
    $dumpfile("reset_state.vcd");
    $dumpvars(0, dut);
    #0.001;
    $display("RESET DONE");
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("RESET FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
