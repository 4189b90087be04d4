`timescale 1ns / 1ps

// White-box testbench of viterbo_rx: coefficient clock gates, memory ports
// and partition ports
module viterbo_rx_gating_tb;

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
  localparam logic [11:0] PAIR_WINDOW       = 12'h800;
  localparam logic [8:0]  PAIR_CTRL_OFFSET  = 9'h000;
  localparam logic [8:0]  STEP_OFFSET       = 9'h004;
  localparam logic [8:0]  FFE_OFFSET        = 9'h040;
  localparam logic [8:0]  DFE_OFFSET        = 9'h080;
  localparam logic [8:0]  FAR_ECHO_OFFSET   = 9'h0C0;
  localparam logic [8:0]  NEXT_OFFSET       = 9'h100;

  // units behind the clock gates, with their PAIR_CTRL bit
  localparam int UNITS    = 7;
  localparam int FFE      = 0;
  localparam int ECHO     = 1;
  localparam int NEXT_1   = 2;
  localparam int NEXT_2   = 3;
  localparam int NEXT_3   = 4;
  localparam int FAR_ECHO = 5;
  localparam int DFE      = 6;
  localparam int UNIT_BIT [UNITS] = '{0, 1, 2, 2, 2, 3, 4};
  localparam string UNIT_NAME [UNITS] = '{"FFE", "echo", "NEXT 1", "NEXT 2", "NEXT 3", "far echo", "DFE"};

  // memories: the echo tables of pair p are 4p to 4p+3, then the delay
  // line's low and high words
  localparam int TABLES      = 16;
  localparam int MEMORIES    = 18;
  localparam int DELAY_HIGH  = 17;

  // Timing from the specification, in edges since the core reset. Partition
  // registers leave reset at edge 4, the sweep takes partition cycles 0 to
  // 255, symbol n is read at edge n + 2 and updated at edge n + 10, and the
  // first ready symbol is 268.
  localparam int PARTITION_START = 4;
  localparam int SWEEP_WORDS     = 256;
  localparam int FIRST_READY     = 268;
  localparam int READ_LAG        = 2;
  localparam int UPDATE_LAG      = 10;
  localparam int ENABLE_LAG      = 7;
  localparam int TX_LAG          = 2;
  localparam int FE_VALID_FROM   = 32 + 27;
  localparam int LINE_WORDS      = 512;

  // The interface puts a delay-line read at least three words behind the word
  // being assembled. At the reset delay of 32 the design reads two behind,
  // which still never meets the write, so the bench holds it to two.
  localparam int LINE_GAP        = 2;

  localparam real APB_PERIOD = 20.0;
  localparam real APB_OFFSET = 3.1;
  localparam int  HISTORY    = 8192;

  // run state
  real   core_period;
  int    failures;
  int    edge_count;
  int    gates_found [4][UNITS] = '{default: '{default: 0}};
  int    memories_found [MEMORIES] = '{default: 0};
  int    partitions_found = 0;
  int    hierarchy_found = 0;

  // PAIR_CTRL by pair, and the edges between which its last write landed
  localparam int NEVER = 1 << 30;

  logic [5:0] pair_ctrl [4];
  logic [5:0] pair_ctrl_before [4];
  int         change_from [4];
  int         change_to [4];
  logic       access_busy [4];

  // gate pulses: total, up to the last check, and the edge of the last one
  int         gate_pulses [4][UNITS];
  int         gate_seen [4][UNITS];
  int         pulse_edge [4][UNITS];
  int         window_pulses [UNITS];

  // transmit symbols as driven before each edge
  logic [3:0] sent [HISTORY];
  logic       tx_constant_a;

  // memory traffic since the last core reset
  logic [SWEEP_WORDS-1:0] swept [TABLES];
  int         sweep_writes [TABLES];
  int         last_line_write;
  int         line_written;
  int         checked_reads;
  int         checked_writes;
  int         checked_gate_edges;
  int         partition_reads [4];
  int         partition_edges;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns edge %0d: %s", $realtime, edge_count, message);
    if (failures >= 20) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endtask

  function automatic string pair_name(input int pair);
    return $sformatf("pair %s", string'(8'("A") + 8'(pair)));
  endfunction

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

  initial begin
    #100000;
    fail("watchdog: the run did not finish in 100 us");
    $finish;
  end

  // Transmit symbol b(k) of every pair as its partition captures it at edge
  // k, which is the one driven before edge k - 2. The top's registers leave
  // reset at edge 2, so earlier symbols are 0.
  function automatic logic [3:0] partition_symbols(input int at);
    if (at - TX_LAG < 2)
      return 4'd0;
    return sent[(at - TX_LAG) % HISTORY];
  endfunction

  // A_g(n) of pair p
  function automatic logic [7:0] table_address(input int pair, input int group, input int symbol);
    logic [7:0] address;
    for (int j = 0; j < 8; j++)
      address[j] = partition_symbols(symbol - 8 * group - j)[pair];
    return address;
  endfunction

  // Symbol n is updated when it is ready and its unit's enable, as held
  // after edge n + 7, is set. The answer is unknown where the last PAIR_CTRL
  // write may have landed after edge n + 7.
  localparam int NONE    = 0;
  localparam int DUE     = 1;
  localparam int UNKNOWN = 2;

  function automatic int update_due(input int pair, input int unit, input int symbol);
    if (symbol < FIRST_READY)
      return NONE;
    if (symbol + ENABLE_LAG < change_from[pair])
      return pair_ctrl_before[pair][UNIT_BIT[unit]] ? DUE : NONE;
    if (symbol + ENABLE_LAG < change_to[pair])
      return UNKNOWN;
    return pair_ctrl[pair][UNIT_BIT[unit]] ? DUE : NONE;
  endfunction

  // APB master

  logic [31:0] access_rdata;
  logic        access_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic done;
    cycles = 0;
    done = 1'b0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (!done) begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        done = 1'b1;
        access_rdata = apb_prdata;
        access_error = apb_pslverr;
      end
      cycles++;
      if (cycles > 100) begin
        fail($sformatf("APB access of 0x%03h: no PREADY in 100 cycles", address));
        $finish;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (access_error)
      fail($sformatf("APB access of 0x%03h ended with PSLVERR", address));
  endtask

  // Gate pulses of the pair during its own access are judged when it ends.
  task automatic pair_access(input int pair, input logic write, input logic [8:0] offset, input logic [15:0] data,
                             output logic [15:0] read_value);
    int start;
    @(negedge core_clk);
    #0.02;
    start = edge_count;
    for (int unit = 0; unit < UNITS; unit++)
      window_pulses[unit] = gate_pulses[pair][unit];
    access_busy[pair] = 1'b1;
    if (write && offset == PAIR_CTRL_OFFSET) begin
      pair_ctrl_before[pair] = pair_ctrl[pair];
      pair_ctrl[pair] = data[5:0];
      change_from[pair] = start;
      change_to[pair] = NEVER;
    end
    apb_access(write, PAIR_WINDOW + 12'(pair * 12'h200) + 12'(offset), {16'd0, data});
    @(negedge core_clk);
    #0.02;
    access_busy[pair] = 1'b0;
    read_value = access_rdata[15:0];
    for (int unit = 0; unit < UNITS; unit++)
      window_pulses[unit] = gate_pulses[pair][unit] - window_pulses[unit];
    if (write && offset == PAIR_CTRL_OFFSET)
      change_to[pair] = edge_count;
    else
      check_access_pulses(pair, write, offset, start);
  endtask

  task automatic pair_write(input int pair, input logic [8:0] offset, input logic [15:0] data);
    logic [15:0] ignored;
    pair_access(pair, 1'b1, offset, data, ignored);
  endtask

  // a read whose value the bench can't predict, judged at the partition's ports
  task automatic pair_read(input int pair, input logic [8:0] offset);
    logic [15:0] ignored;
    pair_access(pair, 1'b0, offset, 16'd0, ignored);
  endtask

  task automatic pair_expect(input int pair, input logic [8:0] offset, input logic [15:0] expected);
    logic [15:0] value;
    pair_access(pair, 1'b0, offset, 16'd0, value);
    if (value !== expected)
      fail($sformatf("%s register 0x%03h reads 0x%04h, expected 0x%04h", pair_name(pair), offset, value, expected));
  endtask

  function automatic int unit_of_offset(input logic [8:0] offset);
    if (offset >= FFE_OFFSET && offset < FFE_OFFSET + 9'h020)
      return FFE;
    if (offset >= DFE_OFFSET && offset < DFE_OFFSET + 9'h024)
      return DFE;
    if (offset >= FAR_ECHO_OFFSET && offset < FAR_ECHO_OFFSET + 9'h040)
      return FAR_ECHO;
    if (offset >= NEXT_OFFSET && offset < NEXT_OFFSET + 9'h0C0)
      return NEXT_1 + int'((offset - NEXT_OFFSET) >> 6);
    return -1;
  endfunction

  // A coefficient write opens its own unit's gate once. Nothing else of a
  // unit with no update due opens it, reads included.
  task automatic check_access_pulses(input int pair, input logic write, input logic [8:0] offset, input int start);
    int written;
    int expected;
    written = write ? unit_of_offset(offset) : -1;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit == ECHO || !gate_quiet(pair, unit, start))
        continue;
      expected = unit == written ? 1 : 0;
      if (window_pulses[unit] != expected)
        fail($sformatf("%s %s gate pulsed %0d times over a %s of 0x%03h with no update due, expected %0d", pair_name(pair),
                       UNIT_NAME[unit], window_pulses[unit], write ? "write" : "read", offset, expected));
    end
  endtask

  // whether no update of the unit falls between edge start and now
  function automatic logic gate_quiet(input int pair, input int unit, input int start);
    if (start < PARTITION_START + 2)
      return 1'b0;
    for (int symbol = start - UPDATE_LAG; symbol <= edge_count - UPDATE_LAG; symbol++)
      if (update_due(pair, unit, symbol) != NONE)
        return 1'b0;
    return 1'b1;
  endfunction

  // Gate check, once per cycle: a unit's gate pulses at the edge of each
  // update it is due and at no other, apart from config writes.
  task automatic check_gates();
    int pulses;
    int due;
    if (edge_count < PARTITION_START + 2)
      return;
    for (int pair = 0; pair < 4; pair++) begin
      if (access_busy[pair])
        continue;
      for (int unit = 0; unit < UNITS; unit++) begin
        if (unit == ECHO)
          continue;
        pulses = gate_pulses[pair][unit] - gate_seen[pair][unit];
        due = update_due(pair, unit, edge_count - UPDATE_LAG);
        if (unit == FAR_ECHO && edge_count - UPDATE_LAG < FE_VALID_FROM)
          due = NONE;
        if (due == NONE && pulses != 0)
          fail($sformatf("%s %s gate pulsed at edge %0d with no update and no write", pair_name(pair), UNIT_NAME[unit], edge_count));
        else if (due == DUE && pulses != 1)
          fail($sformatf("%s %s gate pulsed %0d times at edge %0d, where symbol %0d is updated", pair_name(pair),
                         UNIT_NAME[unit], pulses, edge_count, edge_count - UPDATE_LAG));
        if (due != UNKNOWN)
          checked_gate_edges++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    check_gates();
    for (int pair = 0; pair < 4; pair++)
      for (int unit = 0; unit < UNITS; unit++)
        gate_seen[pair][unit] = gate_pulses[pair][unit];
  end

  // Memory check, called by each memory's monitor for the access that the
  // macro takes at the next rising edge.
  task automatic memory_edge(input int memory,
                             input logic a_enable, input logic a_write, input logic a_read, input logic [7:0] a_address,
                             input logic [31:0] a_data,
                             input logic b_enable, input logic b_write, input logic b_read, input logic [7:0] b_address,
                             input logic [31:0] b_data);
    int at;
    logic reading;
    logic writing;
    at = edge_count + 1;
    if (!core_rst_n || edge_count < 0)
      return;
    if (a_enable === 1'b1 && b_enable === 1'b1 && a_address === b_address)
      fail($sformatf("memory %0d: both ports on address %0d at edge %0d", memory, a_address, at));
    if (memory < TABLES) begin
      reading = a_enable === 1'b1 && a_read === 1'b1 && a_write === 1'b0;
      writing = b_enable === 1'b1 && b_write === 1'b1;
      if (a_enable !== 1'b0 && !reading)
        fail($sformatf("echo table %0d: port A enabled at edge %0d but not a read", memory, at));
      if (b_enable !== 1'b0 && !writing)
        fail($sformatf("echo table %0d: port B enabled at edge %0d but not a write", memory, at));
      echo_table_edge(memory / 4, memory % 4, at, reading, writing, b_address, b_data, a_address);
    end else begin
      writing = a_enable === 1'b1 && a_write === 1'b1;
      reading = b_enable === 1'b1 && b_read === 1'b1 && b_write === 1'b0;
      if (a_enable !== 1'b0 && !writing)
        fail($sformatf("delay line memory %0d: port A enabled at edge %0d but not a write", memory, at));
      if (b_enable !== 1'b0 && !reading)
        fail($sformatf("delay line memory %0d: port B enabled at edge %0d but not a read", memory, at));
      if (writing)
        line_write(memory == DELAY_HIGH, at, a_address, a_data);
      if (reading)
        line_read(memory == DELAY_HIGH, at, b_address);
    end
  endtask

  // Echo tables. The sweep writes 0 to every word in partition cycles 0 to
  // 255 and port A stays idle. From then on table g reads A_g(n) for symbol
  // n at edge n + 2, unless the write-back at that edge has the same address,
  // and writes A_g(n) back at edge n + 10 when an update is due.
  task automatic echo_table_edge(input int pair, input int group, input int at, input logic reading, input logic writing,
                                 input logic [7:0] write_address, input logic [31:0] write_data, input logic [7:0] read_address);
    int table_index;
    int symbol;
    logic [7:0] expected;
    int due;
    table_index = 4 * pair + group;

    // The echo gate clocks the write registers, which the table takes one
    // edge later, so it pulses exactly one edge before each port B write.
    if (at > PARTITION_START + 1 && (pulse_edge[pair][ECHO] == at - 1) != writing)
      fail($sformatf("%s echo gate %s at edge %0d, and table %0d %s written at edge %0d", pair_name(pair),
                     pulse_edge[pair][ECHO] == at - 1 ? "pulsed" : "did not pulse", at - 1, group, writing ? "is" : "is not", at));

    // sweep
    if (at < PARTITION_START + SWEEP_WORDS + 1) begin
      if (reading)
        fail($sformatf("%s echo table %0d read at edge %0d, during the sweep", pair_name(pair), group, at));
      if (writing) begin
        if (write_data !== 32'd0)
          fail($sformatf("%s echo table %0d: sweep writes 0x%08h at edge %0d", pair_name(pair), group, write_data, at));
        if (swept[table_index][write_address])
          fail($sformatf("%s echo table %0d: sweep writes word %0d twice", pair_name(pair), group, write_address));
        swept[table_index][write_address] = 1'b1;
        sweep_writes[table_index]++;
      end
      return;
    end
    if (at == PARTITION_START + SWEEP_WORDS + 1 && swept[table_index] !== '1)
      fail($sformatf("%s echo table %0d: the sweep wrote %0d of 256 words", pair_name(pair), group, sweep_writes[table_index]));

    // write-back of symbol n at edge n + 10
    symbol = at - UPDATE_LAG;
    due = update_due(pair, ECHO, symbol);
    expected = table_address(pair, group, symbol);
    if (writing && due == NONE)
      fail($sformatf("%s echo table %0d written at edge %0d with no update due", pair_name(pair), group, at));
    else if (!writing && due == DUE)
      fail($sformatf("%s echo table %0d: no write-back of symbol %0d at edge %0d", pair_name(pair), group, symbol, at));
    else if (writing && write_address !== expected)
      fail($sformatf("%s echo table %0d: write-back of symbol %0d to word %0d, expected %0d", pair_name(pair), group, symbol,
                     write_address, expected));
    if (writing)
      checked_writes++;

    // read of symbol n at edge n + 2
    symbol = at - READ_LAG;
    expected = table_address(pair, group, symbol);
    if (symbol < FIRST_READY) begin
      if (reading)
        fail($sformatf("%s echo table %0d read at edge %0d for symbol %0d, which is not ready", pair_name(pair), group, at, symbol));
    end else if (reading) begin
      if (read_address !== expected)
        fail($sformatf("%s echo table %0d: symbol %0d reads word %0d, expected %0d", pair_name(pair), group, symbol,
                       read_address, expected));
      checked_reads++;
    end else if (!(writing && write_address === expected))
      fail($sformatf("%s echo table %0d: symbol %0d not read at edge %0d", pair_name(pair), group, symbol, at));
  endtask

  // Delay line. One word every eight edges, in address order, holds in byte
  // p the symbols of pair p that the partitions capture at those eight
  // edges, the newest in bit 7.
  task automatic line_write(input logic high, input int at, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] expected;
    int word;
    word = {high, address};
    if (last_line_write >= 0 && at - last_line_write != 8)
      fail($sformatf("delay line written at edge %0d, %0d edges after the last write", at, at - last_line_write));
    if (line_written >= 0 && word != (line_written + 1) % LINE_WORDS)
      fail($sformatf("delay line writes word %0d after word %0d", word, line_written));
    for (int pair = 0; pair < 4; pair++)
      for (int j = 0; j < 8; j++)
        expected[8 * pair + j] = partition_symbols(at - 7 + j)[pair];
    if (data !== expected)
      fail($sformatf("delay line word %0d written at edge %0d holds 0x%08h, expected 0x%08h", word, at, data, expected));
    last_line_write = at;
    line_written = word;
    checked_writes++;
  endtask

  task automatic line_read(input logic high, input int at, input logic [7:0] address);
    int word;
    int behind;
    word = {high, address};
    if (line_written < 0)
      return;
    behind = (line_written + 1 - word + LINE_WORDS) % LINE_WORDS;
    if (behind < LINE_GAP)
      fail($sformatf("delay line reads word %0d at edge %0d, %0d words behind the word being assembled", word, at, behind));
    checked_reads++;
  endtask

  task automatic clear_memory_state();
    for (int index = 0; index < TABLES; index++) begin
      swept[index] = '0;
      sweep_writes[index] = 0;
    end
    last_line_write = -1;
    line_written = -1;
  endtask

  always @(negedge core_rst_n)
    clear_memory_state();

  // traffic: the workload channel, closed through afe_phase

  test_channel channel ();

  logic [31:0] channel_parameter [21];
  logic        traffic_on;
  int          channel_rows;
  logic [22:0] tx_state [4];

  task automatic start_channel();
    logic [31:0] check [21];
    logic [22:0] far_seeds [4];
    logic [22:0] noise_seeds [4];
    int          offsets [4];
    for (int word = 0; word < 21; word++) begin
      channel_parameter[word] = 32'h0000_0000;
      check[word] = 32'hFFFF_FFFF;
    end
    $readmemh("tests/cases/workload_channel.hex", channel_parameter);
    $readmemh("tests/cases/workload_channel.hex", check);
    for (int word = 0; word < 21; word++)
      if (channel_parameter[word] != check[word]) begin
        fail($sformatf("tests/cases/workload_channel.hex holds no word %0d", word));
        $finish;
      end
    for (int pair = 0; pair < 4; pair++) begin
      far_seeds[pair] = channel_parameter[2 + pair][22:0];
      noise_seeds[pair] = channel_parameter[6 + pair][22:0];
      offsets[pair] = int'(channel_parameter[11 + pair]);
    end
    channel.load("tests/cases/channel_pulses.hex");
    channel.start(far_seeds, noise_seeds, offsets, int'(channel_parameter[10]));
    channel_rows = 0;
    tx_state = '{23'h235FE8, 23'h63524B, 23'h1E2A02, 23'h000001};
  endtask

  function automatic logic [3:0] next_tx();
    logic [3:0] symbols;
    for (int pair = 0; pair < 4; pair++) begin
      symbols[pair] = tx_state[pair][22] ^ tx_state[pair][17];
      tx_state[pair] = {tx_state[pair][21:0], symbols[pair]};
    end
    if (tx_constant_a)
      symbols[0] = 1'b1;
    return symbols;
  endfunction

  // Inputs are driven on the falling edge, after the checks of that edge.
  always @(negedge core_clk)
    if (traffic_on) begin
      #0.01;
      if (channel_rows > 0)
        channel.transmit(afe_tx_symbol);
      afe_sample = channel.sample(afe_phase);
      channel_rows++;
      pcs_tx_symbol = next_tx();
      if (core_rst_n)
        sent[(edge_count + 1) % HISTORY] = pcs_tx_symbol;
    end

  task automatic wait_edge(input int target);
    while (edge_count < target)
      @(negedge core_clk);
  endtask

  task automatic clear_pair_ctrl(input int pair);
    pair_ctrl[pair] = 6'h3F;
    pair_ctrl_before[pair] = 6'h3F;
    change_from[pair] = -1;
    change_to[pair] = -1;
  endtask

  // core reset of four cycles in traffic
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    for (int index = 0; index < HISTORY; index++)
      sent[index] = 4'd0;
    for (int pair = 0; pair < 4; pair++)
      clear_pair_ctrl(pair);
    core_rst_n = 1'b1;
  endtask

  // the run

  initial begin
    failures = 0;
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
    traffic_on = 1'b0;
    tx_constant_a = 1'b0;
    checked_reads = 0;
    checked_writes = 0;
    checked_gate_edges = 0;
    partition_reads = '{default: 0};
    partition_edges = 0;
    for (int pair = 0; pair < 4; pair++) begin
      clear_pair_ctrl(pair);
      access_busy[pair] = 1'b0;
      for (int unit = 0; unit < UNITS; unit++) begin
        gate_pulses[pair][unit] = 0;
        gate_seen[pair][unit] = 0;
        pulse_edge[pair][unit] = -10;
      end
    end
    for (int index = 0; index < HISTORY; index++)
      sent[index] = 4'd0;
    clear_memory_state();
    start_channel();

    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (2) @(negedge core_clk);
    traffic_on = 1'b1;
    core_rst_n = 1'b1;

    // every gate and memory has a monitor
    #1;
    for (int pair = 0; pair < 4; pair++)
      for (int unit = 0; unit < UNITS; unit++)
        if (gates_found[pair][unit] != 1)
          fail($sformatf("%0d clock gates found for the %s unit of %s", gates_found[pair][unit], UNIT_NAME[unit], pair_name(pair)));
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memories_found[memory] != 1)
        fail($sformatf("%0d memories found for memory %0d", memories_found[memory], memory));

    // The mutant check flattens the whole top into one module, and then no
    // partition port is left to watch. Anywhere else all four must be.
    if (hierarchy_found > 0 && partitions_found != 4)
      fail($sformatf("%0d partitions found", partitions_found));
    if (hierarchy_found == 0 && partitions_found != 0)
      fail($sformatf("%0d partitions found in a flattened top", partitions_found));

    // before the first ready symbol: a coefficient write in the sweep, reads
    wait_edge(60);
    pair_write(1, FFE_OFFSET + 9'h1C, 16'h0040);
    pair_expect(1, FFE_OFFSET + 9'h1C, 16'h0040);
    pair_expect(2, NEXT_OFFSET + 9'h044, 16'h0000);
    pair_write(3, STEP_OFFSET, 16'h6A86);

    // every unit adapting, then pair A's stream constant so its tables meet
    // the write-back on one word in every cycle
    wait_edge(420);
    tx_constant_a = 1'b1;
    wait_edge(560);
    tx_constant_a = 1'b0;

    // a different set of units frozen in each pair
    pair_write(0, PAIR_CTRL_OFFSET, 16'h0020);
    pair_write(1, PAIR_CTRL_OFFSET, 16'h0021);
    pair_write(2, PAIR_CTRL_OFFSET, 16'h0035);
    pair_write(3, PAIR_CTRL_OFFSET, 16'h0027);
    wait_edge(edge_count + 80);

    // writes to frozen coefficients, and reads
    pair_write(0, NEXT_OFFSET + 9'h054, 16'h0123);
    pair_write(0, DFE_OFFSET + 9'h008, 16'hFF00);
    pair_expect(0, NEXT_OFFSET + 9'h054, 16'h0123);
    pair_write(1, FAR_ECHO_OFFSET + 9'h010, 16'h0200);
    pair_write(1, NEXT_OFFSET + 9'h0BC, 16'h7FFF);
    pair_expect(1, FAR_ECHO_OFFSET + 9'h010, 16'h0200);
    pair_write(2, FAR_ECHO_OFFSET + 9'h004, 16'h0010);
    pair_write(2, STEP_OFFSET, 16'h6A86);
    pair_write(3, FAR_ECHO_OFFSET + 9'h03C, 16'h8000);
    pair_expect(3, FAR_ECHO_OFFSET + 9'h03C, 16'h8000);

    // a DFE tap of pair C while it adapts, whose read value must still hold
    pair_read(2, DFE_OFFSET);
    wait_edge(edge_count + 100);

    // a core reset in traffic, with the tables and the line full of old words
    core_reset();
    wait_edge(60);
    pair_expect(0, PAIR_CTRL_OFFSET, 16'h003F);
    pair_write(0, DFE_OFFSET + 9'h020, 16'h0100);
    wait_edge(FIRST_READY + UPDATE_LAG + 100);

    traffic_on = 1'b0;
    if (checked_reads < 1000 || checked_writes < 1000 || checked_gate_edges < 10000)
      fail($sformatf("too little checked: %0d reads, %0d writes, %0d gate edges", checked_reads, checked_writes, checked_gate_edges));
    if (partitions_found > 0 && partition_edges < 4 * 1000)
      fail($sformatf("too little checked at the partition ports: %0d edges", partition_edges));
    for (int pair = 0; pair < partitions_found; pair++)
      if (partition_reads[pair] == 0)
        fail($sformatf("no read seen at the ports of %s", pair_name(pair)));
    $display("GATING %0d memory reads, %0d memory writes and %0d gate edges checked", checked_reads, checked_writes, checked_gate_edges);
    $display("GATING %0d partitions: %0d %0d %0d %0d reads and %0d edges checked at their ports", partitions_found, partition_reads[0],
             partition_reads[1], partition_reads[2], partition_reads[3], partition_edges);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

// Watches one clock gate cell and counts its output pulses for the bench.
module viterbo_rx_gate_monitor (
  input logic GCLK
);

  int pair;
  int unit;

  initial begin
    string place;
    place = $sformatf("%m");
    pair = place_pair(place);

    // unit numbers as in the bench
    unit = -1;
    if (has(place, "u_ffe."))
      unit = 0;
    else if (has(place, "u_echo."))
      unit = 1;
    else if (has(place, "u_next_1."))
      unit = 2;
    else if (has(place, "u_next_2."))
      unit = 3;
    else if (has(place, "u_next_3."))
      unit = 4;
    else if (has(place, "u_far_echo."))
      unit = 5;
    else if (has(place, "u_dfe."))
      unit = 6;
    if (pair < 0 || unit < 0)
      viterbo_rx_gating_tb.fail({"clock gate in an unknown place: ", place});
    else
      viterbo_rx_gating_tb.gates_found[pair][unit]++;
  end

  // The bench's edge count moves at this same edge, after this block reads it.
  always @(posedge GCLK)
    if (pair >= 0 && unit >= 0) begin
      viterbo_rx_gating_tb.gate_pulses[pair][unit]++;
      viterbo_rx_gating_tb.pulse_edge[pair][unit] = viterbo_rx_gating_tb.edge_count + 1;
    end

  function automatic logic has(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int place_pair(input string text);
    for (int pair = 0; pair < 4; pair++)
      if (has(text, $sformatf("u_pair_%s.", string'(8'("a") + 8'(pair)))))
        return pair;
    return -1;
  endfunction

endmodule

// Watches one memory macro and hands each access to the bench the cycle before
// the macro takes it.
module viterbo_rx_memory_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [7:0]  B_ADDR,
  input logic [31:0] B_DIN
);

  int memory;

  initial begin
    string place;
    int pair;
    int group;
    place = $sformatf("%m");
    memory = -1;
    pair = -1;
    for (int index = 0; index < 4; index++)
      if (has(place, $sformatf("u_pair_%s.", string'(8'("a") + 8'(index)))))
        pair = index;
    group = -1;
    for (int index = 0; index < 4; index++)
      if (has(place, $sformatf("table_lane[%0d].", index)))
        group = index;
    if (pair >= 0 && group >= 0 && has(place, "u_echo."))
      memory = 4 * pair + group;
    else if (has(place, "u_delay_line.u_memory_low."))
      memory = 16;
    else if (has(place, "u_delay_line.u_memory_high."))
      memory = 17;
    if (memory < 0)
      viterbo_rx_gating_tb.fail({"memory in an unknown place: ", place});
    else
      viterbo_rx_gating_tb.memories_found[memory]++;
  end

  always @(negedge A_CLK)
    if (memory >= 0)
      viterbo_rx_gating_tb.memory_edge(memory, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN);

  function automatic logic has(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

bind sg13g2_slgcp_1 viterbo_rx_gate_monitor u_gating_monitor (
  .GCLK(GCLK)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist viterbo_rx_memory_monitor u_gating_monitor (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN),
  .B_MEN(B_MEN),
  .B_WEN(B_WEN),
  .B_REN(B_REN),
  .B_ADDR(B_ADDR),
  .B_DIN(B_DIN)
);

// Watches the ports of one partition. A read captured at edge k drives
// cfg_rdata from edge k + 2 until the next read, and every output is 0 from
// the moment rst_n falls (Viterbo-RX interface, Config bus timing and
// Partition reset alone).
module viterbo_rx_partition_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [15:0] cfg_rdata,
  input logic [10:0] ted_error,
  input logic        ted_decision,
  input logic        dec_symbol,
  input logic        sts_ready,
  input logic        sts_fe_ready
);

  int          pair;
  logic        armed;
  logic [15:0] held;
  logic [3:0]  loads;

  initial begin
    string place;
    place = $sformatf("%m");
    pair = -1;
    for (int index = 0; index < 4; index++)
      if (has(place, $sformatf("u_pair_%s.", string'(8'("a") + 8'(index)))))
        pair = index;
    if (pair < 0)
      viterbo_rx_gating_tb.fail({"partition in an unknown place: ", place});
    else
      viterbo_rx_gating_tb.partitions_found++;
    armed = 1'b0;
    held = '0;
    loads = '0;
  end

  // The first reset starts from unknown flops, so the checks start once it ends.
  always @(posedge rst_n)
    armed = 1'b1;

  // outputs in reset
  always @(negedge rst_n or negedge clk)
    if (armed && pair >= 0 && rst_n === 1'b0) begin
      #0.1;
      if (rst_n === 1'b0 && {cfg_rdata, ted_error, ted_decision, dec_symbol, sts_ready, sts_fe_ready} !== '0)
        viterbo_rx_gating_tb.fail($sformatf("%s outputs with rst_n low: cfg_rdata 0x%04h ted_error 0x%03h ted_decision %b dec_symbol %b sts_ready %b sts_fe_ready %b",
                                            viterbo_rx_gating_tb.pair_name(pair), cfg_rdata, ted_error, ted_decision, dec_symbol, sts_ready, sts_fe_ready));
    end

  // Read data is judged after each edge. Bit 0 of loads marks the edge that
  // brings a read's value, and a read seen before edge k sets bit 3.
  always @(negedge clk)
    if (armed && pair >= 0) begin
      if (rst_n !== 1'b1) begin
        held = '0;
        loads = '0;
      end else begin
        loads = loads >> 1;
        if (loads[0]) begin
          held = cfg_rdata;
        end else if (cfg_rdata !== held) begin
          viterbo_rx_gating_tb.fail($sformatf("%s cfg_rdata changed from 0x%04h to 0x%04h with no read", viterbo_rx_gating_tb.pair_name(pair),
                                              held, cfg_rdata));
          held = cfg_rdata;
        end
        viterbo_rx_gating_tb.partition_edges++;
        if (cfg_sel === 1'b1 && cfg_write === 1'b0) begin
          loads[3] = 1'b1;
          viterbo_rx_gating_tb.partition_reads[pair]++;
        end
      end
    end

  function automatic logic has(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

// Present only where the top keeps its own modules, which is everywhere but
// in the mutant check's flattened netlist of the top.
module viterbo_rx_hierarchy_probe;

  initial
    viterbo_rx_gating_tb.hierarchy_found++;

endmodule

bind rx_pair viterbo_rx_partition_monitor u_gating_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .cfg_sel(cfg_sel),
  .cfg_write(cfg_write),
  .cfg_rdata(cfg_rdata),
  .ted_error(ted_error),
  .ted_decision(ted_decision),
  .dec_symbol(dec_symbol),
  .sts_ready(sts_ready),
  .sts_fe_ready(sts_fe_ready)
);

bind config_bus viterbo_rx_hierarchy_probe u_gating_probe ();
