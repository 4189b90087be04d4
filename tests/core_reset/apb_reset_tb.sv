`timescale 1ns / 1ps

// APB accesses of viterbo_rx cut by an APB reset, at its ports
module apb_reset_tb;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5652_0001;
  localparam int TIMING = 0;
  localparam int DESKEW = 1;
  localparam int READ_ID = 0;
  localparam int WRITE_TIMING = 2;
  localparam int WRITE_DESKEW = 3;
  localparam int POINTS_PER_CLOCK = 160;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int FAILURES_SHOWN = 10;
  localparam real DRIVE = 1.0;
  localparam real TIME_LIMIT = 5.0e6;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  afe_tx_symbol;
  logic [11:0] afe_phase;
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
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .afe_sample      (80'd0),
    .afe_tx_symbol   (afe_tx_symbol),
    .afe_phase       (afe_phase),
    .pcs_tx_symbol   (4'd0),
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // registers under test
  logic [11:0] register_address [2] = '{12'h004, 12'h014};
  logic [31:0] register_reset [2] = '{32'h0000_A2F1, 32'h0000_0000};
  logic [31:0] first_value [2] = '{32'h0000_3471, 32'h0000_0003};
  logic [31:0] second_value [2] = '{32'h0000_C5A1, 32'h0000_000C};
  string       register_name [2] = '{"TIMING_CTRL", "DESKEW_1"};

  // The master never writes these words, which read back as 0x5E80 and 0x9.
  logic [31:0] idle_value [2] = '{32'hFFFF_5E80, 32'hFFFF_FFF9};

  // clocks
  real apb_period = 20.0;
  real core_period = 7.5;
  real core_shift = 0.0;

  initial forever begin
    #(apb_period / 2.0);
    apb_pclk = ~apb_pclk;
  end

  // A shift lengthens one core half cycle, to move core_clk against apb_pclk.
  initial forever begin
    #(core_period / 2.0);
    if (core_shift > 0.0) begin
      #(core_shift);
      core_shift = 0.0;
    end
    core_clk = ~core_clk;
  end

  // failures
  int    failures = 0;
  int    cuts = 0;
  string point_text = "start-up";

  task automatic complain(input string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL at %0.1f ns: %s, %s", $realtime, message, point_text);
  endtask

  task automatic finish_run();
    if (failures > 0)
      $display("BENCH FAIL %0d failures", failures);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    complain("simulation time limit reached");
    finish_run();
  end

  // APB master
  bit          in_access = 1'b0;
  bit          cut;
  bit          timed_out;
  bit          error;
  int          edges;
  logic [31:0] read_value;
  logic [11:0] idle_address = 12'h014;
  logic [31:0] idle_data = 32'hFFFF_FFF9;

  task automatic drive_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = idle_address;
    apb_pwdata = idle_data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // Called at the setup edge. The bus goes idle as apb_presetn falls, or
  // DRIVE later when it falls just after edge 1.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    cut = 1'b0;
    timed_out = 1'b0;
    error = 1'b0;
    edges = 0;
    read_value = 'x;
    #(DRIVE);
    in_access = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    forever begin
      @(posedge apb_pclk or negedge apb_presetn);
      if (apb_presetn) begin
        edges++;
        if (apb_pready) begin
          error = apb_pslverr;
          read_value = apb_prdata;
          break;
        end
        if (edges >= TIMEOUT_CYCLES) begin
          timed_out = 1'b1;
          break;
        end
        if (edges == 1)
          #(DRIVE) apb_penable = 1'b1;
      end
      if (!apb_presetn) begin
        cut = 1'b1;
        break;
      end
    end
    if (!cut)
      #(DRIVE);
    in_access = 1'b0;
    drive_idle();
  endtask

  // A hung handshake spoils every later point, so the run stops there.
  task automatic check_outcome(input string name);
    if (timed_out) begin
      complain($sformatf("%s got no apb_pready in %0d cycles", name, TIMEOUT_CYCLES));
      finish_run();
    end
    if (error)
      complain($sformatf("%s ended with apb_pslverr", name));
  endtask

  // port rules
  realtime reset_fall = 0.0;

  always @(negedge apb_presetn)
    reset_fall = $realtime;

  always @(posedge apb_pclk) begin
    if (apb_pready && !in_access)
      complain("apb_pready with no access in progress");
    if (!apb_presetn && $realtime > reset_fall && (apb_pready || apb_pslverr || apb_prdata != 32'd0))
      complain("apb_pready, apb_pslverr or apb_prdata not 0 in the APB reset");
  end

  // register model
  // A cut write leaves either value in its register. The next read decides.
  logic [31:0] held [2];
  logic [31:0] other [2];
  bit          unsure [2];

  function automatic logic [31:0] next_value(input int register);
    return held[register] == first_value[register] ? second_value[register] : first_value[register];
  endfunction

  task automatic write_register(input int register, input logic [31:0] value);
    access(1'b1, register_address[register], value);
    check_outcome({"write of ", register_name[register]});
    held[register] = value;
  endtask

  task automatic check_register(input int register);
    string name;
    name = {"read of ", register_name[register]};
    access(1'b0, register_address[register], idle_data);
    check_outcome(name);
    if (unsure[register] && read_value === other[register])
      held[register] = other[register];
    unsure[register] = 1'b0;
    if (read_value !== held[register])
      complain($sformatf("%s returned 0x%08h, not 0x%08h", name, read_value, held[register]));
  endtask

  // one cut access
  task automatic cut_point(input int kind, input int target, input real offset, input real width, input int start);
    bit          write;
    int          register;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    string       kinds [4] = '{"read of ID", "read of TIMING_CTRL", "write of TIMING_CTRL", "write of DESKEW_1"};

    idle_address = register_address[target];
    idle_data = idle_value[target];
    drive_idle();
    point_text = $sformatf("%s cut %0.2f ns after edge 1 for %0.1f ns, idle bus 0x%08h to 0x%03h", kinds[kind],
                           offset, width, idle_data, idle_address);
    point_text = {point_text, $sformatf(", %0d edges to the next setup, core_clk %0.1f ns", start, core_period)};

    // settle and shift the clock phase
    core_shift = 0.29 * core_period;
    repeat (4) @(posedge core_clk);
    idle(3);

    write = kind == WRITE_TIMING || kind == WRITE_DESKEW;
    register = kind == WRITE_DESKEW ? DESKEW : TIMING;
    address = kind == READ_ID ? ID_ADDRESS : register_address[register];
    data = write ? next_value(register) : idle_data;
    expected = kind == READ_ID ? ID_VALUE : held[TIMING];

    // access and reset
    fork
      access(write, address, data);
      begin
        @(posedge apb_pclk);
        #(offset);
        apb_presetn = 1'b0;
        #(width);
        apb_presetn = 1'b1;
      end
    join

    if (!cut) begin
      check_outcome(kinds[kind]);
      if (write)
        held[register] = data;
      else if (read_value !== expected)
        complain($sformatf("%s returned 0x%08h, not 0x%08h", kinds[kind], read_value, expected));
    end else begin
      cuts++;
    end
    if (cut && write) begin
      unsure[register] = 1'b1;
      other[register] = data;
    end

    // first access after the reset
    // It reads a register other than the cut read's, so that a late
    // acknowledge of the cut access would show in its data.
    @(posedge apb_pclk);
    repeat (start) @(posedge apb_pclk);
    if (kind == READ_ID) begin
      check_register(TIMING);
    end else begin
      access(1'b0, ID_ADDRESS, idle_data);
      check_outcome("first read of ID");
      if (read_value !== ID_VALUE)
        complain($sformatf("first read of ID returned 0x%08h", read_value));
    end

    // values after the reset, and again later
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        repeat (6) @(posedge core_clk);
      idle(1);
      check_register(TIMING);
      idle(1);
      check_register(DESKEW);
    end
  endtask

  // sweep
  real core_periods [3] = '{7.5, 40.0, 100.0};
  real widths [3] = '{20.3, 31.7, 47.9};

  initial begin
    int points;
    held = register_reset;
    unsure = '{1'b0, 1'b0};
    drive_idle();

    // resets
    idle(4);
    #(DRIVE);
    apb_presetn = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    idle(12);
    for (int register = 0; register < 2; register++) begin
      idle(2);
      write_register(register, first_value[register]);
    end

    // Offsets run from just after edge 1 to past the end of the access.
    points = 0;
    foreach (core_periods[clock]) begin
      real last_offset;
      core_period = core_periods[clock];
      last_offset = 4.0 * core_period + 3.0 * apb_period;
      for (int step = 0; step < POINTS_PER_CLOCK; step++) begin
        cut_point(step % 4, (step / 4) % 2, 0.4 + last_offset * step / POINTS_PER_CLOCK, widths[step % 3],
                  (step / 8) % 4);
        points++;
      end
    end

    point_text = "end";
    $display("apb_reset: %0d points, %0d accesses cut, %0d failures", points, cuts, failures);
    finish_run();
  end

endmodule
