`timescale 1ns / 1ps

// Self-checking top-level testbench of viterbo_rx
module viterbo_rx_tb;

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

  // register map
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] TIMING_CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] PHASE_ADDRESS       = 12'h008;
  localparam logic [11:0] PAIR_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] DESKEW_ADDRESS      = 12'h010;
  localparam logic [11:0] FE_DELAY_ADDRESS    = 12'h020;
  localparam logic [11:0] PAIR_WINDOW         = 12'h800;
  localparam logic [8:0]  PAIR_CTRL_OFFSET    = 9'h000;
  localparam logic [8:0]  STEP_OFFSET         = 9'h004;
  localparam logic [8:0]  STEP_FE_OFFSET      = 9'h008;
  localparam logic [8:0]  HOLD_AFTER_OFFSET   = 9'h00C;
  localparam logic [8:0]  STATUS_OFFSET       = 9'h010;
  localparam logic [8:0]  FFE_OFFSET          = 9'h040;
  localparam logic [8:0]  DFE_OFFSET          = 9'h080;
  localparam logic [8:0]  FAR_ECHO_OFFSET     = 9'h0C0;
  localparam logic [8:0]  NEXT_OFFSET         = 9'h100;

  localparam logic [31:0] ID_VALUE          = 32'h5652_0001;
  localparam logic [31:0] TIMING_CTRL_RESET = 32'h0000_A2F1;
  localparam logic [31:0] TIMING_CTRL_MASK  = 32'h0000_FFF1;

  localparam real APB_PERIOD = 20.0;
  localparam real APB_OFFSET = 3.1;

  // run state
  real   core_period;
  string test_name;
  int    failures;
  int    edge_count;
  int    ffe_taps;
  int    ffe_main;

  // last APB access
  logic [31:0] access_rdata;
  logic        access_error;
  logic        access_aborted;
  realtime     access_start_time;
  realtime     access_end_time;
  realtime     pready_rise_time;
  realtime     core_release_time;

  function automatic logic [11:0] pair_address(input int pair, input logic [8:0] offset);
    return PAIR_WINDOW + 12'(pair * 12'h200) + 12'(offset);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    core_period = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end else begin
      forever #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // APB runs off a phase that no multiple of the core period meets
  initial begin
    apb_pclk = 1'b0;
    #(APB_OFFSET);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // edge 0 is the first rising edge that samples core_rst_n high
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      edge_count <= -1;
    else
      edge_count <= edge_count + 1;

  always @(posedge apb_pready)
    pready_rise_time = $realtime;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  // APB master

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic done;
    cycles = 0;
    done = 1'b0;
    access_aborted = 1'b0;
    access_error = 1'b0;
    access_rdata = '0;
    @(negedge apb_pclk);
    while (!apb_presetn)
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    access_start_time = $realtime;
    access_start_edge = edge_count;
    @(posedge apb_pclk or negedge apb_presetn);
    if (apb_presetn) begin
      @(negedge apb_pclk or negedge apb_presetn);
      if (apb_presetn) begin
        apb_penable = 1'b1;
        while (!done && apb_presetn) begin
          @(posedge apb_pclk or negedge apb_presetn);
          if (apb_presetn && apb_pready) begin
            done = 1'b1;
            access_rdata = apb_prdata;
            access_error = apb_pslverr;
          end
          cycles++;
          if (cycles > 400) begin
            fail($sformatf("APB access of 0x%03h (write %0d): no PREADY in 400 cycles", address, write));
            $finish;
          end
        end
      end
    end
    access_end_time = $realtime;
    access_end_edge = edge_count;
    if (done) begin
      @(negedge apb_pclk);
    end else begin
      access_aborted = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The APB side sees the end of a core reset through a synchronizer, so an access whose
  // setup phase begins within five APB cycles of the release may end with PSLVERR. Such an
  // access is not performed and is tried again. The setup phase begins one half cycle
  // before the master raises apb_psel.
  function automatic logic near_core_release();
    return core_rst_n && access_start_time - APB_PERIOD / 2.0 < core_release_time + 5.0 * APB_PERIOD + 0.5;
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    while (access_error && near_core_release())
      apb_access(1'b1, address, data);
    if (access_aborted || access_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h: %s (setup phase from %0.2f ns, core_rst_n rose at %0.2f ns)", data, address,
                     access_aborted ? "aborted" : "PSLVERR", access_start_time - APB_PERIOD / 2.0, core_release_time));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0);
    while (access_error && near_core_release())
      apb_access(1'b0, address, '0);
    data = access_rdata;
    if (access_aborted || access_error)
      fail($sformatf("APB read of 0x%03h: %s (setup phase from %0.2f ns, core_rst_n rose at %0.2f ns)", address,
                     access_aborted ? "aborted" : "PSLVERR", access_start_time - APB_PERIOD / 2.0, core_release_time));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  // resets

  task automatic start_up();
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
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(negedge apb_pclk);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(negedge core_clk);
  endtask

  // windowed status checks
  localparam int HISTORY = 1024;
  realtime     history_time [HISTORY];
  logic [11:0] history_phase [HISTORY];
  logic [7:0]  history_status [HISTORY];
  int          history_count;
  int          access_start_edge;
  int          access_end_edge;

  logic [31:0] fe_delay_writes [16] = '{32'd0, 32'd31, 32'd32, 32'd33, 32'd3999, 32'd4000, 32'd4001, 32'd4095,
                                        32'd1, 32'd4002, 32'd2048, 32'd3000, 32'd77, 32'd500, 32'd4000, 32'd32};
  logic [11:0] top_holes [5] = '{12'h030, 12'h03C, 12'h040, 12'h400, 12'h7FC};
  int          pair_holes [6] = '{'h014, 'h03C, 'h0A4, 'h0BC, 'h1C0, 'h1FC};

  always @(negedge core_clk) begin
    history_time[history_count % HISTORY] = $realtime;
    history_phase[history_count % HISTORY] = afe_phase;
    history_status[history_count % HISTORY] = pcs_pair_status;
    history_count++;
  end

  // register expectations

  logic [31:0] top_shadow [0:15];
  logic [15:0] pair_shadow [0:3][0:127];

  // 0 no register, 1 read and write, 2 read only
  function automatic int pair_register_kind(input int index);
    int offset;
    offset = index * 4;
    if (offset <= 'h00C)
      return 1;
    if (offset == 'h010)
      return 2;
    if (offset >= 'h040 && offset < 'h080)
      return (index - 'h10) < ffe_taps ? 1 : 0;
    if (offset >= 'h080 && offset <= 'h0A0)
      return 1;
    if (offset >= 'h0C0 && offset < 'h1C0)
      return 1;
    return 0;
  endfunction

  function automatic logic [15:0] pair_register_reset(input int index);
    case (index * 4)
      'h000: return 16'h003F;
      'h004: return 16'h6A86;
      'h008: return 16'h0009;
      'h00C: return 16'h1000;
      default: return (index == 'h10 + ffe_main) ? 16'h0800 : 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] pair_register_mask(input int index);
    case (index * 4)
      'h000: return 16'h003F;
      'h008: return 16'h000F;
      default: return 16'hFFFF;
    endcase
  endfunction

  // distinct for every pair and offset, so that aliasing shows
  function automatic logic [15:0] pair_pattern(input int pair, input int index);
    return 16'((pair << 14) | (index << 7) | ((index * 5 + pair) & 'h7F)) ^ 16'hA55A;
  endfunction

  function automatic logic [31:0] fe_delay_stored(input logic [31:0] data);
    if (data[11:0] < 12'd32)
      return 32'd32;
    if (data[11:0] > 12'd4000)
      return 32'd4000;
    return {20'd0, data[11:0]};
  endfunction

  task automatic pair_write(input int pair, input int index, input logic [31:0] data);
    apb_write(pair_address(pair, 9'(index * 4)), data);
    if (pair_register_kind(index) == 1 && !access_error && !access_aborted)
      pair_shadow[pair][index] = data[15:0] & pair_register_mask(index);
  endtask

  task automatic pair_expect(input int pair, input int index);
    logic [31:0] expected;
    expected = pair_register_kind(index) == 1 ? {16'd0, pair_shadow[pair][index]} : 32'd0;
    apb_expect(pair_address(pair, 9'(index * 4)), expected, $sformatf("pair %0d offset 0x%03h", pair, index * 4));
  endtask

  task automatic top_write(input int index, input logic [31:0] data);
    apb_write(12'(index * 4), data);
    if (access_error || access_aborted)
      return;
    if (index == 1)
      top_shadow[index] = data & TIMING_CTRL_MASK;
    else if (index >= 4 && index < 8)
      top_shadow[index] = data & 32'hF;
    else if (index >= 8 && index < 12)
      top_shadow[index] = fe_delay_stored(data);
  endtask

  task automatic top_expect(input int index);
    apb_expect(12'(index * 4), top_shadow[index], $sformatf("top offset 0x%03h", index * 4));
  endtask

  task automatic reset_shadows();
    for (int index = 0; index < 16; index++)
      top_shadow[index] = '0;
    top_shadow[0] = ID_VALUE;
    top_shadow[1] = TIMING_CTRL_RESET;
    for (int pair = 0; pair < 4; pair++)
      top_shadow[8 + pair] = 32'd32;
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 128; index++)
        pair_shadow[pair][index] = pair_register_reset(index);
  endtask

  // Status registers change while they are read, so a read passes when its value was
  // on the ports, or due for the partition, at some edge of the access.

  function automatic logic [31:0] pair_status_register(input logic [7:0] status);
    logic [31:0] value;
    value = '0;
    for (int pair = 0; pair < 4; pair++) begin
      value[pair] = status[2 * pair];
      value[4 + pair] = status[2 * pair + 1];
    end
    return value;
  endfunction

  function automatic logic port_value_seen(input int kind, input logic [31:0] value);
    for (int slot = 0; slot < HISTORY; slot++)
      if (history_time[slot] >= access_start_time - 2.0 * core_period && history_time[slot] <= access_end_time) begin
        if (kind == 0 && {20'd0, history_phase[slot]} == value)
          return 1'b1;
        if (kind == 1 && pair_status_register(history_status[slot]) == value)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic logic [31:0] pair_status_due(input int pair, input int symbol);
    logic [31:0] value;
    value = '0;
    value[0] = symbol >= 268;
    value[1] = symbol >= int'(top_shadow[8 + pair]) + 27;
    value[2] = pair_shadow[pair][0][5] && symbol >= 268 + int'(pair_shadow[pair][3]);
    return value;
  endfunction

  task automatic check_status_registers();
    logic [31:0] data;
    logic seen;
    apb_read(PHASE_ADDRESS, data);
    if (!port_value_seen(0, data))
      fail($sformatf("PHASE reads 0x%08h, never on afe_phase during the access", data));
    apb_read(PAIR_STATUS_ADDRESS, data);
    if (!port_value_seen(1, data))
      fail($sformatf("PAIR_STATUS reads 0x%08h, never on pcs_pair_status during the access", data));
    for (int pair = 0; pair < 4; pair++) begin
      apb_read(pair_address(pair, STATUS_OFFSET), data);
      seen = 1'b0;
      for (int symbol = access_start_edge - 1; symbol <= access_end_edge; symbol++)
        if (data == pair_status_due(pair, symbol))
          seen = 1'b1;
      if (!seen)
        fail($sformatf("pair %0d STATUS reads 0x%08h, not due between edges %0d and %0d", pair, data, access_start_edge, access_end_edge));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int implemented;
    reset_shadows();

    // status while the pairs come up
    check_status_registers();

    // top reset values
    for (int index = 0; index < 12; index++)
      if (index != 2 && index != 3)
        top_expect(index);

    // main tap from the reset value
    ffe_main = -1;
    for (int tap = 0; tap < 16; tap++) begin
      apb_read(pair_address(0, FFE_OFFSET + 9'(tap * 4)), data);
      if (data == 32'h0000_0800 && ffe_main < 0)
        ffe_main = tap;
      else if (data != 0)
        fail($sformatf("pair 0 FFE_%0d resets to 0x%08h", tap, data));
    end
    if (ffe_main != 3) begin
      fail($sformatf("the FFE main tap is %0d, the specification gives 3", ffe_main));
      ffe_main = 3;
    end
    reset_shadows();

    // partition reset values, with every FFE address counted as a tap for now
    ffe_taps = 16;
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 128; index++)
        if (pair_register_kind(index) == 1 && !(pair == 0 && index >= 'h10 && index < 'h20))
          pair_expect(pair, index);

    // the taps that hold a written value are the FFE length
    pair_write(0, 0, 32'h0000_0020);
    for (int tap = 0; tap < 16; tap++)
      apb_write(pair_address(0, FFE_OFFSET + 9'(tap * 4)), {16'hFFFF, pair_pattern(0, 'h10 + tap)});
    implemented = 0;
    for (int tap = 0; tap < 16; tap++) begin
      apb_read(pair_address(0, FFE_OFFSET + 9'(tap * 4)), data);
      if (data == {16'd0, pair_pattern(0, 'h10 + tap)} && implemented == tap)
        implemented++;
      else if (data != 0)
        fail($sformatf("pair 0 FFE_%0d reads 0x%08h after the FFE length %0d", tap, data, implemented));
    end
    ffe_taps = implemented;
    if (ffe_taps < 8 || ffe_taps > 16 || ffe_taps % 2 != 0)
      fail($sformatf("FFE length %0d is not an even number from 8 to 16", ffe_taps));
    $display("FFE_TAPS %0d, main tap %0d", ffe_taps, ffe_main);
    for (int tap = 0; tap < 16; tap++)
      pair_shadow[0]['h10 + tap] = pair_register_kind('h10 + tap) == 1 ? pair_pattern(0, 'h10 + tap) : 16'd0;

    // control bits, then a pattern in every register
    for (int pair = 0; pair < 4; pair++) begin
      pair_write(pair, 0, 32'hFFFF_FFFF);
      pair_expect(pair, 0);
      pair_write(pair, 0, 32'h0000_0020);
      pair_expect(pair, 0);
    end
    for (int pair = 0; pair < 4; pair++)
      for (int index = 1; index < 128; index++)
        if (pair_register_kind(index) == 1)
          pair_write(pair, index, {~pair_pattern(pair, index), pair_pattern(pair, index)});

    // loop off, so that no coefficient or phase moves
    top_write(1, 32'hFFFF_FFF0);
    top_expect(1);
    top_write(1, 32'h0000_5A60);
    top_expect(1);

    // deskew and far-echo delay, with clamping
    for (int pair = 0; pair < 4; pair++) begin
      top_write(4 + pair, 32'hFFFF_FFF0 | 32'(pair * 5 + 3));
      top_expect(4 + pair);
    end
    foreach (fe_delay_writes[step]) begin
      top_write(8 + step % 4, fe_delay_writes[step]);
      top_expect(8 + step % 4);
    end

    // read-only registers ignore writes
    apb_write(ID_ADDRESS, 32'h0);
    top_expect(0);
    apb_write(PHASE_ADDRESS, 32'hFFFF_FFFF);
    apb_write(PAIR_STATUS_ADDRESS, 32'hFFFF_FFFF);
    for (int pair = 0; pair < 4; pair++)
      apb_write(pair_address(pair, STATUS_OFFSET), 32'hFFFF_FFFF);

    // addresses without a register read 0 and ignore writes
    foreach (top_holes[hole]) begin
      apb_write(top_holes[hole], 32'hFFFF_FFFF);
      apb_expect(top_holes[hole], 32'h0, "top address without a register");
    end
    for (int pair = 0; pair < 4; pair++)
      foreach (pair_holes[hole]) begin
        pair_write(pair, pair_holes[hole] / 4, 32'hFFFF_FFFF);
        pair_expect(pair, pair_holes[hole] / 4);
      end
    for (int pair = 0; pair < 4; pair++)
      for (int tap = ffe_taps; tap < 16; tap++) begin
        pair_write(pair, 'h10 + tap, 32'hFFFF_FFFF);
        pair_expect(pair, 'h10 + tap);
      end

    // byte address bits 1:0 are ignored
    apb_write(DESKEW_ADDRESS + 12'h3, 32'h0000_000C);
    top_shadow[4] = 32'h0000_000C;
    apb_expect(TIMING_CTRL_ADDRESS + 12'h2, top_shadow[1], "TIMING_CTRL at byte offset 2");
    apb_expect(pair_address(2, STEP_OFFSET) + 12'h1, {16'd0, pair_shadow[2][1]}, "pair 2 STEP at byte offset 1");

    // everything again, after all the writes
    for (int index = 0; index < 12; index++)
      if (index != 2 && index != 3)
        top_expect(index);
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 128; index++)
        if (pair_register_kind(index) == 1)
          pair_expect(pair, index);

    // The first pass wrote upward, so a write that also lands on a higher address was
    // overwritten before the read. Write the complement downward and read everything again.
    // PAIR_CTRL goes to 0, which also clears the hold enable from its reset value of 1.
    for (int pair = 3; pair >= 0; pair--)
      for (int index = 127; index > 0; index--)
        if (pair_register_kind(index) == 1)
          pair_write(pair, index, {pair_pattern(pair, index), ~pair_pattern(pair, index)});
    for (int pair = 3; pair >= 0; pair--)
      pair_write(pair, 0, 32'h0000_0000);
    for (int pair = 3; pair >= 0; pair--) begin
      top_write(8 + pair, 32'(3001 - 987 * pair));
      top_write(4 + pair, 32'(pair * 3 + 6));
    end
    top_write(1, 32'h0000_5D90);
    for (int index = 0; index < 12; index++)
      if (index != 2 && index != 3)
        top_expect(index);
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 128; index++)
        if (pair_register_kind(index) == 1)
          pair_expect(pair, index);

    // STATUS follows the delay, readiness and the main-tap hold
    for (int pair = 0; pair < 4; pair++) begin
      pair_write(pair, 3, 32'h0000_0000);
      pair_write(pair, 0, 32'h0000_0020);
    end
    check_status_registers();
    for (int pair = 0; pair < 4; pair++)
      pair_write(pair, 0, 32'h0000_0000);
    check_status_registers();
  endtask

  // APB against core reset

  // reset interval of the last pulse
  realtime reset_start_time;
  realtime reset_end_time;

  task automatic core_reset_pulse(input realtime delay, input realtime width);
    #(delay);
    core_rst_n = 1'b0;
    reset_start_time = $realtime;
    #(width);
    core_rst_n = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic run_apb_core_reset();
    localparam realtime GUARD = 0.5;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] reset_value;
    logic [31:0] expected;
    logic        error;
    realtime     setup_start;
    realtime     offset;
    string       relation;
    int          point;
    int          errors_seen;
    int          writes_seen;
    point = 0;
    errors_seen = 0;
    writes_seen = 0;
    for (int width = 1; width <= 10; width++)
      for (int step = 0; step < 20; step++) begin

        // a top register and a partition register by turns
        if (point % 2 == 0) begin
          address = DESKEW_ADDRESS + 12'h4;
          reset_value = 32'h0;
          data = 32'(point % 15 + 1);
        end else begin
          address = pair_address(point / 2 % 4, STEP_OFFSET);
          reset_value = 32'h6A86;
          data = 32'h1000 + 32'(point);
        end

        // the write starts on the tenth falling APB edge from here
        offset = -real'(width) * core_period - 130.0 + real'(step) * 23.7 + real'(width) * 2.3 + 0.23;
        @(negedge apb_pclk);
        fork
          begin
            repeat (9) @(negedge apb_pclk);
            apb_access(1'b1, address, data);
          end
          core_reset_pulse(10.0 * APB_PERIOD + offset, real'(width) * core_period);
        join
        error = access_error;
        setup_start = access_start_time - APB_PERIOD / 2.0;

        // A reset from the setup phase on must fail the access, unless it falls within four
        // cycles of the edge that ends it. One that ends five cycles before the setup phase
        // or starts after the access must not.
        if (reset_end_time > setup_start + GUARD && reset_start_time < access_end_time - 4.0 * APB_PERIOD - GUARD && !error)
          fail($sformatf("write to 0x%03h (setup from %0.2f ns, done at %0.2f ns) overlapped a %0d-cycle core reset (%0.2f to %0.2f ns) without PSLVERR",
                         address, setup_start, access_end_time, width, reset_start_time, reset_end_time));
        if ((reset_end_time < setup_start - 5.0 * APB_PERIOD - GUARD || reset_start_time > access_end_time + GUARD) && error)
          fail($sformatf("write to 0x%03h (setup from %0.2f ns, done at %0.2f ns) got PSLVERR with the core reset outside it (%0.2f to %0.2f ns)",
                         address, setup_start, access_end_time, reset_start_time, reset_end_time));
        if (error)
          errors_seen++;

        // PSLVERR means not performed, and a write before the reset is cleared by it
        expected = !error && reset_end_time < setup_start + GUARD ? data : reset_value;
        apb_read(address, data);
        relation = error ? "with PSLVERR across" : "beside";
        if (!access_error && data != expected)
          fail($sformatf("0x%03h reads 0x%08h after a write %s a %0d-cycle core reset, expected 0x%08h", address, data, relation, width, expected));
        if (expected != reset_value)
          writes_seen++;
        point++;
      end
    $display("%0d writes across core resets, %0d with PSLVERR, %0d performed after the reset", point, errors_seen, writes_seen);
    if (errors_seen == 0 || writes_seen == 0)
      fail("the sweep missed the access");
  endtask

  // APB against APB reset

  task automatic apb_reset_pulse(input realtime delay, input realtime width);
    #(delay);
    apb_presetn = 1'b0;
    reset_start_time = $realtime;
    #(width);
    apb_presetn = 1'b1;
    reset_end_time = $realtime;
  endtask

  task automatic run_apb_reset();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          decoy;
    int          other;
    logic        cut;
    int          performed;
    int          dropped;
    int          reads_cut;
    realtime     offset;
    realtime     width;
    reset_shadows();
    performed = 0;
    dropped = 0;
    reads_cut = 0;

    // distinct values everywhere that a stray write could land
    top_write(1, 32'h0000_93F0);
    for (int pair = 0; pair < 4; pair++) begin
      top_write(4 + pair, 32'(pair + 1));
      top_write(8 + pair, 32'(100 * (pair + 1)));
      pair_write(pair, 0, 32'h0000_0020);
      pair_write(pair, 'h30 + pair, 32'(pair_pattern(pair, 'h30 + pair)));
      pair_write(pair, 'h48 + pair, 32'(pair_pattern(pair, 'h48 + pair)));
      pair_write(pair, 'h55, 32'(pair_pattern(pair, 'h55)));
    end

    // a top write, then a partition read, under APB reset pulses at every phase
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 34; step++) begin
        width = step % 3 == 0 ? 3.7 : (step % 3 == 1 ? 21.3 : 47.9);
        offset = -60.0 + real'(step) * 11.3 + 0.23;
        decoy = 4 + (step + 1) % 4;
        other = 8 + step % 4;

        // the decoy is the last address before the access
        if (kind == 0) begin
          address = DESKEW_ADDRESS + 12'h8;
          if (decoy == 6)
            decoy = 1;
          old_value = top_shadow[6];
          new_value = 32'((old_value + 1 + step % 15) % 16);
          top_expect(decoy);
        end else begin
          address = pair_address(3, NEXT_OFFSET + 9'h054);
          old_value = {16'd0, pair_shadow[3]['h55]};
          new_value = old_value;
          pair_expect(1, 'h49);
        end

        @(negedge apb_pclk);
        fork
          begin
            repeat (4) @(negedge apb_pclk);
            apb_access(kind == 0 ? 1'b1 : 1'b0, address, new_value);
          end
          apb_reset_pulse(5.0 * APB_PERIOD + offset, width);
        join
        cut = access_aborted;
        if (access_aborted && kind == 1)
          reads_cut++;
        else if (access_error)
          fail($sformatf("access to 0x%03h got PSLVERR at an APB reset", address));
        else if (kind == 1 && access_rdata != old_value)
          fail($sformatf("read of 0x%03h returned 0x%08h before an APB reset, expected 0x%08h", address, access_rdata, old_value));

        // first access after the reset: a read of another register, or a write
        if (step % 2 == 0) begin
          top_expect(other);
        end else begin
          top_write(other, 32'(100 * (other - 7) + step));
          top_expect(other);
        end

        // the write is performed in full or not at all
        apb_read(address, data);
        if (data != old_value && data != new_value)
          fail($sformatf("0x%03h holds 0x%08h after an APB reset across its write, expected 0x%08h or 0x%08h", address, data, old_value, new_value));
        if (kind == 0) begin
          if (cut && data == new_value)
            performed++;
          else if (cut)
            dropped++;
          top_shadow[6] = data;
          top_expect(decoy);
        end else begin
          pair_expect(1, 'h49);
        end
      end
    $display("APB reset cut %0d writes (%0d performed, %0d not) and %0d reads", performed + dropped, performed, dropped, reads_cut);
    if (performed + dropped == 0 || reads_cut == 0)
      fail("the sweep missed the accesses");

    // no other register moved
    for (int index = 0; index < 12; index++)
      if (index != 2 && index != 3)
        top_expect(index);
    for (int pair = 0; pair < 4; pair++)
      for (int index = 0; index < 128; index++)
        if (pair_register_kind(index) == 1 && (index < 'h10 || index >= 'h20))
          pair_expect(pair, index);
  endtask

  // Core stimulus. The engine runs on the falling edge of core_clk, so every input it drives
  // is captured at the next rising edge and every output it reads was set by the last one.
  // It checks the row just clocked before it drives the next, because core_rst_n clears the
  // outputs at once. Settings meant for a given row are set ahead and applied here, so that
  // no other process races the engine.

  localparam int CASE_ROWS = 16384;
  localparam int PARAMETER_WORDS = 21;
  localparam int DECISION_LATENCY = 48;
  localparam int READY_EDGE = 310;

  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_PATTERN = 1;
  localparam int SOURCE_CHANNEL = 2;

  test_channel channel ();

  logic [119:0] case_row [CASE_ROWS];
  logic [119:0] case_check [CASE_ROWS];
  logic [31:0]  case_parameter [PARAMETER_WORDS];
  logic [31:0]  parameter_check [PARAMETER_WORDS];
  string        case_name;
  logic         pulses_loaded;
  int           case_length;

  logic        engine_on;
  logic        check_reset_outputs;
  logic        replay;
  int          row;
  int          sample_source;
  int          channel_rows;
  int          reset_rows_left;
  int          impulse_row;
  int          impulse_pair;
  logic        impulse_early;
  logic [9:0]  impulse_level;
  int          pattern_level;
  int          flip_row;
  logic [3:0]  flip_mask;
  logic [22:0] tx_state [4];
  logic        tx_random;
  logic [3:0]  tx_level;

  // row checks
  int          row_mismatches;
  int          sample_mismatches;
  int          window_start [2];
  int          window_end [2];
  int          decision_errors [2][4];
  logic        check_decisions;
  int          readiness_edge;
  int          far_echo_delay [4];
  int          fe_check_from [4];
  logic        check_readiness;
  logic [11:0] phase_trace [CASE_ROWS];

  // sustained throughput over 1000 rows from the first pcs_rx_valid
  int          valid_row;
  int          delivered [4];

  task automatic load_parameters(input string name);
    string file_name;
    case_name = name;
    file_name = {"tests/cases/", name, "_channel.hex"};
    for (int word = 0; word < PARAMETER_WORDS; word++) begin
      case_parameter[word] = 32'h0000_0000;
      parameter_check[word] = 32'hFFFF_FFFF;
    end
    $readmemh(file_name, case_parameter);
    $readmemh(file_name, parameter_check);
    for (int word = 0; word < PARAMETER_WORDS; word++)
      if (case_parameter[word] != parameter_check[word]) begin
        fail($sformatf("%s holds no word %0d", file_name, word));
        $finish;
      end
    case_length = int'(case_parameter[0]);
    if (case_length < 100 || case_length >= CASE_ROWS || case_parameter[1] != DECISION_LATENCY) begin
      fail($sformatf("%s: %0d rows and a decision latency of %0d do not suit the bench", file_name, case_length, case_parameter[1]));
      $finish;
    end
  endtask

  // exactly case_length rows
  task automatic load_case(input string name);
    string file_name;
    load_parameters(name);
    file_name = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < CASE_ROWS; index++) begin
      case_row[index] = '0;
      case_check[index] = '1;
    end
    $readmemh(file_name, case_row);
    $readmemh(file_name, case_check);
    for (int index = 0; index <= case_length; index++)
      if ((case_row[index] == case_check[index]) != (index < case_length)) begin
        fail($sformatf("%s does not hold exactly %0d rows (row %0d)", file_name, case_length, index));
        $finish;
      end
  endtask

  // channel of the loaded case, with another far-echo delay where a run asks for one
  task automatic start_channel(input int delay);
    logic [22:0] far_seeds [4];
    logic [22:0] noise_seeds [4];
    int          offsets [4];
    for (int pair = 0; pair < 4; pair++) begin
      far_seeds[pair] = case_parameter[2 + pair][22:0];
      noise_seeds[pair] = case_parameter[6 + pair][22:0];
      offsets[pair] = int'(case_parameter[11 + pair]);
    end
    if (!pulses_loaded)
      channel.load("tests/cases/channel_pulses.hex");
    pulses_loaded = 1'b1;
    channel.start(far_seeds, noise_seeds, offsets, delay < 0 ? int'(case_parameter[10]) : delay);
    if (case_parameter[15] != 32'hFFFF_FFFF)
      channel.step_offset(int'(case_parameter[15]), int'(case_parameter[16]));
    channel_rows = 0;
  endtask

  task automatic start_tx(input logic [22:0] seeds [4]);
    for (int pair = 0; pair < 4; pair++)
      tx_state[pair] = seeds[pair];
    tx_random = 1'b1;
  endtask

  function automatic logic [3:0] next_tx();
    logic [3:0] symbols;
    if (!tx_random)
      return tx_level;
    for (int pair = 0; pair < 4; pair++) begin
      symbols[pair] = tx_state[pair][22] ^ tx_state[pair][17];
      tx_state[pair] = {tx_state[pair][21:0], symbols[pair]};
    end
    return symbols;
  endfunction

  function automatic string row_text(input logic [11:0] phase, input logic [3:0] tx, input logic [3:0] decision,
                                     input logic valid, input logic [7:0] status);
    return $sformatf("afe_phase 0x%03h afe_tx_symbol 0x%h pcs_rx_decision 0x%h pcs_rx_valid %0d pcs_pair_status 0x%02h",
                     phase, tx, decision, valid, status);
  endfunction

  task automatic compare_row(input int index);
    logic [119:0] expected;
    expected = case_row[index];
    if (afe_phase !== expected[91:80] || afe_tx_symbol !== expected[111:108] || pcs_rx_decision !== expected[107:104] ||
        pcs_rx_valid !== expected[100] || pcs_pair_status !== expected[99:92]) begin
      row_mismatches++;
      if (row_mismatches <= 4)
        fail($sformatf("%s row %0d: got %s, model %s", case_name, index,
                       row_text(afe_phase, afe_tx_symbol, pcs_rx_decision, pcs_rx_valid, pcs_pair_status),
                       row_text(expected[91:80], expected[111:108], expected[107:104], expected[100], expected[99:92])));
    end
  endtask

  // readiness after a core reset, from the latency tables with DESKEW at 0
  task automatic check_status_timing(input int index);
    int          status_edge;
    logic [7:0]  expected;
    status_edge = index - readiness_edge;
    expected = '0;
    for (int pair = 0; pair < 4; pair++) begin
      expected[2 * pair] = status_edge >= READY_EDGE;
      expected[2 * pair + 1] = status_edge >= far_echo_delay[pair] + 27 + 42;
      if (status_edge < fe_check_from[pair])
        expected[2 * pair + 1] = pcs_pair_status[2 * pair + 1];
    end
    if (pcs_pair_status !== expected || pcs_rx_valid !== (status_edge >= READY_EDGE)) begin
      row_mismatches++;
      if (row_mismatches <= 4)
        fail($sformatf("row %0d, edge %0d after the core reset: pcs_pair_status 0x%02h pcs_rx_valid %0d, expected 0x%02h %0d",
                       index, status_edge, pcs_pair_status, pcs_rx_valid, expected, status_edge >= READY_EDGE));
    end
  endtask

  task automatic count_decisions(input int index);
    for (int window = 0; window < 2; window++)
      if (index >= window_start[window] && index < window_end[window])
        for (int pair = 0; pair < 4; pair++)
          if (pcs_rx_decision[pair] !== channel.far_symbol(pair, index - DECISION_LATENCY))
            decision_errors[window][pair]++;
  endtask

  task automatic count_delivered(input int index);
    if (valid_row < 0 && pcs_rx_valid === 1'b1)
      valid_row = index;
    if (valid_row >= 0 && index < valid_row + 1000)
      for (int pair = 0; pair < 4; pair++)
        if (pcs_pair_status[2 * pair] === 1'b1 && (!replay || pcs_rx_decision[pair] === case_row[index][104 + pair]))
          delivered[pair]++;
  endtask

  task automatic engine_step();
    logic [79:0] sample;
    logic [3:0]  tx;
    logic        reset_n;
    int          index;

    // outputs after the previous row
    index = row - 1;
    if (index >= 0) begin
      if (index < CASE_ROWS)
        phase_trace[index] = afe_phase;
      if (replay)
        compare_row(index);
      if (check_readiness && index >= readiness_edge)
        check_status_timing(index);
      if (check_decisions)
        count_decisions(index);
      count_delivered(index);
    end
    if (replay && row == case_length) begin
      replay = 1'b0;
      engine_on = 1'b0;
      afe_sample = '0;
      pcs_tx_symbol = '0;
      return;
    end

    // inputs of this row
    sample = '0;
    if (sample_source == SOURCE_CHANNEL) begin
      if (channel_rows > 0)
        channel.transmit(afe_tx_symbol);
      sample = channel.sample(afe_phase);
      channel_rows++;
    end else if (sample_source == SOURCE_PATTERN) begin
      // noiseless 1-D^2 signal of the symbols 1100 repeated, on both samples, so that any
      // main-tap position sees it
      for (int half = 0; half < 8; half++)
        sample[10 * half +: 10] = 10'(row % 4 < 2 ? pattern_level : -pattern_level);
    end
    if (replay && row_mismatches == 0 && sample != case_row[row][79:0]) begin
      sample_mismatches++;
      if (sample_mismatches <= 2)
        fail($sformatf("%s row %0d: the bench's channel gives afe_sample 0x%020h, the case 0x%020h", case_name, row, sample, case_row[row][79:0]));
    end
    if (row == impulse_row && impulse_early)
      sample[20 * impulse_pair +: 10] = impulse_level;
    else if (row == impulse_row)
      sample[20 * impulse_pair + 10 +: 10] = sample[20 * impulse_pair + 19] ? 10'sd511 : -10'sd512;

    if (replay) begin
      tx = case_row[row][115:112];
      reset_n = case_row[row][116];
    end else begin
      tx = next_tx();
      reset_n = reset_rows_left == 0;
      if (reset_rows_left > 0)
        reset_rows_left--;
    end
    if (row >= flip_row)
      tx ^= flip_mask;
    if (!reset_n && check_readiness)
      readiness_edge = row + 1;

    afe_sample = sample;
    pcs_tx_symbol = tx;
    core_rst_n = reset_n;
    row++;
  endtask

  always @(negedge core_clk)
    if (engine_on)
      engine_step();

  // while the core is in reset every AFE and PCS output is 0
  always @(negedge core_rst_n or posedge core_clk or negedge core_clk)
    if (core_rst_n === 1'b0 && check_reset_outputs) begin
      #0.1;
      if (core_rst_n === 1'b0 && {afe_phase, afe_tx_symbol, pcs_rx_decision, pcs_rx_valid, pcs_pair_status} !== '0)
        fail($sformatf("outputs during a core reset: %s", row_text(afe_phase, afe_tx_symbol, pcs_rx_decision, pcs_rx_valid, pcs_pair_status)));
    end

  task automatic engine_clear();
    row = 0;
    for (int index = 0; index < CASE_ROWS; index++)
      phase_trace[index] = '0;
    sample_source = SOURCE_ZERO;
    reset_rows_left = 0;
    impulse_row = -1;
    impulse_pair = 0;
    impulse_early = 1'b0;
    impulse_level = '0;
    pattern_level = 256;
    flip_row = CASE_ROWS;
    flip_mask = '0;
    tx_random = 1'b0;
    tx_level = '0;
    row_mismatches = 0;
    sample_mismatches = 0;
    check_decisions = 1'b0;
    check_readiness = 1'b0;
    readiness_edge = CASE_ROWS;
    valid_row = -1;
    for (int pair = 0; pair < 4; pair++) begin
      delivered[pair] = 0;
      far_echo_delay[pair] = 32;
      fe_check_from[pair] = 0;
    end
    for (int window = 0; window < 2; window++) begin
      window_start[window] = 0;
      window_end[window] = 0;
      for (int pair = 0; pair < 4; pair++)
        decision_errors[window][pair] = 0;
    end
  endtask

  // Hold the core in reset, then replay the case from its first row, which is a reset row
  task automatic start_case(input string name);
    load_case(name);
    engine_on = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    afe_sample = '0;
    pcs_tx_symbol = '0;
    repeat (3) @(negedge core_clk);
    #1;
    engine_clear();
    start_channel(-1);
    sample_source = SOURCE_CHANNEL;
    check_decisions = 1'b1;
    check_readiness = 1'b1;
    for (int window = 0; window < 2; window++) begin
      window_start[window] = int'(case_parameter[17 + 2 * window]);
      window_end[window] = int'(case_parameter[18 + 2 * window]);
    end
    replay = 1'b1;
    engine_on = 1'b1;
  endtask

  task automatic finish_case();
    wait (!engine_on);
    if (row_mismatches > 0)
      fail($sformatf("%s: %0d rows differ from the model", case_name, row_mismatches));
    check_windows();
  endtask

  task automatic check_windows();
    for (int window = 0; window < 2; window++)
      if (window_end[window] > window_start[window])
        for (int pair = 0; pair < 4; pair++)
          if (decision_errors[window][pair] > 0)
            fail($sformatf("pair %0d: %0d decisions differ from the far-end symbols in rows %0d to %0d",
                           pair, decision_errors[window][pair], window_start[window], window_end[window] - 1));
  endtask

  // Latency figures. Each pair gets three segments that start from a core reset at the same
  // phase of both clocks: a reference, one with an impulse on its late sample, and one with
  // the transmit symbol of the next pair inverted. Only the measured pair is in the loop, its
  // adaptation is off, the main-tap hold is on with HOLD_AFTER at 0 so that its timing error
  // flows from the first ready symbol, and FFE_0 and NEXT_1_0 are set so that both changes
  // take the shortest path. The samples are a noiseless 1100 pattern, which gives every
  // symbol a nonzero Mueller-Muller weight. The first row where afe_phase departs from the
  // reference gives the latency, counted inclusively from the capturing edge.

  localparam int CHANGE_ROW = 302;
  localparam int MAIN_TAP = 3;
  localparam int SEGMENT_ROWS = CHANGE_ROW + 40;

  logic [11:0] reference_trace [SEGMENT_ROWS];
  longint      grid_ps;

  task automatic find_grid();
    longint core_ps;
    core_ps = longint'(core_period * 1000.0);
    grid_ps = 0;
    for (longint cycles = 1; cycles <= 64 && grid_ps == 0; cycles++)
      if ((cycles * core_ps) % 20000 == 0)
        grid_ps = cycles * core_ps;
    if (grid_ps == 0)
      fail($sformatf("core period %0.3f ns and APB period 20 ns never meet in phase", core_period));
  endtask

  // a core reset at the same phase of both clocks, with the pattern source
  task automatic segment_start();
    longint now_ps;
    do begin
      @(negedge core_clk);
      now_ps = longint'($realtime * 1000.0);
    end while (now_ps % grid_ps != grid_ps / 2);
    #1;
    engine_clear();
    sample_source = SOURCE_PATTERN;
    reset_rows_left = 4;
  endtask

  task automatic latency_segment(input int pair, input int kind);
    segment_start();
    if (kind == 1) begin
      impulse_row = CHANGE_ROW;
      impulse_pair = pair;
    end else if (kind == 2) begin
      flip_row = CHANGE_ROW;
      flip_mask = 4'(1 << ((pair + 1) % 4));
    end
    engine_on = 1'b1;
    @(posedge core_rst_n);
    wait_edge(24);
    apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0020);
    apb_write(pair_address(pair, HOLD_AFTER_OFFSET), 32'h0000_0000);
    apb_write(pair_address(pair, FFE_OFFSET), 32'h0000_0100);
    apb_write(pair_address(pair, NEXT_OFFSET), 32'h0000_0100);
    apb_write(TIMING_CTRL_ADDRESS, 32'h0000_A201 | 32'(1 << (4 + pair)));
    if (edge_count >= 250)
      fail($sformatf("latency set-up of pair %0d ended at edge %0d, after the pair became ready", pair, edge_count));
    wait (row > SEGMENT_ROWS);
    engine_on = 1'b0;
  endtask

  function automatic int first_departure();
    for (int index = 0; index < SEGMENT_ROWS; index++)
      if (phase_trace[index] !== reference_trace[index])
        return index;
    return -1;
  endfunction

  // The partitions' transmit registers are not visible at the ports, so a pair's arrival is
  // its transmit count to afe_phase less the part behind the partition's input register,
  // which is the sample count less the sample's own registers up to that input register.
  localparam int SAMPLE_ARRIVAL = 3;
  localparam int TX_ARRIVAL = 3;
  localparam int LOOP_CYCLES = 17;

  task automatic measure_latency();
    int departure;
    int count;
    int sample_latency;
    int sample_cycles [4];
    int tx_latency [4];
    int tx_arrival [4];
    int earliest;
    int latest;
    find_grid();
    if (grid_ps == 0)
      return;
    sample_latency = 0;
    for (int pair = 0; pair < 4; pair++) begin
      latency_segment(pair, 0);
      for (int index = 0; index < SEGMENT_ROWS; index++)
        reference_trace[index] = phase_trace[index];
      for (int kind = 1; kind < 3; kind++) begin
        latency_segment(pair, kind);
        departure = first_departure();
        if (departure < 0) begin
          fail($sformatf("pair %0d: change %0d (1 sample, 2 transmit symbol) never reached afe_phase", pair, kind));
          departure = SEGMENT_ROWS;
        end else if (departure < CHANGE_ROW) begin
          fail($sformatf("pair %0d: afe_phase departs at row %0d, before the change at row %0d", pair, departure, CHANGE_ROW));
        end
        count = departure - CHANGE_ROW + 1;
        if (kind == 1)
          sample_cycles[pair] = count;
        else
          tx_latency[pair] = count;
      end
      if (sample_cycles[pair] > sample_latency)
        sample_latency = sample_cycles[pair];
      tx_arrival[pair] = tx_latency[pair] - sample_cycles[pair] + SAMPLE_ARRIVAL;

      // pcs_tx_symbol of pair p+1 reaches afe_phase through partition p
      $display("PAIR %0d sample_to_phase_cycles %0d", pair, sample_cycles[pair]);
      $display("PAIR %0d tx_to_phase_cycles %0d", pair, tx_latency[pair]);
      $display("PAIR %0d tx_arrival_cycles %0d", pair, tx_arrival[pair]);
      if (sample_cycles[pair] != LOOP_CYCLES)
        fail($sformatf("pair %0d: sample to afe_phase takes %0d cycles, the specification gives %0d", pair, sample_cycles[pair], LOOP_CYCLES));
      if (tx_arrival[pair] != TX_ARRIVAL)
        fail($sformatf("pair %0d: transmit symbols reach the partition in %0d cycles, the specification gives %0d", pair, tx_arrival[pair], TX_ARRIVAL));
    end
    earliest = tx_latency[0];
    latest = tx_latency[0];
    for (int pair = 1; pair < 4; pair++) begin
      if (tx_latency[pair] < earliest)
        earliest = tx_latency[pair];
      if (tx_latency[pair] > latest)
        latest = tx_latency[pair];
    end
    $display("FIGURE sample_to_phase_cycles %0d", sample_latency);
    $display("FIGURE tx_arrival_spread_cycles %0d", latest - earliest);
    if (latest != earliest)
      fail($sformatf("transmit symbols reach the partitions %0d to %0d cycles apart", earliest, latest));
  endtask

  // status registers against the ports during traffic
  task automatic check_live_registers();
    logic [31:0] data;
    apb_read(PHASE_ADDRESS, data);
    if (!port_value_seen(0, data))
      fail($sformatf("PHASE reads 0x%08h, never on afe_phase during the access", data));
    apb_read(PAIR_STATUS_ADDRESS, data);
    if (!port_value_seen(1, data))
      fail($sformatf("PAIR_STATUS reads 0x%08h, never on pcs_pair_status during the access", data));
  endtask

  task automatic wait_row(input int target);
    wait (row >= target || !engine_on);
  endtask

  // phase statistics over rows [first_row, end_row), unwrapped around the first value
  task automatic phase_window(input int first_row, input int end_row, output int mean, output int spread);
    int reference;
    int offset;
    int lowest;
    int highest;
    longint total;
    reference = int'(phase_trace[first_row]);
    lowest = 0;
    highest = 0;
    total = 0;
    for (int index = first_row; index < end_row; index++) begin
      offset = ((int'(phase_trace[index]) - reference + 6144) % 4096) - 2048;
      total += offset;
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
    end
    mean = (reference + int'(total / (end_row - first_row)) + 4096) % 4096;
    spread = highest - lowest;
  endtask

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int phase_difference(input int later, input int earlier);
    return ((later - earlier + 6144) % 4096) - 2048;
  endfunction

  // runs

  task automatic run_workload();
    int slowest;
    measure_latency();
    start_case("workload");
    wait_row(1000);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_row(2000);
    check_live_registers();
    wait_row(6000);
    check_live_registers();
    finish_case();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    slowest = delivered[0];
    for (int pair = 1; pair < 4; pair++)
      if (delivered[pair] < slowest)
        slowest = delivered[pair];
    $display("FIGURE pair_symbols_per_kcycle %0d", slowest);
    if (slowest != 1000)
      fail($sformatf("the slowest pair delivered %0d decisions in 1000 cycles", slowest));
  endtask

  task automatic run_phase_step();
    int step_row;
    int before_mean;
    int before_spread;
    int after_mean;
    int after_spread;
    start_case("phase_step");
    step_row = int'(case_parameter[15]);
    if (int'(case_parameter[16]) != 512 || step_row < 2000 || step_row > case_length - 2000)
      fail("the phase_step case has no T/8 step with room around it");
    finish_case();
    phase_window(step_row - 1000, step_row, before_mean, before_spread);
    phase_window(case_length - 1000, case_length, after_mean, after_spread);
    $display("afe_phase %0d (spread %0d) before the step, %0d (spread %0d) at the end", before_mean, before_spread, after_mean, after_spread);
    if (before_spread > 160 || after_spread > 160)
      fail($sformatf("afe_phase is not locked: spread %0d before the step and %0d at the end", before_spread, after_spread));
    if (phase_difference(after_mean, before_mean) < -612 || phase_difference(after_mean, before_mean) > -412)
      fail($sformatf("afe_phase moved by %0d after a step of +512 in the channel, expected -512", phase_difference(after_mean, before_mean)));
  endtask

  task automatic run_core_reset();
    start_case("core_reset");
    wait_row(3000);
    check_live_registers();

    // the first access after the mid-traffic reset, with the reset value
    for (int index = 1; index < case_length; index++)
      if (case_row[index][116] == 1'b0 && case_row[index - 1][116] == 1'b1) begin
        wait_row(index + 1);
        @(posedge core_rst_n);
        apb_write(TIMING_CTRL_ADDRESS, TIMING_CTRL_RESET);
        apb_expect(TIMING_CTRL_ADDRESS, TIMING_CTRL_RESET, "TIMING_CTRL after the core reset");
        apb_expect(pair_address(3, PAIR_CTRL_OFFSET), 32'h0000_003F, "pair 3 PAIR_CTRL after the core reset");
        break;
      end
    finish_case();
  endtask

  task automatic run_tx_patterns();
    start_case("constant");
    finish_case();
    start_case("alternating");
    finish_case();
  endtask

  task automatic run_apb_reset_traffic();
    start_case("workload");

    // a write of the value already held, cut by an APB reset, then the first access after it
    wait_row(4000);
    @(negedge apb_pclk);
    fork
      begin
        repeat (4) @(negedge apb_pclk);
        apb_access(1'b1, TIMING_CTRL_ADDRESS, TIMING_CTRL_RESET);
      end
      apb_reset_pulse(5.0 * APB_PERIOD + 3.0 * APB_PERIOD + 4.37, 2.0 * APB_PERIOD);
    join
    apb_expect(ID_ADDRESS, ID_VALUE, "ID after an APB reset");
    apb_expect(TIMING_CTRL_ADDRESS, TIMING_CTRL_RESET, "TIMING_CTRL after an APB reset");
    check_live_registers();

    // a partition read cut by an APB reset
    wait_row(6000);
    @(negedge apb_pclk);
    fork
      begin
        repeat (4) @(negedge apb_pclk);
        apb_access(1'b0, pair_address(2, STEP_OFFSET), 32'h0);
      end
      apb_reset_pulse(5.0 * APB_PERIOD + 6.0 * APB_PERIOD + 11.9, 7.3);
    join
    apb_expect(pair_address(1, PAIR_CTRL_OFFSET), 32'h0000_003F, "pair 1 PAIR_CTRL after an APB reset");
    apb_expect(pair_address(2, STEP_OFFSET), 32'h0000_6A86, "pair 2 STEP after an APB reset");
    finish_case();
  endtask

  // traffic of the workload channel, driven by the bench and not compared row by row
  task automatic start_traffic(input int delay);
    logic [22:0] seeds [4];
    load_parameters("workload");
    engine_on = 1'b0;
    @(negedge core_clk);
    #1;
    engine_clear();
    start_channel(delay);
    seeds = '{23'h235FE8, 23'h63524B, 23'h1E2A02, 23'h000001};
    start_tx(seeds);
    sample_source = SOURCE_CHANNEL;
    reset_rows_left = 4;
    engine_on = 1'b1;
  endtask

  task automatic run_fe_max_delay();
    localparam int RESET_ROW = 600;
    int done_edge [4];
    start_traffic(3998);
    wait_row(RESET_ROW);
    #1;
    reset_rows_left = 4;
    check_readiness = 1'b1;
    check_decisions = 1'b1;
    window_start[0] = RESET_ROW + 3000;
    window_end[0] = CASE_ROWS;
    for (int pair = 0; pair < 4; pair++) begin
      far_echo_delay[pair] = 4000;
      fe_check_from[pair] = pair == 3 ? 0 : CASE_ROWS;
    end

    // pair D in the first access after the reset, the others after it, whose far-echo
    // ready may rise at the 32-symbol delay until their write lands
    @(posedge core_rst_n);
    apb_write(FE_DELAY_ADDRESS + 12'hC, 32'd4000);
    done_edge[3] = edge_count;
    for (int pair = 0; pair < 3; pair++) begin
      apb_write(FE_DELAY_ADDRESS + 12'(4 * pair), 32'd4000);
      done_edge[pair] = edge_count;
    end
    for (int pair = 0; pair < 3; pair++)
      fe_check_from[pair] = done_edge[pair] + 48;
    if (done_edge[3] >= 59)
      fail($sformatf("the first access after the reset completed at edge %0d, after the 32-symbol window was full", done_edge[3]));
    wait_edge(4000 + 27 + 42 + 400);
    engine_on = 1'b0;
    if (row_mismatches > 0)
      fail($sformatf("%0d rows with wrong status after the reset", row_mismatches));
    window_end[0] = row - 1;
    check_windows();
  endtask

  // Each pair gets its own far-echo delay, in the channel and in FE_DELAY, so every pair
  // reads another word of the delay line. The far echo is four times the test channel's,
  // which the decisions survive only when it is cancelled (about 160 errors in 1,000 rows
  // with the pair's far echo frozen).
  localparam int FAR_ECHO_GAIN = 4;

  task automatic run_fe_delays();
    int delays [4] = '{37, 150, 420, 900};
    int done_edge [4];
    start_traffic(-1);
    for (int pair = 0; pair < 4; pair++) begin
      channel.set_far_echo(pair, delays[pair] - 2, FAR_ECHO_GAIN);
      far_echo_delay[pair] = delays[pair];
      fe_check_from[pair] = CASE_ROWS;
    end
    check_readiness = 1'b1;
    @(posedge core_rst_n);
    for (int pair = 0; pair < 4; pair++) begin
      apb_write(FE_DELAY_ADDRESS + 12'(4 * pair), 32'(delays[pair]));
      done_edge[pair] = edge_count;
    end
    for (int pair = 0; pair < 4; pair++)
      fe_check_from[pair] = done_edge[pair] + 48;
    $display("FE_DELAY writes done at edges %0d %0d %0d %0d", done_edge[0], done_edge[1], done_edge[2], done_edge[3]);
    check_decisions = 1'b1;
    window_start[0] = 2000;
    window_end[0] = 3000;
    wait_row(window_end[0] + 1);
    engine_on = 1'b0;
    if (row_mismatches > 0)
      fail($sformatf("%0d rows with wrong status after the reset", row_mismatches));
    check_windows();
  endtask

  // Lock with pair A alone and with all four at the same gain. The phase must settle with
  // the decisions right, and since the sum is scaled by the number of pairs it must also
  // set off toward lock at about the same rate in both. An unscaled sum is several times faster.
  localparam int LOOP_ROWS_LIMIT = 9000;
  localparam int PAIR_SCALE [4] = '{256, 128, 85, 64};

  task automatic loop_segment(input logic [3:0] mask, output int slew);
    int mean;
    int spread;
    int moved;
    start_traffic(-1);
    @(posedge core_rst_n);
    wait_edge(24);
    apb_write(TIMING_CTRL_ADDRESS, 32'h0000_A201 | 32'(mask) << 4);
    wait (afe_phase != 12'd0 || row >= LOOP_ROWS_LIMIT - 3000);
    moved = row;
    wait_row(moved + 3000);
    check_decisions = 1'b1;
    window_start[0] = row;
    window_end[0] = row + 1000;
    wait_row(window_end[0] + 1);
    engine_on = 1'b0;
    check_windows();
    if (moved >= LOOP_ROWS_LIMIT - 3000) begin
      fail($sformatf("with pair mask 0x%h afe_phase never left 0", mask));
      slew = 0;
      return;
    end
    slew = phase_difference(int'(phase_trace[moved + 50]), 0);
    phase_window(window_start[0], window_end[0], mean, spread);
    $display("pair mask 0x%h: afe_phase leaves 0 at row %0d, is %0d 50 rows later, and %0d (spread %0d) over rows %0d to %0d",
             mask, moved, slew, mean, spread, window_start[0], window_end[0] - 1);
    if (spread > 160)
      fail($sformatf("with pair mask 0x%h afe_phase does not settle: spread %0d over 1000 rows", mask, spread));
  endtask

  // Open loop: the pattern source ignores afe_phase, so pair A's timing errors are the same
  // in every segment. Only pair A has HOLD_AFTER at 0, so the other pairs send zeros and a
  // wider mask changes nothing but the scale K.
  task automatic open_loop_segment(input logic [3:0] mask, input logic [15:0] late_tap, input logic [15:0] main_tap,
                                   input int level, input int impulse);
    segment_start();
    pattern_level = level;
    if (impulse != 0) begin
      impulse_row = CHANGE_ROW;
      impulse_pair = 0;
      impulse_early = 1'b1;
      impulse_level = 10'(impulse);
    end
    engine_on = 1'b1;
    @(posedge core_rst_n);
    wait_edge(24);
    apb_write(pair_address(0, PAIR_CTRL_OFFSET), 32'h0000_0020);
    apb_write(pair_address(0, HOLD_AFTER_OFFSET), 32'h0000_0000);
    apb_write(pair_address(0, FFE_OFFSET), {16'd0, late_tap});
    apb_write(pair_address(0, FFE_OFFSET + 9'(4 * MAIN_TAP)), {16'd0, main_tap});
    apb_write(TIMING_CTRL_ADDRESS, 32'h0000_A201 | 32'(mask) << 4);
    if (edge_count >= 250)
      fail($sformatf("open-loop set-up with mask 0x%h ended at edge %0d, after the pair became ready", mask, edge_count));
    wait (row > SEGMENT_ROWS);
    engine_on = 1'b0;
  endtask

  task automatic run_loop_gain();
    int single_slew;
    int all_slew;
    logic [3:0]  masks [4] = '{4'b0001, 4'b0101, 4'b1011, 4'b1111};
    int          impulses [4] = '{0, 250, 340, 511};
    int          moved [4];
    logic [11:0] traces [4][SEGMENT_ROWS];
    loop_segment(4'b0001, single_slew);
    loop_segment(4'b1111, all_slew);
    if (single_slew * all_slew <= 0 || magnitude(all_slew) > 2 * magnitude(single_slew) + 16 ||
        magnitude(single_slew) > 2 * magnitude(all_slew) + 16)
      fail($sformatf("50 rows after it leaves 0, afe_phase is at %0d with one pair and %0d with four at the same gain", single_slew, all_slew));

    // the same timing errors through masks of one to four pairs
    find_grid();
    if (grid_ps == 0)
      return;
    for (int count = 0; count < 4; count++) begin
      open_loop_segment(masks[count], 16'h0100, 16'h0800, 256, 0);
      moved[count] = phase_difference(int'(phase_trace[SEGMENT_ROWS - 1]), 0);
    end
    $display("open loop, afe_phase at row %0d with 1 to 4 pairs in the mask: %0d %0d %0d %0d",
             SEGMENT_ROWS - 1, moved[0], moved[1], moved[2], moved[3]);
    if (magnitude(moved[0]) < 200)
      fail($sformatf("open loop with pair A alone, afe_phase moved by only %0d", moved[0]));
    for (int count = 1; count < 4; count++)
      if (magnitude(moved[count] * 256 - moved[0] * PAIR_SCALE[count]) > 4 * 256 + magnitude(moved[0]) * PAIR_SCALE[count] / 50)
        fail($sformatf("open loop with %0d pairs in the mask 0x%h, afe_phase moved by %0d, expected %0d * %0d / 256",
                       count + 1, masks[count], moved[count], moved[0], PAIR_SCALE[count]));

    // One symbol of pair A gets a large sample through a main tap of 4.0 on a quiet pattern
    // of 64. Errors of about -1000, -1360 and -2040 then reach the loop. The second and
    // third lie beyond the 11-bit timing error, so both must give the trace of -1024.
    for (int kind = 0; kind < 4; kind++) begin
      open_loop_segment(4'b0001, 16'h0000, 16'h2000, 64, impulses[kind]);
      for (int index = 0; index < SEGMENT_ROWS; index++)
        traces[kind][index] = phase_trace[index];
    end
    moved[0] = phase_difference(int'(traces[0][SEGMENT_ROWS - 1]), 0);
    moved[1] = phase_difference(int'(traces[1][SEGMENT_ROWS - 1]), 0);
    moved[2] = phase_difference(int'(traces[2][SEGMENT_ROWS - 1]), 0);
    moved[3] = phase_difference(int'(traces[3][SEGMENT_ROWS - 1]), 0);
    $display("open loop, afe_phase at row %0d with no impulse and impulses of %0d, %0d and %0d: %0d %0d %0d %0d",
             SEGMENT_ROWS - 1, impulses[1], impulses[2], impulses[3], moved[0], moved[1], moved[2], moved[3]);
    if (moved[0] != 0 || moved[1] == 0)
      fail($sformatf("open loop on a quiet pattern, afe_phase moved by %0d without the impulse and %0d with it", moved[0], moved[1]));
    for (int index = 0; index < SEGMENT_ROWS; index++)
      if (traces[2][index] !== traces[3][index]) begin
        fail($sformatf("impulses of %0d and %0d, both past the timing error's limit, give afe_phase 0x%03h and 0x%03h at row %0d",
                       impulses[2], impulses[3], traces[2][index], traces[3][index], index));
        break;
      end
    if (moved[1] * moved[2] <= 0 || magnitude(moved[1]) > magnitude(moved[2]))
      fail($sformatf("a timing error past its limit moves afe_phase by %0d, one within it by %0d", moved[2], moved[1]));
  endtask

  // Coefficients in traffic

  localparam int UNIT_FFE = 0;
  localparam int UNIT_NEXT = 2;
  localparam int UNIT_FAR_ECHO = 3;
  localparam int UNIT_DFE = 4;
  localparam logic [3:0] CONSTANT_TX = 4'b0101;

  // taps 0 to 7 of the FFE exist at every length
  function automatic int unit_size(input int unit);
    case (unit)
      UNIT_FFE: return 8;
      UNIT_NEXT: return 48;
      UNIT_FAR_ECHO: return 16;
      default: return 9;
    endcase
  endfunction

  // NEXT index 16(j-1) + k, DFE index 0 for lag 1 and j-2 for lag j
  function automatic logic [8:0] coefficient_offset(input int unit, input int index);
    case (unit)
      UNIT_FFE: return FFE_OFFSET + 9'(4 * index);
      UNIT_NEXT: return NEXT_OFFSET + 9'(4 * index);
      UNIT_FAR_ECHO: return FAR_ECHO_OFFSET + 9'(4 * index);
      default: return DFE_OFFSET + 9'(4 * index);
    endcase
  endfunction

  function automatic string unit_name(input int unit);
    case (unit)
      UNIT_FFE: return "FFE";
      UNIT_NEXT: return "NEXT";
      UNIT_FAR_ECHO: return "far echo";
      default: return "DFE";
    endcase
  endfunction

  task automatic coefficient_read(input int pair, input int unit, input int index, output logic signed [15:0] value);
    logic [31:0] data;
    apb_read(pair_address(pair, coefficient_offset(unit, index)), data);
    if (data[31:16] != 16'd0)
      fail($sformatf("pair %0d %s coefficient %0d reads 0x%08h, not zero-extended", pair, unit_name(unit), index, data));
    value = data[15:0];
  endtask

  task automatic coefficient_write(input int pair, input int unit, input int index, input logic [15:0] value);
    apb_write(pair_address(pair, coefficient_offset(unit, index)), {16'd0, value});
  endtask

  // value must lie in [low, high]
  task automatic expect_range(input int pair, input int unit, input int index, input int low, input int high, input string what);
    logic signed [15:0] value;
    coefficient_read(pair, unit, index, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("pair %0d %s coefficient %0d reads %0d %s, expected %0d to %0d", pair, unit_name(unit), index, value, what, low, high));
  endtask

  // With a constant transmit stream every tap of a NEXT or far-echo filter sees the same
  // symbol, so LMS trains only their sum and moves every tap by the same step. Two taps at
  // +32767 and -32768 then keep that sum while each step pushes one of them past its limit.
  task automatic limit_pair(input int pair, input int unit, input int top, input int bottom, input logic [31:0] step,
                            input logic [31:0] step_fe);
    apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0033);
    apb_write(pair_address(pair, STEP_OFFSET), step);
    apb_write(pair_address(pair, STEP_FE_OFFSET), step_fe);
    coefficient_write(pair, unit, top, 16'h7FFF);
    coefficient_write(pair, unit, bottom, 16'h8000);
    apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_003F);
  endtask

  task automatic check_limit_pair(input int pair, input int unit, input int top, input int bottom);
    logic signed [15:0] high;
    logic signed [15:0] low;
    coefficient_read(pair, unit, top, high);
    coefficient_read(pair, unit, bottom, low);
    if (high < 16'sd16384 || low > -16'sd16384)
      fail($sformatf("pair %0d %s coefficients %0d and %0d, written at +32767 and -32768, read %0d and %0d",
                     pair, unit_name(unit), top, bottom, high, low));
    if (high == 16'sh7FFF && low == 16'sh8000)
      fail($sformatf("pair %0d %s coefficients %0d and %0d never moved from their limits", pair, unit_name(unit), top, bottom));
    $display("pair %0d %s coefficients %0d and %0d, written at the limits, read %0d and %0d", pair, unit_name(unit), top, bottom, high, low);
  endtask

  task automatic run_coefficients();
    int                 frozen_unit [4] = '{UNIT_NEXT, UNIT_FFE, UNIT_DFE, UNIT_FAR_ECHO};
    int                 watched_unit [4] = '{UNIT_DFE, UNIT_DFE, UNIT_FFE, UNIT_DFE};
    logic signed [15:0] frozen [4][48];
    logic signed [15:0] watched [4][16];
    logic signed [15:0] value;
    logic signed [15:0] paired;
    int                 changed;
    int                 start_row;
    int                 elapsed;

    // constant transmit streams, loop off
    start_traffic(-1);
    tx_random = 1'b0;
    tx_level = CONSTANT_TX;
    @(posedge core_rst_n);
    wait_edge(24);
    apb_write(TIMING_CTRL_ADDRESS, 32'h0000_A2F0);
    wait_edge(1500);

    // one unit frozen in each pair
    for (int pair = 0; pair < 4; pair++)
      apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h3F & ~(32'd1 << frozen_unit[pair]));
    for (int pair = 0; pair < 4; pair++) begin
      for (int index = 0; index < unit_size(frozen_unit[pair]); index++)
        coefficient_read(pair, frozen_unit[pair], index, frozen[pair][index]);
      for (int index = 0; index < unit_size(watched_unit[pair]); index++)
        coefficient_read(pair, watched_unit[pair], index, watched[pair][index]);
    end

    // a write to a frozen unit is stored
    for (int pair = 0; pair < 4; pair++) begin
      frozen[pair][3] = frozen[pair][3] ^ 16'h0A50;
      coefficient_write(pair, frozen_unit[pair], 3, frozen[pair][3]);
    end
    wait_row(row + 300);

    for (int pair = 0; pair < 4; pair++) begin
      for (int index = 0; index < unit_size(frozen_unit[pair]); index++) begin
        coefficient_read(pair, frozen_unit[pair], index, value);
        if (value != frozen[pair][index])
          fail($sformatf("pair %0d %s coefficient %0d moved from %0d to %0d while the unit was frozen",
                         pair, unit_name(frozen_unit[pair]), index, frozen[pair][index], value));
      end
      changed = 0;
      for (int index = 0; index < unit_size(watched_unit[pair]); index++) begin
        coefficient_read(pair, watched_unit[pair], index, value);
        if (value != watched[pair][index])
          changed++;
      end
      $display("pair %0d: %s frozen, %0d of %0d %s coefficients moved", pair, unit_name(frozen_unit[pair]), changed,
               unit_size(watched_unit[pair]), unit_name(watched_unit[pair]));
      if (changed == 0)
        fail($sformatf("pair %0d: no %s coefficient moved with the unit enabled", pair, unit_name(watched_unit[pair])));
    end

    // limits in NEXT (pairs A and C) and far echo (B and D), with shifts that keep the
    // sum's loop stable across the three NEXT streams
    limit_pair(0, UNIT_NEXT, 0, 15, 32'h0000_6786, 32'h0000_0009);
    limit_pair(1, UNIT_FAR_ECHO, 0, 15, 32'h0000_6A86, 32'h0000_0007);
    limit_pair(2, UNIT_NEXT, 41, 38, 32'h0000_6786, 32'h0000_0009);
    limit_pair(3, UNIT_FAR_ECHO, 8, 7, 32'h0000_6A86, 32'h0000_0007);
    wait_row(row + 600);
    check_limit_pair(0, UNIT_NEXT, 0, 15);
    check_limit_pair(1, UNIT_FAR_ECHO, 0, 15);
    check_limit_pair(2, UNIT_NEXT, 41, 38);
    check_limit_pair(3, UNIT_FAR_ECHO, 8, 7);

    // FFE taps at both limits, paired by the hold, so that they share one increment and one
    // of either sign pushes one of them against its limit
    for (int pair = 0; pair < 3; pair++) begin
      apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0020);
      apb_write(pair_address(pair, HOLD_AFTER_OFFSET), 32'h0000_0000);
      apb_write(pair_address(pair, STEP_OFFSET), 32'h0000_6A8C);
      coefficient_write(pair, UNIT_FFE, MAIN_TAP - 3 + pair, pair % 2 == 0 ? 16'h7FFF : 16'h8000);
      coefficient_write(pair, UNIT_FFE, MAIN_TAP + 3 - pair, pair % 2 == 0 ? 16'h8000 : 16'h7FFF);
      apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0021);
    end
    apb_write(pair_address(3, PAIR_CTRL_OFFSET), 32'h0000_0000);
    wait_row(row + 400);
    for (int pair = 0; pair < 3; pair++)
      apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0000);
    check_limit_pair(0, UNIT_FFE, MAIN_TAP - 3, MAIN_TAP + 3);
    check_limit_pair(1, UNIT_FFE, MAIN_TAP + 2, MAIN_TAP - 2);
    check_limit_pair(2, UNIT_FFE, MAIN_TAP - 1, MAIN_TAP + 1);

    // A shift of 12 keeps every increment within 8. A tap written at a limit far from its
    // trained value is then walked back in small steps, which shows a limit that clamps too
    // wide. Only the unit under test adapts. Pair C holds its main tap, and the hold is
    // enabled before the FFE so that no update in flight meets an unheld main tap.
    for (int pair = 0; pair < 3; pair++) begin
      coefficient_write(pair, UNIT_FFE, MAIN_TAP - 3 + pair, 16'h0000);
      coefficient_write(pair, UNIT_FFE, MAIN_TAP + 3 - pair, 16'h0000);
    end
    apb_write(pair_address(0, STEP_OFFSET), 32'h0000_6A8C);
    apb_write(pair_address(1, STEP_OFFSET), 32'h0000_6A8C);
    apb_write(pair_address(2, STEP_OFFSET), 32'h0000_6A8C);
    apb_write(pair_address(3, STEP_OFFSET), 32'h0000_CA86);
    apb_write(pair_address(2, HOLD_AFTER_OFFSET), 32'h0000_0000);
    apb_write(pair_address(2, PAIR_CTRL_OFFSET), 32'h0000_0020);
    coefficient_read(2, UNIT_FFE, MAIN_TAP, frozen[2][MAIN_TAP]);
    coefficient_write(0, UNIT_FFE, 7, 16'h8000);
    coefficient_write(1, UNIT_FFE, 7, 16'h7FFF);
    coefficient_write(2, UNIT_FFE, MAIN_TAP - 1, 16'h8000);
    coefficient_write(2, UNIT_FFE, MAIN_TAP + 1, 16'h8000);
    coefficient_write(3, UNIT_DFE, 8, 16'h8000);
    start_row = row;
    apb_write(pair_address(0, PAIR_CTRL_OFFSET), 32'h0000_0001);
    apb_write(pair_address(1, PAIR_CTRL_OFFSET), 32'h0000_0001);
    apb_write(pair_address(2, PAIR_CTRL_OFFSET), 32'h0000_0021);
    apb_write(pair_address(3, PAIR_CTRL_OFFSET), 32'h0000_0010);
    wait_row(row + 400);
    for (int pair = 0; pair < 4; pair++)
      apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'h0000_0000);
    elapsed = row - start_row;
    expect_range(0, UNIT_FFE, 7, -32768 + 256, -32768 + 8 * elapsed, "after steps of at most 8 from -32768");
    expect_range(1, UNIT_FFE, 7, 32767 - 8 * elapsed, 32767 - 256, "after steps of at most 8 from +32767");
    expect_range(2, UNIT_FFE, MAIN_TAP - 1, -32768 + 256, -32768 + 8 * elapsed, "after steps of at most 8 from -32768");
    expect_range(3, UNIT_DFE, 8, -32768 + 256, -32768 + 8 * elapsed, "after steps of at most 8 from -32768");
    coefficient_read(2, UNIT_FFE, MAIN_TAP - 1, paired);
    coefficient_read(2, UNIT_FFE, MAIN_TAP + 1, value);
    if (value != paired)
      fail($sformatf("pair 2 FFE taps %0d and %0d under the hold read %0d and %0d, expected equal", MAIN_TAP - 1, MAIN_TAP + 1, paired, value));
    coefficient_read(2, UNIT_FFE, MAIN_TAP, value);
    if (value != frozen[2][MAIN_TAP])
      fail($sformatf("pair 2 FFE main tap moved from %0d to %0d under the hold", frozen[2][MAIN_TAP], value));
  endtask

  // run selection
  initial begin
    failures = 0;
    edge_count = -1;
    ffe_taps = 0;
    ffe_main = 0;
    pready_rise_time = 0;
    core_release_time = 0;
    access_start_time = 0;
    access_end_time = 0;
    reset_start_time = 0;
    reset_end_time = 0;
    test_name = "";
    history_count = 0;
    for (int slot = 0; slot < HISTORY; slot++)
      history_time[slot] = -1.0e9;
    engine_on = 1'b0;
    replay = 1'b0;
    pulses_loaded = 1'b0;
    check_reset_outputs = 1'b0;
    engine_clear();
    start_up();
    check_reset_outputs = 1'b1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    case (test_name)
      "workload": run_workload();
      "phase_step": run_phase_step();
      "core_reset": run_core_reset();
      "tx_patterns": run_tx_patterns();
      "fe_max_delay": run_fe_max_delay();
      "apb_core_reset": run_apb_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "loop_gain": run_loop_gain();
      "apb_reset_traffic": run_apb_reset_traffic();
      "coefficients": run_coefficients();
      "fe_delays": run_fe_delays();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // watchdog, well above the longest run
  initial begin
    #(2.0e6);
    $display("BENCH FAIL watchdog: %s still running at %0.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
