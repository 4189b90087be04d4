`timescale 1ns / 1ps

// Adaptation of all four pairs from a core reset on a mild channel, at the top's ports
module start_up_tb;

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

  localparam real CORE_PERIOD = 7.5;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_OFFSET = 3.1;

  // register map
  localparam logic [11:0] DESKEW_ADDRESS   = 12'h010;
  localparam logic [11:0] FE_DELAY_ADDRESS = 12'h020;
  localparam logic [11:0] PAIR_WINDOW      = 12'h800;
  localparam logic [8:0]  PAIR_CTRL_OFFSET = 9'h000;
  localparam logic [8:0]  STEP_FE_OFFSET   = 9'h008;
  localparam logic [8:0]  STATUS_OFFSET    = 9'h010;
  localparam logic [8:0]  MSE_OFFSET       = 9'h014;
  localparam logic [8:0]  MSE_CTRL_OFFSET  = 9'h018;
  localparam logic [8:0]  FFE_OFFSET       = 9'h040;

  localparam logic [15:0] STEP_FE_VALUE    = 16'd6;
  localparam logic [15:0] MSE_CTRL_VALUE   = 16'd10;
  localparam logic [15:0] TRAINING_CTRL    = 16'h000E;
  localparam logic [15:0] ALL_ADAPTING     = 16'h003F;

  // channel
  localparam int PAIRS = 4;
  localparam int ECHO_TAPS = 24;
  localparam int STRONG_ECHO_TAPS = 6;
  localparam int NEXT_TAPS = 12;
  localparam int FAR_ECHO_TAPS = 10;
  localparam int LEVEL = 128;
  localparam int HISTORY = 4096;

  // The channel runs one symbol ahead of the samples, so that a late sample can lie halfway
  // to the next early one, and row r carries far-end symbol r-1 on its early sample. The
  // partition captures row r at edge r+2, the reset FFE (tap 3) passes the early sample of
  // the symbol before, and a decision reaches pcs_rx_decision 42 edges after its symbol.
  // Far-end symbol m therefore shows at edge m+46, plus the pair's DESKEW.
  localparam int DECISION_DELAY = 46;
  localparam int READY_SYMBOL = 268;

  // A converged pair still carries the channel noise (variance 24 on the sample at the main
  // tap), so its MSE is at least 16, and it has cancelled at least half the interference
  // power on its samples, which the bench measures on the early sample.
  localparam int MSE_LOW = 16;

  // run settings
  int    seed;
  int    symbols;
  int    checked;
  int    training;
  string case_name;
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
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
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

  // xorshift64* streams seeded by splitmix64, so that a seed gives the same channel in any
  // simulator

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

  // channel of one seed

  int echo_tap [PAIRS][ECHO_TAPS];
  int next_tap [PAIRS][PAIRS - 1][NEXT_TAPS];
  int far_echo_tap [PAIRS][FAR_ECHO_TAPS];
  int far_echo_delay [PAIRS];
  int deskew [PAIRS];

  logic [3:0] tx_history [HISTORY];
  logic       symbol_history [PAIRS][HISTORY];
  logic       data_history [PAIRS][HISTORY];
  logic       decision_history [PAIRS][HISTORY];
  int         early_level [PAIRS];

  // channel power, for the run's own check of the stimulus
  longint     signal_energy;
  longint     interference_energy [PAIRS];
  longint     level_count;

  task automatic draw_channel();
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int tap = 0; tap < ECHO_TAPS; tap++)
        echo_tap[pair][tap] = tap < STRONG_ECHO_TAPS ? uniform(STREAM_SETUP, -32, 32) : uniform(STREAM_SETUP, -8, 8);
      for (int other = 0; other < PAIRS - 1; other++)
        for (int tap = 0; tap < NEXT_TAPS; tap++)
          next_tap[pair][other][tap] = uniform(STREAM_SETUP, -8, 8);
      for (int tap = 0; tap < FAR_ECHO_TAPS; tap++)
        far_echo_tap[pair][tap] = uniform(STREAM_SETUP, -8, 8);
      far_echo_delay[pair] = uniform(STREAM_SETUP, 40, 439);
      deskew[pair] = uniform(STREAM_SETUP, 0, 15);
    end
    for (int index = 0; index < HISTORY; index++) begin
      tx_history[index] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        symbol_history[pair][index] = 1'b0;
        data_history[pair][index] = 1'b0;
        decision_history[pair][index] = 1'b0;
      end
    end
    for (int pair = 0; pair < PAIRS; pair++)
      early_level[pair] = 0;
    signal_energy = 0;
    for (int pair = 0; pair < PAIRS; pair++)
      interference_energy[pair] = 0;
    level_count = 0;
  endtask

  function automatic int level(input logic symbol);
    return symbol ? 1 : -1;
  endfunction

  // transmit symbol of a pair, -1 before the run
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

  // interference on the early sample of symbol r, from what afe_tx_symbol has sent so far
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

  // Far-end data at random, precoded so that the 1-D^2 channel gives the data back as
  // d(n) xor d(n-2). The samples do not follow afe_phase, so the timing loop runs open.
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
      data = draw(STREAM_DATA) >= 32'h8000_0000;
      symbol = data ^ symbol_at(pair, at - 2);
      data_history[pair][at % HISTORY] = data;
      symbol_history[pair][at % HISTORY] = symbol;
      signal = LEVEL * (level(symbol) - level(symbol_at(pair, at - 2)));
      other = interference(pair, at);
      next_level = signal + other;
      early = saturate10(early_level[pair] + uniform(STREAM_NOISE, -8, 8));
      late = saturate10(((early_level[pair] + next_level) >>> 1) + uniform(STREAM_NOISE, -8, 8));
      word[20 * pair +: 10] = 10'(early);
      word[20 * pair + 10 +: 10] = 10'(late);
      early_level[pair] = next_level;
      signal_energy += longint'(signal) * signal;
      interference_energy[pair] += longint'(other) * other;
    end
    level_count++;
  endtask

  // Row engine on the falling edge: it judges the outputs of the row just clocked, then
  // drives the next row. Row r is captured at edge r.

  logic engine_on;
  int   row;
  int   reset_rows;
  int   decoded_errors [PAIRS];
  int   not_ready [PAIRS];
  int   judged [PAIRS];

  task automatic judge_row(input int index);
    int   symbol;
    logic decoded;
    for (int pair = 0; pair < PAIRS; pair++) begin
      decision_history[pair][index % HISTORY] = pcs_rx_decision[pair];
      symbol = index - DECISION_DELAY - deskew[pair];
      if (symbol >= symbols - checked && symbol < symbols) begin
        decoded = pcs_rx_decision[pair] ^ decision_history[pair][(index - 2) % HISTORY];
        judged[pair]++;
        if (decoded !== data_history[pair][symbol % HISTORY])
          decoded_errors[pair]++;
        if (pcs_pair_status[2 * pair] !== 1'b1)
          not_ready[pair]++;
      end
    end
  endtask

  task automatic engine_step();
    logic [79:0] word;
    if (reset_rows > 0) begin
      reset_rows--;
      return;
    end
    if (row > 0)
      judge_row(row - 1);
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

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge apb_pclk);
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
        $display("START_UP FAIL %s seed %0d: APB hang", case_name, seed);
        $finish;
      end
    end while (!apb_pready);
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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads 0x%08h, written 0x%08h", name, data, expected));
  endtask

  // Set-up after the core reset. With the reset delay of 32, fe_valid rises at edge 59,
  // before four writes can land, but no coefficient moves before the first ready symbol
  // and the window of a new delay is right 25 edges after its write. The delays and the
  // control word are therefore due by then. In the control case STEP_FE of the last pairs
  // lands a few symbols later, and their far echo starts at the reset step.
  task automatic set_up();
    int delays_done;
    int control_done;
    int steps_done;

    // clear of the core-reset window of the APB side
    repeat (6) @(negedge apb_pclk);

    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(FE_DELAY_ADDRESS + 12'(4 * pair), 32'(far_echo_delay[pair]));
    delays_done = edge_count;
    if (training > 0)
      for (int pair = 0; pair < PAIRS; pair++)
        apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'(TRAINING_CTRL));
    control_done = edge_count;
    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(pair_address(pair, STEP_FE_OFFSET), 32'(STEP_FE_VALUE));
    steps_done = edge_count;
    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(pair_address(pair, MSE_CTRL_OFFSET), 32'(MSE_CTRL_VALUE));
    for (int pair = 0; pair < PAIRS; pair++)
      apb_write(DESKEW_ADDRESS + 12'(4 * pair), 32'(deskew[pair]));
    $display("set-up: FE_DELAY by edge %0d, PAIR_CTRL by edge %0d, STEP_FE by edge %0d, all by edge %0d",
             delays_done, control_done, steps_done, edge_count);
    if (delays_done + 25 > READY_SYMBOL)
      fail($sformatf("the far-echo delays were written by edge %0d, too late for the first ready symbol", delays_done));
    if (control_done > READY_SYMBOL)
      fail($sformatf("PAIR_CTRL was written by edge %0d, after the first ready symbol", control_done));
    if (steps_done > READY_SYMBOL + 64)
      fail($sformatf("STEP_FE was written by edge %0d, long after the first ready symbol", steps_done));
    if (edge_count > symbols - checked - 2000)
      fail($sformatf("set-up ended at edge %0d, too close to the checked symbols", edge_count));
  endtask

  task automatic wait_row(input int target);
    while (row < target)
      @(negedge core_clk);
  endtask

  // verdict of each pair from its decisions and its registers
  task automatic judge_pairs();
    logic [31:0]        data;
    logic [31:0]        mse [PAIRS];
    logic [31:0]        status [PAIRS];
    logic signed [15:0] taps [8];
    string              text;
    string              verdict;
    string              validity;
    logic               good;
    int                 passed;
    int                 mse_high;

    for (int pair = 0; pair < PAIRS; pair++) begin
      apb_read(pair_address(pair, MSE_OFFSET), mse[pair]);
      apb_read(pair_address(pair, STATUS_OFFSET), status[pair]);
    end

    // the stimulus stood
    for (int pair = 0; pair < PAIRS; pair++) begin
      expect_register(FE_DELAY_ADDRESS + 12'(4 * pair), 32'(far_echo_delay[pair]), $sformatf("FE_DELAY_%0d", pair));
      expect_register(DESKEW_ADDRESS + 12'(4 * pair), 32'(deskew[pair]), $sformatf("DESKEW_%0d", pair));
      expect_register(pair_address(pair, STEP_FE_OFFSET), 32'(STEP_FE_VALUE), $sformatf("pair %s STEP_FE", pair_name(pair)));
      expect_register(pair_address(pair, MSE_CTRL_OFFSET), 32'(MSE_CTRL_VALUE), $sformatf("pair %s MSE_CTRL", pair_name(pair)));
    end

    passed = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      text = "";
      for (int tap = 0; tap < 8; tap++) begin
        apb_read(pair_address(pair, FFE_OFFSET + 9'(4 * tap)), data);
        taps[tap] = data[15:0];
        text = {text, $sformatf(" %0d", taps[tap])};
      end
      mse_high = int'(interference_energy[pair] / level_count / 2);
      good = judged[pair] == checked && decoded_errors[pair] == 0 && not_ready[pair] == 0 && status[pair][3] === 1'b1 &&
             int'(mse[pair]) >= MSE_LOW && int'(mse[pair]) <= mse_high;
      if (good)
        passed++;
      else
        failures++;
      verdict = "PASS";
      if (!good)
        verdict = "FAIL";
      validity = "";
      if (status[pair][3] !== 1'b1)
        validity = " (not valid)";
      $display("RESULT %s seed %0d pair %s: decoded errors %0d of %0d, not ready %0d, MSE %0d%s (bounds %0d to %0d), %s",
               case_name, seed, pair_name(pair), decoded_errors[pair], judged[pair], not_ready[pair], mse[pair], validity,
               MSE_LOW, mse_high, verdict);
      $display("       FFE_0 to FFE_7:%s", text);
    end
    $display("%s seed %0d: %0d of %0d pairs pass, decisions over symbols %0d to %0d", case_name, seed, passed, PAIRS,
             symbols - checked, symbols - 1);
  endtask

  initial begin
    failures = 0;
    edge_count = -1;
    engine_on = 1'b0;
    row = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      decoded_errors[pair] = 0;
      not_ready[pair] = 0;
      judged[pair] = 0;
    end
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

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("symbols=%d", symbols))
      symbols = 60000;
    if (!$value$plusargs("checked=%d", checked))
      checked = 10000;
    if (!$value$plusargs("training=%d", training))
      training = 0;
    if (training > 0)
      case_name = "control";
    else
      case_name = "start_up";
    if (checked <= 0 || checked > symbols - 2000 || training >= symbols - checked) begin
      $display("START_UP FAIL %s seed %0d: %0d symbols with the last %0d checked and %0d of training do not fit",
               case_name, seed, symbols, checked, training);
      $finish;
    end
    seed_streams();
    draw_channel();
    $display("%s seed %0d: %0d symbols, FE_DELAY %0d %0d %0d %0d, DESKEW %0d %0d %0d %0d", case_name, seed, symbols,
             far_echo_delay[0], far_echo_delay[1], far_echo_delay[2], far_echo_delay[3], deskew[0], deskew[1], deskew[2],
             deskew[3]);
    if (training > 0)
      $display("PAIR_CTRL 0x%02h until symbol %0d", TRAINING_CTRL, training);

    // APB out of reset first, then the core with the channel from its first edge
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);
    reset_rows = 4;
    engine_on = 1'b1;
    @(posedge core_rst_n);

    set_up();
    if (training > 0) begin
      wait_row(training);
      for (int pair = 0; pair < PAIRS; pair++)
        apb_write(pair_address(pair, PAIR_CTRL_OFFSET), 32'(ALL_ADAPTING));
      $display("PAIR_CTRL 0x%02h from edge %0d", ALL_ADAPTING, edge_count);
    end

    wait_row(symbols + DECISION_DELAY + 16 + 2);
    $display("channel: signal %0.1f rms, interference %0.1f %0.1f %0.1f %0.1f rms on the early sample before noise",
             $sqrt(real'(signal_energy) / real'(PAIRS * level_count)),
             $sqrt(real'(interference_energy[0]) / real'(level_count)), $sqrt(real'(interference_energy[1]) / real'(level_count)),
             $sqrt(real'(interference_energy[2]) / real'(level_count)), $sqrt(real'(interference_energy[3]) / real'(level_count)));
    judge_pairs();
    if (failures == 0)
      $display("START_UP PASS %s seed %0d", case_name, seed);
    else
      $display("START_UP FAIL %s seed %0d: %0d failures", case_name, seed, failures);
    $finish;
  end

  // watchdog, well past the longest run
  initial begin
    int limit;
    if (!$value$plusargs("symbols=%d", limit))
      limit = 60000;
    #((real'(limit) + 20000.0) * CORE_PERIOD);
    $display("START_UP FAIL %s seed %0d: watchdog at %0.0f ns, row %0d", case_name, seed, $realtime, row);
    $finish;
  end

endmodule
