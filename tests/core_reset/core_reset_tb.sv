`timescale 1ns / 1ps

// APB accesses of viterbo_rx across a core reset, at its ports
module core_reset_tb;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5652_0001;
  localparam logic [11:0] TIMING_ADDRESS = 12'h004;
  localparam logic [31:0] TIMING_RESET = 32'h0000_A2F1;
  localparam logic [31:0] TIMING_WRITTEN = 32'h0000_3471;
  localparam logic [11:0] DESKEW_ADDRESS = 12'h014;
  localparam logic [11:0] STEP_ADDRESS = 12'h804;
  localparam logic [31:0] STEP_RESET = 32'h0000_6A86;
  localparam logic [31:0] STEP_WRITTEN = 32'h0000_5973;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int MESSAGES_SHOWN = 25;
  localparam real DRIVE = 1.0;
  localparam real MARGIN = 0.5;
  localparam real NEVER = 1.0e15;
  localparam real TIME_LIMIT = 1.0e8;
  localparam real RATED_CORE_PERIOD = 7.5;
  localparam real RATED_APB_PERIOD = 20.0;
  localparam int APB_RESET_EXTRA_WAIT_STATES = 5;

  localparam int TIMEOUT = 0;
  localparam int WRONG_DATA = 1;
  localparam int LATE = 2;
  localparam int MISSING_ERROR = 3;
  localparam int SPURIOUS_ERROR = 4;
  localparam int PROTOCOL = 5;
  localparam int KINDS = 6;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  afe_tx_symbol;
  logic [11:0] afe_phase;
  logic [3:0]  pcs_rx_decision;
  logic        pcs_rx_valid;
  logic [7:0]  pcs_pair_status;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn;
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

  // clocks
  real core_period = 7.5;
  real apb_period = 20.0;
  real apb_stretch = 0.0;
  bit  core_running = 1'b1;

  // A stopped core_clk finishes its high phase and then stays low.
  initial forever begin
    #(core_period / 2.0);
    if (core_running || core_clk)
      core_clk = ~core_clk;
  end

  // A stretch lengthens one half cycle once, to move apb_pclk against core_clk.
  // It is read at the end of the half cycle, because a stretch set at an edge
  // would otherwise be cleared before it takes effect.
  initial forever begin
    #(apb_period / 2.0);
    if (apb_stretch > 0.0) begin
      #(apb_stretch);
      apb_stretch = 0.0;
    end
    apb_pclk = ~apb_pclk;
  end

  // apb_pclk edge at a set delay after core_clk
  realtime core_edge_time = 0.0;
  always @(posedge core_clk)
    core_edge_time = $realtime;

  function automatic int core_phase();
    return int'(($realtime - core_edge_time) * 1000.0);
  endfunction

  task automatic align_apb(input real phase);
    real position;
    @(posedge apb_pclk);
    position = $realtime + apb_period - core_edge_time;
    position = phase - position + core_period * $ceil(position / core_period);
    apb_stretch = position - core_period * $floor(position / core_period);
    @(posedge apb_pclk);
  endtask

  // reset events
  realtime fall_time = 0.0;
  realtime rise_time = NEVER;
  bit      stopped_at_rise = 1'b0;
  realtime apb_fall_time = 0.0;
  realtime core_release = NEVER;
  realtime apb_release = NEVER;
  bit      core_pending = 1'b1;
  bit      apb_pending = 1'b1;

  always @(negedge core_rst_n) begin
    fall_time = $realtime;
    core_pending = 1'b1;
    core_release = NEVER;
  end

  always @(posedge core_rst_n) begin
    rise_time = $realtime;
    stopped_at_rise = !core_running;
  end

  always @(negedge apb_presetn) begin
    apb_fall_time = $realtime;
    apb_pending = 1'b1;
    apb_release = NEVER;
  end

  // first edge of each clock that samples its reset high
  always @(posedge core_clk)
    if (core_pending && core_rst_n) begin
      core_pending = 1'b0;
      core_release = $realtime;
    end

  always @(posedge apb_pclk)
    if (apb_pending && apb_presetn) begin
      apb_pending = 1'b0;
      apb_release = $realtime;
    end

  function automatic bit rated_clocks();
    return core_period == RATED_CORE_PERIOD && apb_period == RATED_APB_PERIOD;
  endfunction

  // End of the error window after the later of the two releases. A core
  // release counts from the rise of core_rst_n, or from the first core_clk
  // edge after it when that clock was stopped.
  function automatic realtime settle_time();
    realtime later;
    realtime window;
    if (core_pending || apb_pending)
      return NEVER;
    later = stopped_at_rise ? core_release : rise_time;
    if (apb_release > later)
      later = apb_release;
    window = 7.0 * apb_period;
    if (!rated_clocks())
      window += 5.0 * core_period;
    return later + window + MARGIN;
  endfunction

  // failures
  int case_number = 0;
  int accesses = 0;
  int failures = 0;
  int kind_count [KINDS];
  string case_name = "";

  task automatic complain(input int kind, input string message);
    failures++;
    kind_count[kind]++;
    if (failures <= MESSAGES_SHOWN)
      $display("CORE RESET FAIL case %0d at %0.1f ns: %s", case_number, $realtime, message);
  endtask

  // APB master
  bit          busy = 1'b0;
  bit          last_write;
  logic [11:0] last_address;
  realtime     last_setup;
  int          last_phase;
  realtime     last_finish;
  int          last_edges;
  bit          last_error;
  bit          last_timed_out;
  bit          last_cut;
  logic [31:0] last_data;

  // Called at the setup edge. Outputs change DRIVE after an edge, and with
  // keep set the task returns at the edge that ends the access, so that the
  // next access follows with no idle cycle.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit keep);
    last_setup = $realtime;
    last_phase = core_phase();
    last_write = write;
    last_address = address;
    last_timed_out = 1'b0;
    last_cut = 1'b0;
    last_error = 1'b0;
    last_data = 'x;
    last_edges = 0;
    #(DRIVE);
    busy = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    forever begin
      @(posedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        last_cut = 1'b1;
        break;
      end
      last_edges++;
      if (apb_pready) begin
        last_error = apb_pslverr;
        last_data = apb_prdata;
        break;
      end
      if (last_edges >= TIMEOUT_CYCLES) begin
        last_timed_out = 1'b1;
        break;
      end
      if (last_edges == 1)
        #(DRIVE) apb_penable = 1'b1;
    end
    last_finish = $realtime;
    accesses++;
    if (!keep || last_cut || last_timed_out) begin
      #(DRIVE);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      busy = 1'b0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // port rules of apb_pready, apb_pslverr and the APB reset
  bit ready_before = 1'b0;
  always @(posedge apb_pclk) begin
    if (!apb_presetn && $realtime > apb_fall_time) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
        complain(PROTOCOL, $sformatf("apb_pready %b, apb_pslverr %b, apb_prdata 0x%08h in the APB reset",
                                     apb_pready, apb_pslverr, apb_prdata));
    end else if (apb_presetn) begin
      if (apb_pready && !busy)
        complain(PROTOCOL, "apb_pready outside an access");
      if (apb_pready && ready_before)
        complain(PROTOCOL, "apb_pready high for two cycles");
      if (apb_pslverr && !apb_pready)
        complain(PROTOCOL, "apb_pslverr without apb_pready");
    end
    ready_before = apb_pready && apb_presetn;
  end

  function automatic string relative(input realtime moment);
    if (moment >= NEVER)
      return "none";
    return $sformatf("%0.1f", moment - last_setup);
  endfunction

  function automatic string access_text();
    string kind;
    kind = last_write ? "write" : "read";
    return $sformatf("%s 0x%03h with setup edge at %0.1f ns ended at edge %0d, apb_pslverr %0d, apb_prdata 0x%08h",
                     kind, last_address, last_setup, last_edges, last_error, last_data);
  endfunction

  function automatic string describe();
    string reset_text;
    reset_text = $sformatf("core_rst_n fell at %s ns and the core saw its release at %s ns from the setup edge",
                           relative(fall_time), relative(core_release));
    return $sformatf("%s, %s (core_clk %0.1f ns, apb_pclk %0.1f ns)", access_text(), reset_text, core_period,
                     apb_period);
  endfunction

  function automatic string apb_reset_text();
    return $sformatf("apb_presetn fell at %s ns and the slave saw its release at %s ns from the setup edge",
                     relative(apb_fall_time), relative(apb_release));
  endfunction

  function automatic string describe_apb_reset();
    return $sformatf("%s, %s (core_clk %0.1f ns, apb_pclk %0.1f ns)", access_text(), apb_reset_text(), core_period,
                     apb_period);
  endfunction

  // Releases both resets with both clocks running, so that a stuck
  // handshake does not spoil the points after it.
  task automatic recover();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 1'b0;
    core_running = 1'b1;
    apb_presetn = 1'b0;
    core_rst_n = 1'b0;
    #(4.0 * core_period + 4.0 * apb_period);
    apb_presetn = 1'b1;
    #(1.3);
    core_rst_n = 1'b1;
    wait_settled();
  endtask

  task automatic wait_settled();
    do
      @(posedge apb_pclk);
    while ($realtime <= settle_time() + apb_period);
  endtask

  // Rules of the last access: completion, data, and the windows of a core reset
  task automatic judge(input logic [31:0] expected);
    if (last_cut)
      return;
    if (last_timed_out) begin
      complain(TIMEOUT, {"no apb_pready in 2000 cycles, ", describe()});
      recover();
      return;
    end
    if (last_error) begin
      if (last_finish < fall_time - MARGIN || last_setup > settle_time())
        complain(SPURIOUS_ERROR, {"apb_pslverr with no core reset in reach, ", describe()});
      return;
    end
    if (!last_write && last_data !== expected)
      complain(WRONG_DATA, {$sformatf("wrong data without apb_pslverr (0x%08h due), ", expected), describe()});
    if (last_setup < fall_time && last_finish > fall_time + 4.0 * apb_period + MARGIN)
      complain(LATE, {"completed without apb_pslverr more than four cycles after core_rst_n fell, ", describe()});
    if (last_setup > fall_time + MARGIN && last_setup < core_release - MARGIN)
      complain(MISSING_ERROR, {"began before the core saw the release and completed without apb_pslverr, ",
                               describe()});
  endtask

  // Reads of ID, two idle cycles apart, from the end of the resets until
  // the setup phase lies past the settling time.
  task automatic read_until_settled();
    int count;
    count = 0;
    wait (core_rst_n && apb_presetn);
    do begin
      idle(2);
      access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
      judge(ID_VALUE);
      count++;
    end while (last_setup <= settle_time() && count < 200);
    if (last_setup <= settle_time())
      complain(TIMEOUT, "200 reads of ID did not get past the end of the reset");
  endtask

  task automatic start();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    idle(4);
    #(DRIVE);
    apb_presetn = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    wait_settled();
  endtask

  // Reference timing from the access table, so that the bench's own
  // sampling of apb_pready is checked too.
  task automatic check_reference(input logic [11:0] address, input logic [31:0] expected, input int first_edge,
                                 input int last_edge);
    repeat (2) begin
      idle(2);
      access(1'b0, address, 32'd0, 1'b0);
      judge(expected);
    end
    if (last_edges < first_edge || last_edges > last_edge || last_error)
      complain(PROTOCOL, {$sformatf("reference read not at edge %0d to %0d, ", first_edge, last_edge), describe()});
  endtask

  // cases 1 and 2: a core reset of 60 ns at every offset from the setup edge
  task automatic sweep_read(input logic [11:0] address, input logic [31:0] expected, input int last_offset);
    for (int offset = 0; offset <= last_offset; offset += 2) begin
      fall_time = NEVER;
      idle(3);
      fork
        access(1'b0, address, 32'd0, 1'b0);
        begin
          #(real'(offset));
          core_rst_n = 1'b0;
          #(60.0);
          core_rst_n = 1'b1;
        end
      join
      judge(expected);
      read_until_settled();
      idle(2);
      access(1'b0, address, 32'd0, 1'b0);
      judge(expected);
      wait_settled();
    end
  endtask

  // case 3: core_rst_n released while core_clk is stopped
  task automatic stopped_release(input real restart_delay);
    fall_time = NEVER;
    @(posedge core_clk);
    #(1.1);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    core_running = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    #(200.0);
    @(posedge apb_pclk);
    fork
      begin
        access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
        judge(ID_VALUE);
        read_until_settled();
      end
      begin
        #(restart_delay);
        core_running = 1'b1;
      end
    join
    wait_settled();
  endtask

  // case 4: one read whose setup edge is a given number of cycles after the release
  task automatic read_after_release(input real rise_offset, input int cycles);
    fall_time = NEVER;
    idle(2);
    #(0.7);
    core_rst_n = 1'b0;
    #(4.0 * core_period);
    @(posedge apb_pclk);
    #(rise_offset);
    core_rst_n = 1'b1;
    idle(cycles + 1);
    access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
    judge(ID_VALUE);
    read_until_settled();
    wait_settled();
  endtask

  // case 5: DESKEW_1 as the accesses before the reset and after it left it
  logic [31:0] deskew_before = 32'd0;
  logic [31:0] deskew_after = 32'd0;
  int          written = 0;
  bit          unsure = 1'b0;

  // After a write that ended with apb_pslverr, DESKEW_1 is read until a read
  // is performed, so that no later write can hide a write performed late.
  task automatic stream_access(input int index, input bit keep);
    logic [31:0] data;
    if (unsure || index % 3 == 1) begin
      access(1'b0, DESKEW_ADDRESS, 32'd0, keep);
      judge(last_setup < fall_time ? deskew_before : deskew_after);
      if (!last_error && !last_cut)
        unsure = 1'b0;
    end else if (index % 3 == 0) begin
      written = written % 15 + 1;
      data = 32'(written);
      access(1'b1, DESKEW_ADDRESS, data, keep);
      judge(32'd0);
      if (last_error)
        unsure = 1'b1;
      else if (!last_cut && last_setup < fall_time)
        deskew_before = data;
      else if (!last_cut)
        deskew_after = data;
    end else begin
      access(1'b0, ID_ADDRESS, 32'd0, keep);
      judge(ID_VALUE);
    end
    if (last_timed_out) begin
      deskew_before = 32'd0;
      deskew_after = 32'd0;
      unsure = 1'b0;
    end
  endtask

  // A stream of accesses with 0 to 2 idle cycles, crossed by one core reset.
  // A write that ends with apb_pslverr is never performed after the reset,
  // so the register must then hold its reset value or a later write.
  task automatic stream_point(input real offset, input real width);
    int index;
    int settled;
    wait_settled();
    fall_time = NEVER;
    deskew_before = deskew_after;
    deskew_after = 32'd0;
    index = 0;
    settled = 0;
    fork
      begin
        #(offset);
        core_rst_n = 1'b0;
        #(width);
        core_rst_n = 1'b1;
      end
      begin
        do begin
          stream_access(index, (index + 1) % 3 == 0);
          if (fall_time < NEVER && last_setup > settle_time())
            settled++;
          index++;
          if (index % 3 != 0)
            idle(index % 3);
        end while (settled < 3 && index < 400);
        if (busy) begin
          #(DRIVE);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          busy = 1'b0;
        end
      end
    join
    idle(2);
    access(1'b0, DESKEW_ADDRESS, 32'd0, 1'b0);
    judge(deskew_after);
  endtask

  // case 6: one order of the two resets, with a read in flight when the first falls
  task automatic both_resets(input int order, input real first_fall, input int cycles);
    real unit;
    unit = core_period > apb_period ? core_period : apb_period;
    fall_time = NEVER;
    idle(2);
    fork
      access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
      begin
        #(first_fall);
        case (order)
          0: begin
            core_rst_n = 1'b0;
            #(unit + 0.37) apb_presetn = 1'b0;
            #(2.0 * unit) apb_presetn = 1'b1;
            #(2.0 * unit) core_rst_n = 1'b1;
          end
          1: begin
            core_rst_n = 1'b0;
            #(unit + 0.37) apb_presetn = 1'b0;
            #(2.0 * unit) core_rst_n = 1'b1;
            #(2.0 * unit) apb_presetn = 1'b1;
          end
          2: begin
            apb_presetn = 1'b0;
            #(unit + 0.37) core_rst_n = 1'b0;
            #(2.0 * unit) core_rst_n = 1'b1;
            #(2.0 * unit) apb_presetn = 1'b1;
          end
          default: begin
            apb_presetn = 1'b0;
            #(unit + 0.37) core_rst_n = 1'b0;
            #(2.0 * unit) apb_presetn = 1'b1;
            #(2.0 * unit) core_rst_n = 1'b1;
          end
        endcase
      end
    join
    judge(ID_VALUE);
    @(posedge apb_pclk);
    idle(cycles);
    access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
    judge(ID_VALUE);
    read_until_settled();
    wait_settled();
  endtask

  // access with no core reset in reach
  task automatic judge_performed(input logic [31:0] expected, input string text);
    if (last_timed_out) begin
      complain(TIMEOUT, {"no apb_pready in 2000 cycles, ", text});
      recover();
      return;
    end
    if (last_error)
      complain(SPURIOUS_ERROR, {"apb_pslverr with no core reset in reach, ", text});
    else if (!last_write && last_data !== expected)
      complain(WRONG_DATA, {$sformatf("wrong data (0x%08h due), ", expected), text});
  endtask

  // case 7: a second core reset soon after the release of a first one
  task automatic second_reset(input real lead, input real gap, input int later);
    realtime second_fall;
    bit      late_fall;
    string   due;
    wait_settled();
    fall_time = NEVER;
    @(posedge apb_pclk);
    #(lead);
    core_rst_n = 1'b0;
    #(60.0);
    core_rst_n = 1'b1;
    #(gap);
    core_rst_n = 1'b0;
    second_fall = $realtime;

    // The setup edge keeps MARGIN from the fall, since a fall at that very
    // edge leaves open whether the access began in the reset.
    fork
      #(300.0) core_rst_n = 1'b1;
      begin
        do
          @(posedge apb_pclk);
        while ($realtime < second_fall + MARGIN);
        repeat (later) @(posedge apb_pclk);
        access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
      end
    join

    if (last_timed_out) begin
      complain(TIMEOUT, {"no apb_pready in 2000 cycles, ", describe()});
      recover();
      return;
    end
    late_fall = last_setup - second_fall < apb_period + MARGIN;
    if (!last_error)
      complain(MISSING_ERROR, {"began in a core reset and completed without apb_pslverr, ", describe()});
    due = late_fall ? "2 or 3" : "2";
    if (last_edges != 2 && !(late_fall && last_edges == 3))
      complain(LATE, {"failed access not at edge ", due, ", ", describe()});
    read_until_settled();
  endtask

  // case 8: a core reset that ends within an APB reset
  // The core release comes at least ten apb_pclk cycles before the APB
  // release, so the first read after it is past the error window.
  task automatic core_reset_in_apb_reset(input real lead, input real core_fall, input real core_width,
                                         input int start);
    wait_settled();
    fall_time = NEVER;
    idle(2);
    #(lead);
    fork
      begin
        #(40.0);
        apb_presetn = 1'b0;
        #(500.0);
        apb_presetn = 1'b1;
      end
      begin
        #(40.0 + core_fall);
        core_rst_n = 1'b0;
        #(core_width);
        core_rst_n = 1'b1;
      end
    join

    @(posedge apb_pclk);
    repeat (start) @(posedge apb_pclk);
    access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
    judge_performed(ID_VALUE, {describe(), ", ", apb_reset_text()});
    read_until_settled();
  endtask

  // reads with no reset before them
  // At 20 ns and 7.5 ns the two clocks line up again every three apb_pclk
  // cycles. A read is measured in each of these phases and stored by the delay
  // from the last core_clk edge to its setup edge, which decides its wait states.
  localparam int PHASES = 3;
  int reference_edges [2][int];

  task automatic measure_references();
    realtime base;
    @(posedge apb_pclk);
    base = $realtime;
    for (int kind = 0; kind < 2; kind++)
      for (int phase = 0; phase < PHASES; phase++) begin
        idle(2);
        while (int'(($realtime - base) / apb_period) % PHASES != phase)
          @(posedge apb_pclk);
        access(1'b0, kind ? STEP_ADDRESS : ID_ADDRESS, 32'd0, 1'b0);
        judge_performed(kind ? STEP_RESET : ID_VALUE, describe());
        reference_edges[kind][last_phase] = last_edges;
      end
  endtask

  // extra wait states
  task automatic judge_wait_states(input int kind, input string text, output int extra);
    extra = 0;
    if (!reference_edges[kind].exists(last_phase)) begin
      complain(PROTOCOL, {"no reference read at this phase of core_clk, ", text});
      return;
    end
    extra = last_edges - reference_edges[kind][last_phase];
    if (extra > APB_RESET_EXTRA_WAIT_STATES)
      complain(LATE, {$sformatf("%0d extra wait states, %0d allowed, ", extra, APB_RESET_EXTRA_WAIT_STATES), text});
  endtask

  // case 9: an APB reset that cuts an access to TIMING_CTRL or to STEP of pair A
  string       target_name [2] = '{"TIMING_CTRL", "STEP"};
  logic [11:0] target_address [2] = '{TIMING_ADDRESS, STEP_ADDRESS};
  logic [31:0] target_reset [2] = '{TIMING_RESET, STEP_RESET};
  logic [31:0] target_written [2] = '{TIMING_WRITTEN, STEP_WRITTEN};
  logic [31:0] target_value [2] = '{TIMING_RESET, STEP_RESET};
  int          most_cut_extra = 0;

  // A time-out recovers through a core reset, which clears both registers.
  function automatic bit lost_values();
    if (last_timed_out)
      target_value = target_reset;
    return last_timed_out;
  endfunction

  // With stop_offset at 0 or more, core_clk stops that long after edge 1
  // and starts again once the read of ID has begun.
  task automatic cut_access(input int target, input bit write, input real phase, input real reset_offset,
                            input real reset_width, input int start, input real stop_offset);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          stop;
    bit          cut;
    string       setting;
    int          extra;
    address = target_address[target];
    old_value = target_value[target];
    new_value = old_value == target_written[target] ? target_reset[target] : target_written[target];
    stop = stop_offset >= 0.0;
    setting = write ? "a write of " : "a read of ";
    setting = {setting, target_name[target], $sformatf(" with apb_presetn low from %0.1f ns after its edge 1 for %0.1f ns",
                                                       reset_offset, reset_width)};
    if (stop)
      setting = {setting, $sformatf(" and core_clk stopped %0.1f ns after its edge 1", stop_offset)};
    wait_settled();
    idle(2);
    align_apb(phase);
    fork
      access(write, address, new_value, 1'b0);
      begin
        @(posedge apb_pclk);
        if (stop) begin
          #(stop_offset);
          core_running = 1'b0;
          #(reset_offset - stop_offset);
        end else begin
          #(reset_offset);
        end
        apb_presetn = 1'b0;
        #(reset_width);
        apb_presetn = 1'b1;
      end
    join

    // access that ended before the reset
    cut = last_cut;
    if (!cut) begin
      judge_performed(old_value, {describe_apb_reset(), ", which was ", setting});
      if (lost_values())
        return;
      if (write && !last_error)
        target_value[target] = new_value;
    end

    // first read after the reset
    @(posedge apb_pclk);
    repeat (start) @(posedge apb_pclk);
    fork
      access(1'b0, ID_ADDRESS, 32'd0, 1'b0);
      if (stop) begin
        #(150.0);
        core_running = 1'b1;
      end
    join
    judge_performed(ID_VALUE, {describe_apb_reset(), ", after ", setting});
    if (lost_values())
      return;
    if (rated_clocks() && !stop && !last_error) begin
      judge_wait_states(0, {describe_apb_reset(), ", after ", setting}, extra);
      if (extra > most_cut_extra)
        most_cut_extra = extra;
    end

    // A cut write may have been performed or not, but must not change later.
    idle(2);
    access(1'b0, address, 32'd0, 1'b0);
    if (cut && write && (last_data === old_value || last_data === new_value))
      target_value[target] = last_data;
    judge_performed(target_value[target], {describe_apb_reset(), ", after ", setting});
    if (lost_values())
      return;
    repeat (8) @(posedge core_clk);
    idle(2);
    access(1'b0, address, 32'd0, 1'b0);
    judge_performed(target_value[target], {describe_apb_reset(), ", after ", setting});
    void'(lost_values());
  endtask

  // case 10: wait states of the first access after an APB reset
  int most_extra [2][4];
  int resets_measured = 0;

  task automatic first_after_apb_reset(input int kind, input real reset_offset, input real reset_width,
                                       input int start);
    logic [11:0] address;
    logic [31:0] expected;
    int          extra;
    address = kind ? STEP_ADDRESS : ID_ADDRESS;
    expected = kind ? STEP_RESET : ID_VALUE;
    wait_settled();
    idle(2);
    access(1'b0, address, 32'd0, 1'b0);
    judge_performed(expected, describe());

    #(reset_offset);
    apb_presetn = 1'b0;
    #(reset_width);
    apb_presetn = 1'b1;

    @(posedge apb_pclk);
    repeat (start) @(posedge apb_pclk);
    access(1'b0, address, 32'd0, 1'b0);
    judge_performed(expected, describe_apb_reset());
    if (last_timed_out || last_error)
      return;
    judge_wait_states(kind, describe_apb_reset(), extra);
    if (extra > most_extra[kind][start])
      most_extra[kind][start] = extra;
    resets_measured++;
  endtask

  task automatic set_clocks(input real core, input real apb);
    core_period = core;
    apb_period = apb;
    idle(4);
  endtask

  task automatic finish_case();
    string counts;
    string names [KINDS];
    names[TIMEOUT] = "time-outs";
    names[WRONG_DATA] = "wrong data";
    names[LATE] = "late completions";
    names[MISSING_ERROR] = "missing errors";
    names[SPURIOUS_ERROR] = "spurious errors";
    names[PROTOCOL] = "port rules";
    counts = "";
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_count[kind] > 0)
        counts = {counts, $sformatf(", %0d %s", kind_count[kind], names[kind])};
    $display("CORE RESET CASE %0d %s: %0d accesses, %0d failures%s", case_number, case_name, accesses, failures,
             counts);
    $display("CORE RESET DONE case %0d failures %0d", case_number, failures);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    complain(TIMEOUT, "simulation time limit reached");
    finish_case();
  end

  initial begin
    for (int kind = 0; kind < KINDS; kind++)
      kind_count[kind] = 0;
    if (!$value$plusargs("case=%d", case_number))
      case_number = 0;
    start();
    case (case_number)
      1: begin
        case_name = "ID read across a core reset";
        check_reference(ID_ADDRESS, ID_VALUE, 6, 6);
        sweep_read(ID_ADDRESS, ID_VALUE, 200);
      end
      2: begin
        case_name = "STEP read across a core reset";
        check_reference(STEP_ADDRESS, STEP_RESET, 8, 9);
        sweep_read(STEP_ADDRESS, STEP_RESET, 260);
      end
      3: begin
        case_name = "release with core_clk stopped";
        stopped_release(1000.0);
        for (int step = 0; step < 16; step++)
          stopped_release(7.0 * step + 0.4);
      end
      4: begin
        case_name = "reads after the release, core_clk 30 ns, apb_pclk 10 ns";
        set_clocks(30.0, 10.0);
        wait_settled();
        for (int phase = 0; phase < 4; phase++) begin
          apb_stretch = 2.5;
          for (int offset = 0; offset < 5; offset++)
            for (int cycles = 0; cycles <= 10; cycles++)
              read_after_release(0.5 + 2.0 * offset, cycles);
        end
      end
      5: begin
        real core_periods [4];
        real apb_periods [2];
        core_periods[0] = 7.5;
        core_periods[1] = 15.0;
        core_periods[2] = 30.0;
        core_periods[3] = 60.0;
        apb_periods[0] = 20.0;
        apb_periods[1] = 10.0;
        case_name = "clock ratios and phases";
        for (int core = 0; core < 4; core++)
          for (int apb = 0; apb < 2; apb++) begin
            set_clocks(core_periods[core], apb_periods[apb]);
            for (int phase = 0; phase < 3; phase++) begin
              apb_stretch = core_period / 3.0;
              for (int point = 0; point < 12; point++) begin
                stream_point(point * apb_period * 20.0 / 12.0 + 0.37 * point, 0.6 * core_period);
                stream_point(point * apb_period * 20.0 / 12.0 + 0.37 * point, 3.0 * core_period + 0.7 * apb_period);
              end
            end
          end
      end
      6: begin
        case_name = "APB reset within a core reset";
        for (int clocks = 0; clocks < 2; clocks++) begin
          if (clocks == 1)
            set_clocks(30.0, 10.0);
          wait_settled();
          for (int order = 0; order < 4; order++)
            for (int fall = 0; fall < 4; fall++)
              for (int cycles = 0; cycles < 4; cycles++)
                both_resets(order, 2.3 * apb_period * fall + 0.9 * cycles + 1.7, cycles == 3 ? 5 : cycles);
        end
      end
      7: begin
        case_name = "second core reset soon after a release";
        for (int phase = 0; phase < 2; phase++) begin
          apb_stretch = 2.5 * phase + 1.3;
          for (int lead = 0; lead < 2; lead++)
            for (int step = 0; step <= 92; step++)
              for (int later = 0; later < 3; later++)
                second_reset(1.1 + 9.7 * lead, 20.0 + 1.3 * step, later);
        end
      end
      8: begin
        real core_falls [6];
        real core_widths [3];
        core_falls[0] = -23.1;
        core_falls[1] = 9.7;
        core_falls[2] = 40.0;
        core_falls[3] = 88.3;
        core_falls[4] = 151.9;
        core_falls[5] = 223.1;
        core_widths[0] = 5.1;
        core_widths[1] = 60.0;
        core_widths[2] = 131.3;
        case_name = "core reset ending within an APB reset";
        for (int phase = 0; phase < 2; phase++) begin
          apb_stretch = 2.5 * phase + 1.3;
          for (int lead = 0; lead < 4; lead++)
            for (int fall = 0; fall < 6; fall++)
              for (int width = 0; width < 3; width++)
                if (core_falls[fall] + core_widths[width] > 0.0 && core_falls[fall] + core_widths[width] < 300.0)
                  for (int start = 0; start < 4; start++)
                    core_reset_in_apb_reset(0.9 + 6.1 * lead, core_falls[fall], core_widths[width], start);
        end
      end
      9: begin
        real core_periods [7];
        real last_offset;
        core_periods[0] = 7.5;
        core_periods[1] = 30.0;
        core_periods[2] = 40.0;
        core_periods[3] = 50.0;
        core_periods[4] = 60.0;
        core_periods[5] = 80.0;
        core_periods[6] = 100.0;
        case_name = "APB reset cutting an access";
        for (int core = 0; core < 7; core++) begin
          set_clocks(core_periods[core], 20.0);
          if (rated_clocks())
            for (int phase = 0; phase < 4; phase++) begin
              align_apb((phase + 0.37) * core_period / 4.0);
              measure_references();
            end
          last_offset = 3.0 * core_period + 40.0;
          for (int step = 0; step * core_period / 6.0 < last_offset; step++)
            for (int phase = 0; phase < 4; phase++)
              for (int target = 0; target < 2; target++)
                for (int write = 0; write < 2; write++)
                  cut_access(target, write, (phase + 0.37) * core_period / 4.0, 0.3 + step * core_period / 6.0,
                             (step + phase) % 2 ? 1.7 * core_period + 31.9 : 20.3, (step + phase + write) % 3, -1.0);
        end

        // a read cut 50.7 ns after its edge 1, with core_clk rising 2.5 ns after that edge
        set_clocks(40.0, 20.0);
        cut_access(0, 1'b0, 17.5, 50.7, 20.3, 0, -1.0);

        // core_clk stopped while the cut access is in the core
        for (int core = 0; core < 2; core++) begin
          set_clocks(core ? 40.0 : 7.5, 20.0);
          for (int step = 0; step < 32; step++)
            for (int phase = 0; phase < 2; phase++)
              for (int target = 0; target < 2; target++)
                for (int write = 0; write < 2; write++)
                  cut_access(target, write, (phase + 0.37) * core_period / 2.0,
                             0.3 + step * core_period / 4.0 + (phase ? 2.0 * core_period + 1.1 : 3.7), 20.3,
                             (step + write) % 2, 0.3 + step * core_period / 4.0);
        end
        case_name = {case_name, $sformatf(", up to %0d extra wait states at 20 ns and 7.5 ns", most_cut_extra)};
      end
      10: begin
        int most;
        for (int kind = 0; kind < 2; kind++)
          for (int start = 0; start < 4; start++)
            most_extra[kind][start] = 0;
        for (int phase = 0; phase < 3; phase++) begin
          apb_stretch = 2.5 * phase + 0.9;
          idle(4);
          measure_references();
          for (int kind = 0; kind < 2; kind++)
            for (int step = 0; step < 60; step++)
              for (int width = 0; width < 2; width++)
                for (int start = 0; start < 4; start++)
                  first_after_apb_reset(kind, step < 59 ? 0.3 + 1.7 * step : 400.0, width ? 47.9 : 20.3, start);
        end
        most = 0;
        for (int kind = 0; kind < 2; kind++) begin
          string name;
          name = kind ? "partition" : "top";
          $display("CORE RESET WAIT STATES %s read, setup at the 1st to 4th edge after the APB release: %0d %0d %0d %0d",
                   name, most_extra[kind][0], most_extra[kind][1], most_extra[kind][2], most_extra[kind][3]);
          for (int start = 0; start < 4; start++)
            if (most_extra[kind][start] > most)
              most = most_extra[kind][start];
        end
        $display("CORE RESET WAIT STATES at most %0d extra in the first access after an APB reset (%0d resets)", most,
                 resets_measured);
        case_name = $sformatf("first access after an APB reset, up to %0d extra wait states", most);
      end
      default: begin
        case_name = "unknown";
        complain(PROTOCOL, "no case given with +case=1 to +case=10");
      end
    endcase
    finish_case();
  end

endmodule
