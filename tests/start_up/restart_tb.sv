`timescale 1ns / 1ps

// Restart of the FFE and DFE after a false lock, all four pairs at the top's ports
module restart_tb;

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

  localparam real APB_PERIOD = 20.0;
  localparam real APB_OFFSET = 3.1;

  // register map
  localparam logic [11:0] FE_DELAY_ADDRESS = 12'h020;
  localparam logic [11:0] PAIR_WINDOW      = 12'h800;
  localparam logic [8:0]  PAIR_CTRL_OFFSET = 9'h000;
  localparam logic [8:0]  STEP_FE_OFFSET   = 9'h008;
  localparam logic [8:0]  FFE_OFFSET       = 9'h040;
  localparam logic [8:0]  DFE_OFFSET       = 9'h080;

  localparam logic [15:0] STEP_FE_VALUE    = 16'd6;
  localparam logic [15:0] FFE_FROZEN       = 16'h003E;

  // coefficients
  localparam int          FFE_TAPS       = 8;
  localparam int          MAIN_TAP       = 3;
  localparam logic [15:0] MAIN_TAP_RESET = 16'h0800;
  localparam int          DFE_TAPS       = 9;

  // channel
  localparam int PAIRS = 4;
  localparam int ECHO_TAPS = 24;
  localparam int STRONG_ECHO_TAPS = 6;
  localparam int NEXT_TAPS = 12;
  localparam int FAR_ECHO_TAPS = 10;
  localparam int LEVEL = 128;
  localparam int HISTORY = 4096;

  // blocks and hold
  localparam int READY_SYMBOL = 268;
  localparam int BLOCK = 1024;
  localparam int HOLD = 32 * BLOCK;
  localparam int UPDATE_DELAY = 10;

  // The far end repeats its symbols every second symbol up to the end of the first block.
  // That block then shows a(n) = a(n-2) with no signal on the samples, and must not restart
  // any pair.
  localparam int QUIET_ROWS = READY_SYMBOL + BLOCK;

  // firmware schedule, in edges
  localparam int WRITE_EDGE = READY_SYMBOL + 200;
  localparam int LAST_READ_MARGIN = 300;
  localparam int RESUMED_AFTER = 700;
  localparam int RUN_LIMIT = 40000;

  real   core_period;
  string test_name;
  int    seed;
  int    failures;
  int    edge_count;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endtask

  function automatic string pair_name(input int pair);
    return $sformatf("%c", 8'd65 + 8'(pair));
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 7.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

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

  // random streams

  localparam int STREAM_SETUP = 0;
  localparam int STREAM_DATA = 1;
  localparam int STREAM_NOISE = 2;
  localparam int STREAM_TX = 3;

  logic [63:0] random_state [4];

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [31:0] draw(input int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state[stream] = x;
    return 32'((x * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int uniform(input int stream, input int low, input int high);
    return low + int'(draw(stream) % 32'(high - low + 1));
  endfunction

  task automatic seed_streams();
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = mix(64'(seed) * 64'd4 + 64'(stream));
      if (random_state[stream] == '0)
        random_state[stream] = 64'd1;
    end
  endtask

  // channel

  int echo_tap [PAIRS][ECHO_TAPS];
  int next_tap [PAIRS][PAIRS - 1][NEXT_TAPS];
  int far_echo_tap [PAIRS][FAR_ECHO_TAPS];
  int far_echo_delay [PAIRS];

  logic [3:0] tx_history [HISTORY];
  logic       symbol_history [PAIRS][HISTORY];
  int         early_level [PAIRS];
  longint     signal_energy;
  longint     interference_energy;
  longint     level_count;

  // About a quarter of the mild channel's taps, so that no pair falls into the false state
  // by itself.
  task automatic draw_channel();
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int tap = 0; tap < ECHO_TAPS; tap++)
        echo_tap[pair][tap] = tap < STRONG_ECHO_TAPS ? uniform(STREAM_SETUP, -8, 8) : uniform(STREAM_SETUP, -2, 2);
      for (int other = 0; other < PAIRS - 1; other++)
        for (int tap = 0; tap < NEXT_TAPS; tap++)
          next_tap[pair][other][tap] = uniform(STREAM_SETUP, -2, 2);
      for (int tap = 0; tap < FAR_ECHO_TAPS; tap++)
        far_echo_tap[pair][tap] = uniform(STREAM_SETUP, -2, 2);
      far_echo_delay[pair] = uniform(STREAM_SETUP, 40, 439);
    end
    for (int index = 0; index < HISTORY; index++) begin
      tx_history[index] = '0;
      for (int pair = 0; pair < PAIRS; pair++)
        symbol_history[pair][index] = 1'b0;
    end
    for (int pair = 0; pair < PAIRS; pair++)
      early_level[pair] = 0;
    signal_energy = 0;
    interference_energy = 0;
    level_count = 0;
  endtask

  function automatic int level(input logic symbol);
    return symbol ? 1 : -1;
  endfunction

  function automatic int tx_level(input int pair, input int at);
    if (at < 0)
      return -1;
    return level(tx_history[at % HISTORY][pair]);
  endfunction

  function automatic logic symbol_at(input int pair, input int at);
    if (at < 0)
      return 1'b0;
    return symbol_history[pair][at % HISTORY];
  endfunction

  function automatic int saturate10(input int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int interference(input int pair, input int at);
    int total;
    total = 0;
    for (int tap = 0; tap < ECHO_TAPS; tap++)
      total += echo_tap[pair][tap] * tx_level(pair, at - tap);
    for (int other = 0; other < PAIRS - 1; other++)
      for (int tap = 0; tap < NEXT_TAPS; tap++)
        total += next_tap[pair][other][tap] * tx_level((pair + other + 1) % PAIRS, at - tap);
    for (int tap = 0; tap < FAR_ECHO_TAPS; tap++)
      total += far_echo_tap[pair][tap] * tx_level(pair, at - far_echo_delay[pair] - tap);
    return total;
  endfunction

  // Far-end data precoded for the 1-D^2 channel. Row r carries far-end symbol r-1 on its
  // early sample and lies halfway to symbol r on its late one.
  task automatic channel_row(input int at, output logic [79:0] word);
    logic data;
    logic symbol;
    int   signal;
    int   other;
    int   next_level;
    int   early;
    int   late;
    word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      data = draw(STREAM_DATA) >= 32'h8000_0000 && at >= QUIET_ROWS;
      symbol = data ^ symbol_at(pair, at - 2);
      symbol_history[pair][at % HISTORY] = symbol;
      signal = LEVEL * (level(symbol) - level(symbol_at(pair, at - 2)));
      other = interference(pair, at);
      next_level = signal + other;
      early = saturate10(early_level[pair] + uniform(STREAM_NOISE, -8, 8));
      late = saturate10(((early_level[pair] + next_level) >>> 1) + uniform(STREAM_NOISE, -8, 8));
      word[20 * pair +: 10] = 10'(early);
      word[20 * pair + 10 +: 10] = 10'(late);
      early_level[pair] = next_level;
      if (at >= QUIET_ROWS)
        signal_energy += longint'(signal) * signal;
      interference_energy += longint'(other) * other;
    end
    if (at >= QUIET_ROWS)
      level_count++;
  endtask

  // row engine on the falling edge, row r captured at edge r

  logic engine_on;
  int   row;
  int   reset_rows;

  task automatic engine_step();
    logic [79:0] word;
    if (reset_rows > 0) begin
      reset_rows--;
      return;
    end
    tx_history[row % HISTORY] = afe_tx_symbol;
    channel_row(row, word);
    afe_sample = word;
    pcs_tx_symbol = 4'(draw(STREAM_TX));
    core_rst_n = 1'b1;
    row++;
  endtask

  always @(negedge core_clk)
    if (engine_on)
      engine_step();

  // APB master

  // edges at which the last access began and ended, which bound the core edge it sampled
  int access_start;
  int access_end;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge apb_pclk);
    access_start = edge_count;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_pclk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("APB access of 0x%03h (write %0d): no PREADY in 400 cycles", address, write));
        $display("BENCH FAIL %0d failures", failures);
        $finish;
      end
    end while (!apb_pready);
    access_end = edge_count;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic logic [11:0] pair_address(input int pair, input logic [8:0] offset);
    return PAIR_WINDOW + 12'(pair * 12'h200) + 12'(offset);
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error)
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(posedge core_clk);
  endtask

  // coefficient names and reset values

  function automatic logic [8:0] ffe_offset(input int tap);
    return FFE_OFFSET + 9'(4 * tap);
  endfunction

  function automatic logic [15:0] ffe_reset(input int tap);
    return tap == MAIN_TAP ? MAIN_TAP_RESET : 16'h0000;
  endfunction

  // DFE_1, then DFE_3 to DFE_10
  function automatic logic [8:0] dfe_offset(input int index);
    return DFE_OFFSET + 9'(4 * index);
  endfunction

  function automatic int dfe_lag(input int index);
    return index == 0 ? 1 : index + 2;
  endfunction

  // Set-up after the core reset, due before the far-echo windows fill
  task automatic set_up();
    repeat (6) @(negedge apb_pclk);
    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(FE_DELAY_ADDRESS + 12'(4 * pair), 32'(far_echo_delay[pair]));
    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(pair_address(pair, STEP_FE_OFFSET), 32'(STEP_FE_VALUE));
    $display("set-up done by edge %0d", edge_count);
  endtask

  // firmware write of a zero FFE
  int write_done [PAIRS];

  task automatic zero_ffe(input int pair);
    apb_write(pair_address(pair, ffe_offset(MAIN_TAP)), 32'd0);
    for (int tap = 0; tap < FFE_TAPS; tap++)
      if (tap != MAIN_TAP)
        apb_write(pair_address(pair, ffe_offset(tap)), 32'd0);
    write_done[pair] = edge_count;
  endtask

  // restart of pairs A to C
  int restart_edge [PAIRS - 1];
  int hold_end [PAIRS - 1];

  // The restart edge lies after the edge that the last read of the old main tap began at and
  // no later than the end of the first read of the reset value. The only block end in that
  // span fixes it, since the reads follow one another within far less than a block.
  task automatic find_restart(input int pair, input int old_read, input int new_read);
    int block_end;
    block_end = READY_SYMBOL + BLOCK - 1;
    while (block_end + UPDATE_DELAY <= old_read)
      block_end += BLOCK;
    if (block_end + UPDATE_DELAY > new_read) begin
      fail($sformatf("pair %s restarted between edges %0d and %0d, where no block ends", pair_name(pair), old_read, new_read));
      restart_edge[pair] = new_read;
      hold_end[pair] = new_read + HOLD;
      return;
    end

    restart_edge[pair] = block_end + UPDATE_DELAY;
    hold_end[pair] = restart_edge[pair] + HOLD;
    $display("pair %s restarted at edge %0d, the end of block %0d (symbol %0d), hold until edge %0d", pair_name(pair),
             restart_edge[pair], (block_end - READY_SYMBOL) / BLOCK, block_end, hold_end[pair]);
    if (block_end < QUIET_ROWS)
      fail($sformatf("pair %s restarted at the end of block %0d, in which the far end sent no signal", pair_name(pair),
                     (block_end - READY_SYMBOL) / BLOCK));
    if (restart_edge[pair] > write_done[pair] + 2 * BLOCK + UPDATE_DELAY)
      fail($sformatf("pair %s restarted more than two blocks after its FFE was written at edge %0d", pair_name(pair),
                     write_done[pair]));
  endtask

  // Poll the main taps until pairs A to C show the reset value. Pair D must keep the zero
  // that firmware wrote.
  task automatic watch_restart();
    logic [31:0] data;
    logic        seen [PAIRS - 1];
    logic [31:0] main_tap [PAIRS - 1];
    int          last_old [PAIRS - 1];
    int          deadline;
    int          waiting;
    deadline = 0;
    for (int pair = 0; pair < PAIRS - 1; pair++) begin
      seen[pair] = 1'b0;
      last_old[pair] = write_done[pair];
      if (write_done[pair] + 2 * BLOCK + UPDATE_DELAY > deadline)
        deadline = write_done[pair] + 2 * BLOCK + UPDATE_DELAY;
    end
    deadline += 200;

    do begin
      waiting = 0;
      for (int pair = 0; pair < PAIRS - 1; pair++) begin
        if (seen[pair])
          continue;
        apb_read(pair_address(pair, ffe_offset(MAIN_TAP)), main_tap[pair]);
        if (main_tap[pair] === 32'(MAIN_TAP_RESET)) begin
          seen[pair] = 1'b1;
          find_restart(pair, last_old[pair], access_end);
        end else begin
          last_old[pair] = access_start;
          waiting++;
        end
      end
      apb_read(pair_address(PAIRS - 1, ffe_offset(MAIN_TAP)), data);
      if (data !== 32'd0) begin
        fail($sformatf("pair D FFE_%0d reads 0x%04h with its FFE frozen at 0", MAIN_TAP, data));
        $display("BENCH FAIL %0d failures", failures);
        $finish;
      end
    end while (waiting > 0 && edge_count < deadline);

    if (waiting > 0) begin
      for (int pair = 0; pair < PAIRS - 1; pair++)
        if (!seen[pair])
          fail($sformatf("pair %s shows no restart by edge %0d: FFE_%0d reads 0x%04h", pair_name(pair), edge_count,
                         MAIN_TAP, main_tap[pair]));
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
  endtask

  // hold and resumption checks

  task automatic expect_reset(input int pair, input string when);
    logic [31:0] data;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      apb_read(pair_address(pair, ffe_offset(tap)), data);
      if (data !== 32'(ffe_reset(tap)))
        fail($sformatf("pair %s FFE_%0d reads 0x%04h %s, reset value 0x%04h", pair_name(pair), tap, data, when,
                       ffe_reset(tap)));
    end
    for (int index = 0; index < DFE_TAPS; index++) begin
      apb_read(pair_address(pair, dfe_offset(index)), data);
      if (data !== 32'd0)
        fail($sformatf("pair %s DFE_%0d reads 0x%04h %s, reset value 0", pair_name(pair), dfe_lag(index), data, when));
    end
    if (access_end > hold_end[pair])
      fail($sformatf("pair %s: the check %s ended at edge %0d, after the hold", pair_name(pair), when, access_end));
  endtask

  task automatic expect_frozen_zero(input string when);
    logic [31:0] data;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      apb_read(pair_address(PAIRS - 1, ffe_offset(tap)), data);
      if (data !== 32'd0)
        fail($sformatf("pair D FFE_%0d reads 0x%04h %s, written 0 with the FFE frozen", tap, data, when));
    end
  endtask

  task automatic check_hold(input string when);
    for (int pair = 0; pair < PAIRS - 1; pair++)
      expect_reset(pair, when);
    expect_frozen_zero(when);
  endtask

  task automatic expect_resumed(input int pair);
    logic [31:0] data;
    logic        moved;
    moved = 1'b0;
    for (int tap = 0; tap < FFE_TAPS && !moved; tap++) begin
      apb_read(pair_address(pair, ffe_offset(tap)), data);
      moved = data[15:0] !== ffe_reset(tap);
    end
    if (!moved)
      fail($sformatf("pair %s FFE reads its reset values at edge %0d, %0d edges after the hold", pair_name(pair),
                     access_end, access_end - hold_end[pair]));
  endtask

  initial begin
    int first_hold_end;
    int last_hold_end;
    int check_start;
    int check_length;

    failures = 0;
    edge_count = -1;
    engine_on = 1'b0;
    row = 0;
    access_start = 0;
    access_end = 0;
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

    if ($value$plusargs("test=%s", test_name) && test_name != "restart") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_streams();
    draw_channel();
    $display("restart seed %0d: FE_DELAY %0d %0d %0d %0d, far end quiet up to row %0d", seed, far_echo_delay[0],
             far_echo_delay[1], far_echo_delay[2], far_echo_delay[3], QUIET_ROWS);

    // APB out of reset, then the core
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);
    reset_rows = 4;
    engine_on = 1'b1;
    @(posedge core_rst_n);
    set_up();

    // zero FFE, adaptation on in pairs A to C and frozen in pair D
    wait_edge(WRITE_EDGE);
    for (int pair = 0; pair < PAIRS - 1; pair++)
      zero_ffe(pair);
    apb_write(pair_address(PAIRS - 1, PAIR_CTRL_OFFSET), 32'(FFE_FROZEN));
    zero_ffe(PAIRS - 1);
    $display("FFE written to 0 by edges %0d %0d %0d %0d", write_done[0], write_done[1], write_done[2], write_done[3]);

    watch_restart();
    first_hold_end = hold_end[0];
    last_hold_end = hold_end[0];
    for (int pair = 1; pair < PAIRS - 1; pair++) begin
      if (hold_end[pair] < first_hold_end)
        first_hold_end = hold_end[pair];
      if (hold_end[pair] > last_hold_end)
        last_hold_end = hold_end[pair];
    end

    // reset values through the hold
    check_start = edge_count;
    check_hold("after the restart");
    check_length = edge_count - check_start;
    wait_edge(first_hold_end - HOLD / 2);
    check_hold("in the middle of the hold");
    wait_edge(first_hold_end - LAST_READ_MARGIN - check_length - 50);
    check_hold("near the end of the hold");
    $display("last read in the hold ended at edge %0d, %0d edges before its end", access_end, first_hold_end - access_end);

    // adaptation again
    wait_edge(last_hold_end + RESUMED_AFTER);
    for (int pair = 0; pair < PAIRS - 1; pair++)
      expect_resumed(pair);
    expect_frozen_zero("after the hold");

    // The first block after the hold is judged one block after its end. The pairs work
    // again by then, so none of them may be restarted there.
    wait_edge(last_hold_end + BLOCK + 100);
    for (int pair = 0; pair < PAIRS - 1; pair++)
      expect_resumed(pair);

    $display("channel: signal %0.1f rms, interference %0.1f rms on the early sample before noise",
             $sqrt(real'(signal_energy) / real'(PAIRS * level_count)),
             $sqrt(real'(interference_energy) / real'(PAIRS * row)));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // watchdog
  initial begin
    wait (core_period > 0.0);
    #(real'(RUN_LIMIT) * core_period);
    $display("BENCH FAIL watchdog at %0.0f ns, edge %0d", $realtime, edge_count);
    $finish;
  end

endmodule
