`timescale 1ns / 1ps

// Four-state reset of rx_pair alone: no output may be X or Z in or after reset
module rx_pair_reset_tb;

  localparam real PERIOD = 7.5;
  localparam int RUN_EDGES = 400;
  localparam int PORT_COUNT = 7;

  logic        clk;
  logic        rst_n;
  logic [19:0] smp_sample;
  logic [3:0]  tx_symbol;
  logic        fe_symbol;
  logic        fe_valid;
  logic        cfg_sel;
  logic        cfg_write;
  logic [8:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic [10:0] ted_error;
  logic        ted_decision;
  logic        dec_symbol;
  logic        sts_ready;
  logic        sts_fe_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  rx_pair dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_sample   (smp_sample),
    .tx_symbol    (tx_symbol),
    .fe_symbol    (fe_symbol),
    .fe_valid     (fe_valid),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .ted_error    (ted_error),
    .ted_decision (ted_decision),
    .dec_symbol   (dec_symbol),
    .sts_ready    (sts_ready),
    .sts_fe_ready (sts_fe_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string       phase_name;
  int          edge_count;
  int          samples;
  int          failing;
  logic        reported [PORT_COUNT];
  logic        checking;
  logic [22:0] source;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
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
    check_port(0, "cfg_rdata", ^cfg_rdata === 1'bx, $sformatf("%h", cfg_rdata));
    check_port(1, "ted_error", ^ted_error === 1'bx, $sformatf("%h", ted_error));
    check_port(2, "ted_decision", ^ted_decision === 1'bx, $sformatf("%b", ted_decision));
    check_port(3, "dec_symbol", ^dec_symbol === 1'bx, $sformatf("%b", dec_symbol));
    check_port(4, "sts_ready", ^sts_ready === 1'bx, $sformatf("%b", sts_ready));
    check_port(5, "sts_fe_ready", ^sts_fe_ready === 1'bx, $sformatf("%b", sts_fe_ready));
    check_port(6, "scan_out", ^scan_out === 1'bx, $sformatf("%h", scan_out));
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs();

  // defined traffic, with the far-echo window valid from edge 60 as the top would give it
  always @(negedge clk) begin
    if (!rst_n) begin
      edge_count <= -1;
    end else begin
      edge_count <= edge_count + 1;
    end
    source <= {source[21:0], source[22] ^ source[17]};
    tx_symbol <= source[3:0];
    fe_symbol <= source[7];
    fe_valid <= edge_count >= 60;
    smp_sample <= {source[19:10], ~source[9:0]};
  end

  // one config read: a single-cycle request, data from two edges later
  task automatic config_read(input logic [8:0] address);
    @(negedge clk);
    cfg_sel = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge clk);
    cfg_sel = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    samples = 0;
    failing = 0;
    checking = 1'b0;
    edge_count = -1;
    source = 23'h1C3A95;
    for (int index = 0; index < PORT_COUNT; index++)
      reported[index] = 1'b0;

    rst_n = 1'b0;
    smp_sample = '0;
    tx_symbol = '0;
    fe_symbol = 1'b0;
    fe_valid = 1'b0;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    phase_name = "in reset";
    #0.5;
    checking = 1'b1;
    check_outputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    phase_name = "after the reset";

    repeat (10) @(negedge clk);
    config_read(9'h000);
    config_read(9'h04C);
    wait (edge_count >= RUN_EDGES);
    @(negedge clk);
    checking = 1'b0;

    $display("RESET SUMMARY top rx_pair edges %0d samples %0d failing %0d", edge_count, samples, failing);
    $dumpfile("reset_state.vcd");
    $dumpvars(0, dut);
    #0.001;
    $display("RESET DONE");
    $finish;
  end

  initial begin
    #20000;
    $display("RESET FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
