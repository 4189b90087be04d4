`timescale 1ns / 1ps

// White-box testbench of release 1.2's clock gates and memory enables, on a case of the reference model
module viterbo_rx_gating_1_2_tb;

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

  // gates of a partition, numbered as the case's update bits
  localparam int GATES             = 10;
  localparam int COEFFICIENT_GATES = 6;
  localparam int FFE               = 0;
  localparam int NEXT_1            = 1;
  localparam int FAR_ECHO          = 4;
  localparam int DFE               = 5;
  localparam int ECHO_WRITE        = 6;
  localparam int CONTROL           = 7;
  localparam int FLAG              = 8;
  localparam int QUALITY           = 9;
  localparam string GATE_NAME [GATES] = '{"FFE", "NEXT 1", "NEXT 2", "NEXT 3", "far-echo", "DFE", "echo write", "control",
                                          "flag", "quality"};

  // bits of a pair's case word, besides the update bits 0 to 5
  localparam int WRITE_BACK_BIT  = 6;
  localparam int LAST_SQUARE_BIT = 7;
  localparam int READY_BIT       = 8;
  localparam int VALID_BIT       = 9;
  localparam int LIVE_BIT        = 10;
  localparam int HELD_BIT        = 11;
  localparam int DUE_BIT         = 12;

  // register map
  localparam logic [11:0] PAIR_WINDOW     = 12'h800;
  localparam logic [8:0]  MSE_CTRL_OFFSET = 9'h018;
  localparam logic [8:0]  FFE_OFFSET      = 9'h040;
  localparam logic [8:0]  DFE_OFFSET      = 9'h080;
  localparam logic [8:0]  FAR_ECHO_OFFSET = 9'h0C0;
  localparam logic [8:0]  NEXT_OFFSET     = 9'h100;

  // Edges after each core reset. Partition registers leave reset at edge 4,
  // the sweep's port B writes land at edges 5 to 260, the cycle counter runs
  // in the 303 edges from edge 4, and symbol n is read at edge n + 2 and
  // updated at edge n + 10.
  localparam int PARTITION_START   = 4;
  localparam int SWEEP_FIRST_WRITE = 5;
  localparam int SWEEP_LAST_WRITE  = 260;
  localparam int COUNTER_LAST      = PARTITION_START + 303 - 1;
  localparam int READ_LAG          = 2;
  localparam int UPDATE_LAG        = 10;
  localparam int TX_LAG            = 2;
  localparam int SWEEP_WORDS       = 256;

  // Each flag's window at edge t holds symbols t - REACH to t - 1. A change
  // between symbols m - 1 and m opens the gate when both lie in the window.
  localparam int READY_REACH = 8;
  localparam int LIVE_REACH  = 9;
  localparam int HELD_REACH  = 8;
  localparam int VALID_REACH = 39;

  // memories: the echo tables of pair p are 4p to 4p + 3, then the delay
  // line's low and high words
  localparam int TABLES     = 16;
  localparam int MEMORIES   = 18;
  localparam int DELAY_HIGH = 17;
  localparam int LINE_WORDS = 512;
  localparam int LINE_GAP   = 2;

  localparam real CASE_PERIOD = 7.5;
  localparam real APB_PERIOD  = 20.0;
  localparam real APB_OFFSET  = 3.1;
  localparam int  MAX_ROWS    = 4096;
  localparam int  MAX_ACCESSES = 128;
  localparam int  SHOWN_FAILURES = 40;
  localparam int  SHOWN_GATE_FAILURES = 4;

  // case
  string       case_folder;
  logic [119:0] case_row [MAX_ROWS];
  logic [639:0] case_pairs [MAX_ROWS];
  logic [111:0] case_access [MAX_ACCESSES];
  int          row_count;
  int          access_count;

  // per row: edge since the last core reset (-1 in reset) and that reset's number
  int          edge_of [MAX_ROWS];
  int          epoch_of [MAX_ROWS];

  // config requests by the row of the edge that captures them, a bit per pair
  logic [3:0]  request_at [MAX_ROWS];
  logic [3:0]  read_at [MAX_ROWS];
  logic [3:0]  mse_write_at [MAX_ROWS];
  logic [5:0]  unit_write_at [MAX_ROWS][4];

  // run state
  real         core_period;
  int          row;
  int          failures = 0;
  int          shown = 0;
  logic        left_case;
  int          gates_found [4][GATES] = '{default: '{default: 0}};
  int          stray_gates = 0;
  int          memories_found [MEMORIES] = '{default: 0};
  int          partitions_found = 0;
  int          hierarchy_found = 0;

  // gate pulses, counted by the monitors, and seen up to the last check
  int          pulses [4][GATES] = '{default: '{default: 0}};
  int          seen [4][GATES];

  // results by gate
  int          judged [GATES];
  int          passed [GATES];
  int          extra [GATES];
  int          missing [GATES];
  int          after_reset_pulses [4][GATES];

  // what the run exercised
  int          zero_increments [COEFFICIENT_GATES];
  int          update_opens [COEFFICIENT_GATES];
  int          idle_updates [COEFFICIENT_GATES];
  int          read_opens;
  int          unrelated_reads;
  int          write_opens;
  int          mse_writes;
  int          window_ends;
  int          counter_ends;
  int          flag_changes [4];
  int          valid_falls;
  int          reset_edges;
  int          write_backs;
  int          table_reads;
  int          line_writes;
  int          line_reads;
  int          partition_edges;
  int          partition_reads [4];

  task automatic fail(input string message);
    failures++;
    if (shown < SHOWN_FAILURES) begin
      shown++;
      $display("BENCH FAIL %0.3f ns row %0d: %s", $realtime, row, message);
    end
  endtask

  // Gate failures are shown a few to a gate, so that one gate's flood does
  // not hide another's first failure.
  int gate_shown [GATES] = '{default: 0};

  task automatic fail_gate(input int gate, input string message);
    failures++;
    if (gate_shown[gate] < SHOWN_GATE_FAILURES) begin
      gate_shown[gate]++;
      $display("BENCH FAIL %0.3f ns row %0d: %s", $realtime, row, message);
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

  initial begin
    apb_presetn = 1'b0;
    #(APB_PERIOD);
    apb_presetn = 1'b1;
  end

  // row r is the r-th rising edge of core_clk
  initial row = -1;

  always @(posedge core_clk)
    row <= row + 1;

  initial begin
    #60000;
    fail("watchdog: the run did not finish in 60 us");
    $display("BENCH FAIL");
    $finish;
  end

  // case fields

  function automatic logic row_reset_n(input int at);
    return case_row[at][116];
  endfunction

  function automatic logic [3:0] row_tx(input int at);
    return case_row[at][115:112];
  endfunction

  function automatic logic [19:0] pair_word(input int at, input int pair);
    return case_pairs[at][160 * pair + 140 +: 20];
  endfunction

  function automatic logic [11:0] pair_error(input int at, input int pair);
    return case_pairs[at][160 * pair + 128 +: 12];
  endfunction

  function automatic logic [31:0] pair_table_word(input int at, input int pair, input int group);
    return case_pairs[at][160 * pair + 32 * group +: 32];
  endfunction

  function automatic logic same_epoch(input int at, input int other);
    return at >= 0 && other >= 0 && at < row_count && other < row_count && epoch_of[at] == epoch_of[other] &&
           edge_of[at] >= 0 && edge_of[other] >= 0;
  endfunction

  // A flag of the symbol captured at row at. Symbols before partition cycle 0
  // of the same reset read 0, as the cleared pipeline does.
  function automatic logic pair_flag(input int at, input int reference, input int pair, input int bit_index);
    if (!same_epoch(at, reference) || edge_of[at] < PARTITION_START)
      return 1'b0;
    return pair_word(at, pair)[bit_index];
  endfunction

  // b(k) of every pair, as the partitions capture it at the edge of row at
  function automatic logic [3:0] partition_symbols(input int at);
    if (at < 0 || at >= row_count || edge_of[at] < PARTITION_START)
      return 4'd0;
    return row_tx(at - TX_LAG);
  endfunction

  // A_g(n) of pair p for the symbol captured at row at
  function automatic logic [7:0] table_address(input int pair, input int group, input int at);
    logic [7:0] address;
    for (int j = 0; j < 8; j++)
      address[j] = same_epoch(at - 8 * group - j, at) ? partition_symbols(at - 8 * group - j)[pair] : 1'b0;
    return address;
  endfunction

  // loading

  task automatic load_case();
    for (int index = 0; index < MAX_ROWS; index++) begin
      case_row[index] = '0;
      case_pairs[index] = '0;
    end
    for (int index = 0; index < MAX_ACCESSES; index++)
      case_access[index] = '0;
    $readmemh({case_folder, "gating_1_2.hex"}, case_row);
    $readmemh({case_folder, "gating_1_2_pairs.hex"}, case_pairs);
    $readmemh({case_folder, "gating_1_2_accesses.hex"}, case_access);

    row_count = -1;
    for (int index = 0; index < MAX_ROWS && row_count < 0; index++)
      if (case_row[index][119:116] == 4'hF)
        row_count = index;
    access_count = -1;
    for (int index = 0; index < MAX_ACCESSES && access_count < 0; index++)
      if (case_access[index][79:76] == 4'hF)
        access_count = index;
    if (row_count < 1000 || access_count < 10) begin
      $display("BENCH FAIL the case in %s is missing or cut short (%0d rows, %0d accesses)", case_folder, row_count,
               access_count);
      $finish;
    end

    // edges after each core reset
    for (int at = 0; at < row_count; at++) begin
      if (!row_reset_n(at)) begin
        edge_of[at] = -1;
        epoch_of[at] = at > 0 && row_reset_n(at - 1) ? epoch_of[at - 1] + 1 : (at > 0 ? epoch_of[at - 1] : 0);
      end else begin
        edge_of[at] = at > 0 && edge_of[at - 1] >= 0 ? edge_of[at - 1] + 1 : 0;
        epoch_of[at] = at > 0 ? epoch_of[at - 1] : 0;
      end
      request_at[at] = '0;
      read_at[at] = '0;
      mse_write_at[at] = '0;
      for (int pair = 0; pair < 4; pair++)
        unit_write_at[at][pair] = '0;
    end

    // what each partition request opens
    for (int index = 0; index < access_count; index++) begin
      int capture;
      int pair;
      int unit;
      logic [3:0] kind;
      logic [11:0] address;
      capture = int'(case_access[index][95:80]);
      kind = case_access[index][79:76];
      address = case_access[index][75:64];
      if (kind[1])
        continue;
      pair = int'((address - PAIR_WINDOW) >> 9);
      if (capture < 0 || capture >= row_count || pair > 3 || address < PAIR_WINDOW) begin
        $display("BENCH FAIL access %0d of the case is out of range", index);
        $finish;
      end
      request_at[capture][pair] = 1'b1;
      if (!kind[0]) begin
        read_at[capture][pair] = 1'b1;
        if (!has_register(address[8:0]))
          unrelated_reads++;
      end else begin
        unit = unit_of_offset(address[8:0]);
        if (unit >= 0)
          unit_write_at[capture][pair][unit] = 1'b1;
        if (address[8:0] == MSE_CTRL_OFFSET)
          mse_write_at[capture][pair] = 1'b1;
      end
    end
  endtask

  // offsets with no register, with 8 FFE taps
  function automatic logic has_register(input logic [8:0] offset);
    return !(offset >= 9'h01C && offset < 9'h040) && !(offset >= 9'h060 && offset < 9'h080) &&
           !(offset >= 9'h0A4 && offset < 9'h0C0) && !(offset >= 9'h1C0);
  endfunction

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

  // flag windows
  function automatic logic flag_changed(input int at, input int pair, input int bit_index, input int reach);
    for (int symbol = at - reach + 1; symbol <= at - 1; symbol++)
      if (pair_flag(symbol, at, pair, bit_index) != pair_flag(symbol - 1, at, pair, bit_index))
        return 1'b1;
    return 1'b0;
  endfunction

  // Gate rules: 1 where the gate must pass the edge of row at, 0 where it
  // must stay closed, and decided 0 where the plan leaves it open.
  function automatic logic expected_gate(input int at, input int pair, input int gate, output logic decided);
    int edge_number;
    logic [19:0] word;
    logic request_before;
    edge_number = edge_of[at];
    decided = 1'b1;

    // The partition's rst_n is low in a core reset and at the top's edges
    // 0 and 1. At edges 2 and 3 it is high while the partition's own
    // synchronizer still holds its registers in reset.
    if (edge_number < 2)
      return 1'b1;
    if (edge_number < PARTITION_START) begin
      decided = 1'b0;
      return 1'b0;
    end

    word = pair_word(at, pair);
    request_before = same_epoch(at - 1, at) && request_at[at - 1][pair];
    case (gate)
      ECHO_WRITE: begin
        // the write registers are loaded one edge before port B writes
        if (at + 1 >= row_count || !same_epoch(at + 1, at)) begin
          decided = 1'b0;
          return 1'b0;
        end
        return (edge_number + 1 >= SWEEP_FIRST_WRITE && edge_number + 1 <= SWEEP_LAST_WRITE) ||
               pair_word(at + 1, pair)[WRITE_BACK_BIT];
      end
      CONTROL:
        return edge_number <= COUNTER_LAST || request_before;
      FLAG:
        return flag_changed(at, pair, READY_BIT, READY_REACH) || flag_changed(at, pair, LIVE_BIT, LIVE_REACH) ||
               flag_changed(at, pair, HELD_BIT, HELD_REACH) || flag_changed(at, pair, VALID_BIT, VALID_REACH);
      QUALITY:
        return word[LAST_SQUARE_BIT] || pair_flag(at - 1, at, pair, LAST_SQUARE_BIT) ||
               (request_before && (read_at[at - 1][pair] || mse_write_at[at - 1][pair]));
      default:
        return word[gate] || (request_before && (read_at[at - 1][pair] || unit_write_at[at - 1][pair][gate]));
    endcase
  endfunction

  task automatic check_gates(input int at);
    int count;
    logic expected;
    logic decided;
    for (int pair = 0; pair < 4; pair++)
      for (int gate = 0; gate < GATES; gate++) begin
        count = pulses[pair][gate] - seen[pair][gate];
        seen[pair][gate] = pulses[pair][gate];
        if (count > 1)
          fail($sformatf("%s %s gate gave %0d clock pulses in one cycle", pair_name(pair), GATE_NAME[gate], count));
        if (edge_of[at] >= 2 && edge_of[at] < PARTITION_START)
          after_reset_pulses[pair][gate] += count;
        expected = expected_gate(at, pair, gate, decided);
        if (!decided)
          continue;
        judged[gate]++;
        passed[gate] += count > 0 ? 1 : 0;
        if (expected && count == 0) begin
          missing[gate]++;
          fail_gate(gate, $sformatf("%s %s gate closed at edge %0d, where %s", pair_name(pair), GATE_NAME[gate],
                                    edge_of[at], reason(at, pair, gate)));
        end else if (!expected && count != 0) begin
          extra[gate]++;
          fail_gate(gate, $sformatf("%s %s gate passed edge %0d, where no rule opens it (e(n) = %0d for symbol %0d)",
                                    pair_name(pair), GATE_NAME[gate], edge_of[at], $signed(pair_error(at, pair)),
                                    edge_of[at] - UPDATE_LAG));
        end
      end
  endtask

  function automatic string reason(input int at, input int pair, input int gate);
    if (edge_of[at] < 2)
      return "the partition is in reset";
    if (same_epoch(at - 1, at) && request_at[at - 1][pair])
      return $sformatf("a config request was captured at edge %0d", edge_of[at] - 1);
    case (gate)
      ECHO_WRITE:
        return "port B writes at the next edge";
      CONTROL:
        return "the cycle counter runs";
      FLAG:
        return "a flag changes within its window";
      QUALITY:
        return "a window's last square was added";
      default:
        return $sformatf("symbol %0d is updated with e(n) = %0d", edge_of[at] - UPDATE_LAG, $signed(pair_error(at, pair)));
    endcase
  endfunction

  // Tallies of what the case exercises, so that a case that stops reaching
  // a rule fails instead of passing quietly.
  task automatic count_rules(input int at);
    logic [19:0] word;
    if (edge_of[at] < 0) begin
      reset_edges++;
      return;
    end
    if (edge_of[at] == COUNTER_LAST)
      counter_ends++;
    for (int pair = 0; pair < 4; pair++) begin
      word = pair_word(at, pair);
      if (word[LAST_SQUARE_BIT])
        window_ends++;
      if (word[WRITE_BACK_BIT])
        write_backs++;
      if (same_epoch(at - 1, at)) begin
        if (read_at[at - 1][pair])
          read_opens++;
        if (unit_write_at[at - 1][pair] != '0)
          write_opens++;
        if (mse_write_at[at - 1][pair])
          mse_writes++;
      end
      if (pair_flag(at - UPDATE_LAG, at, pair, READY_BIT)) begin
        for (int unit = 0; unit < COEFFICIENT_GATES; unit++) begin
          if (!word[DUE_BIT + unit])
            idle_updates[unit]++;
          else if (word[unit])
            update_opens[unit]++;
          else
            zero_increments[unit]++;
        end
      end
      for (int index = 0; index < 4; index++)
        if (pair_flag(at, at, pair, READY_BIT + index) != pair_flag(at - 1, at, pair, READY_BIT + index)) begin
          flag_changes[index]++;
          if (index == VALID_BIT - READY_BIT && !pair_flag(at, at, pair, VALID_BIT))
            valid_falls++;
        end
    end
  endtask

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
        done = 1'b1;
        access_error = 1'b1;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // The case gives each access's start row. Starting in the same phase of
  // both clocks every time is what lets the model place its request edges.
  initial begin
    wait (access_count > 0);
    for (int index = 0; index < access_count; index++) begin
      int start;
      logic [3:0] kind;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] expected;
      start = int'(case_access[index][111:96]);
      kind = case_access[index][79:76];
      address = case_access[index][75:64];
      data = case_access[index][63:32];
      expected = case_access[index][31:0];
      @(negedge core_clk);
      if (row > start)
        fail($sformatf("access %0d of 0x%03h starts at row %0d, after its row %0d", index, address, row, start));
      while (row < start)
        @(negedge core_clk);
      apb_access(kind[0], address, data);
      if (access_error)
        fail($sformatf("APB access of 0x%03h ended with PSLVERR", address));
      else if (!kind[0] && access_rdata !== expected)
        fail($sformatf("read of 0x%03h returned 0x%08h, the model 0x%08h as held at edge %0d", address, access_rdata,
                       expected, edge_of[int'(case_access[index][95:80])]));
    end
  end

  // Memory check, called by each memory's monitor for the access that the
  // macro takes at the next rising edge, which is row at.
  task automatic memory_edge(input int memory,
                             input logic a_enable, input logic a_write, input logic a_read, input logic [7:0] a_address,
                             input logic [31:0] a_data,
                             input logic b_enable, input logic b_write, input logic b_read, input logic [7:0] b_address,
                             input logic [31:0] b_data);
    int at;
    logic reading;
    logic writing;
    at = row + 1;
    if (row < 0 || at >= row_count || edge_of[at] < 0 || edge_of[row] < 0)
      return;
    if (a_enable === 1'b1 && b_enable === 1'b1 && a_address === b_address)
      fail($sformatf("memory %0d: both ports on address %0d at edge %0d", memory, a_address, edge_of[at]));
    if (memory < TABLES) begin
      reading = a_enable === 1'b1 && a_read === 1'b1 && a_write === 1'b0;
      writing = b_enable === 1'b1 && b_write === 1'b1;
      if (a_enable !== 1'b0 && !reading)
        fail($sformatf("echo table %0d: port A enabled at edge %0d but not a read", memory, edge_of[at]));
      if (b_enable !== 1'b0 && !writing)
        fail($sformatf("echo table %0d: port B enabled at edge %0d but not a write", memory, edge_of[at]));
      echo_table_edge(memory / 4, memory % 4, at, reading, writing, b_address, b_data, a_address);
    end else begin
      writing = a_enable === 1'b1 && a_write === 1'b1;
      reading = b_enable === 1'b1 && b_read === 1'b1 && b_write === 1'b0;
      if (a_enable !== 1'b0 && !writing)
        fail($sformatf("delay line memory %0d: port A enabled at edge %0d but not a write", memory, edge_of[at]));
      if (b_enable !== 1'b0 && !reading)
        fail($sformatf("delay line memory %0d: port B enabled at edge %0d but not a read", memory, edge_of[at]));
      if (writing)
        line_write(memory == DELAY_HIGH, at, a_address, a_data);
      if (reading)
        line_read(memory == DELAY_HIGH, at, b_address);
    end
  endtask

  // echo tables
  logic [SWEEP_WORDS-1:0] swept [TABLES];

  task automatic echo_table_edge(input int pair, input int group, input int at, input logic reading, input logic writing,
                                 input logic [7:0] write_address, input logic [31:0] write_data,
                                 input logic [7:0] read_address);
    int table_index;
    int edge_number;
    logic [7:0] expected;
    table_index = 4 * pair + group;
    edge_number = edge_of[at];

    // sweep
    if (edge_number <= SWEEP_LAST_WRITE) begin
      if (edge_number < SWEEP_FIRST_WRITE)
        swept[table_index] = '0;
      if (reading)
        fail($sformatf("%s echo table %0d read at edge %0d, before the sweep has ended", pair_name(pair), group, edge_number));
      if (writing && edge_number < SWEEP_FIRST_WRITE)
        fail($sformatf("%s echo table %0d written at edge %0d, before the sweep", pair_name(pair), group, edge_number));
      if (!writing && edge_number >= SWEEP_FIRST_WRITE)
        fail($sformatf("%s echo table %0d: no sweep write at edge %0d", pair_name(pair), group, edge_number));
      if (writing) begin
        if (write_data !== 32'd0)
          fail($sformatf("%s echo table %0d: the sweep writes 0x%08h at edge %0d", pair_name(pair), group, write_data,
                         edge_number));
        if (swept[table_index][write_address])
          fail($sformatf("%s echo table %0d: the sweep writes word %0d twice", pair_name(pair), group, write_address));
        swept[table_index][write_address] = 1'b1;
      end
      if (edge_number == SWEEP_LAST_WRITE && swept[table_index] !== '1)
        fail($sformatf("%s echo table %0d: the sweep left words unwritten", pair_name(pair), group));
      return;
    end

    // write-back of symbol n at edge n + 10, with the model's word
    expected = table_address(pair, group, at - UPDATE_LAG);
    if (pair_word(at, pair)[WRITE_BACK_BIT]) begin
      if (!writing)
        fail($sformatf("%s echo table %0d: no write-back of symbol %0d at edge %0d", pair_name(pair), group,
                       edge_number - UPDATE_LAG, edge_number));
      else if (write_address !== expected || write_data !== pair_table_word(at, pair, group))
        fail($sformatf("%s echo table %0d: symbol %0d writes 0x%08h to word %0d, the model 0x%08h to word %0d",
                       pair_name(pair), group, edge_number - UPDATE_LAG, write_data, write_address,
                       pair_table_word(at, pair, group), expected));
    end else if (writing) begin
      fail($sformatf("%s echo table %0d written at edge %0d with no write-back due", pair_name(pair), group, edge_number));
    end

    // read of symbol n at edge n + 2, unless port B writes that word then
    expected = table_address(pair, group, at - READ_LAG);
    if (!pair_flag(at - READ_LAG, at, pair, READY_BIT)) begin
      if (reading)
        fail($sformatf("%s echo table %0d read at edge %0d for symbol %0d, which is not ready", pair_name(pair), group,
                       edge_number, edge_number - READ_LAG));
    end else if (reading) begin
      if (read_address !== expected)
        fail($sformatf("%s echo table %0d: symbol %0d reads word %0d, expected %0d", pair_name(pair), group,
                       edge_number - READ_LAG, read_address, expected));
      if (writing && write_address === read_address)
        fail($sformatf("%s echo table %0d: read and write of word %0d at edge %0d", pair_name(pair), group, read_address,
                       edge_number));
      table_reads++;
    end else if (!(writing && write_address === expected)) begin
      fail($sformatf("%s echo table %0d: symbol %0d not read at edge %0d", pair_name(pair), group, edge_number - READ_LAG,
                     edge_number));
    end
  endtask

  // Delay line. One word every eight edges, in address order, holds in byte
  // p the symbols of pair p that the partitions capture at those eight
  // edges, the newest in bit 7.
  int last_line_write;
  int line_written;
  int line_epoch;

  task automatic line_write(input logic high, input int at, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] expected;
    int word;
    word = {high, address};
    if (line_epoch != epoch_of[at]) begin
      last_line_write = -1;
      line_written = -1;
      line_epoch = epoch_of[at];
    end
    if (last_line_write >= 0 && at - last_line_write != 8)
      fail($sformatf("delay line written at edge %0d, %0d edges after the last write", edge_of[at], at - last_line_write));
    if (line_written >= 0 && word != (line_written + 1) % LINE_WORDS)
      fail($sformatf("delay line writes word %0d after word %0d", word, line_written));
    for (int pair = 0; pair < 4; pair++)
      for (int j = 0; j < 8; j++)
        expected[8 * pair + j] = partition_symbols(at - 7 + j)[pair];
    if (data !== expected)
      fail($sformatf("delay line word %0d written at edge %0d holds 0x%08h, expected 0x%08h", word, edge_of[at], data,
                     expected));
    last_line_write = at;
    line_written = word;
    line_writes++;
  endtask

  task automatic line_read(input logic high, input int at, input logic [7:0] address);
    int word;
    int behind;
    word = {high, address};
    if (line_written < 0 || line_epoch != epoch_of[at])
      return;
    behind = (line_written + 1 - word + LINE_WORDS) % LINE_WORDS;
    if (behind < LINE_GAP)
      fail($sformatf("delay line reads word %0d at edge %0d, %0d words behind the word being assembled", word, edge_of[at],
                     behind));
    line_reads++;
  endtask

  // outputs against the case
  task automatic check_outputs(input int at);
    logic [39:0] expected;
    logic [39:0] actual;
    expected = {case_row[at][111:108], case_row[at][107:104], 3'd0, case_row[at][100], case_row[at][99:92],
                case_row[at][91:80], 8'd0};
    actual = {afe_tx_symbol, pcs_rx_decision, 3'd0, pcs_rx_valid, pcs_pair_status, afe_phase, 8'd0};
    if (actual !== expected && !left_case) begin
      // shown whatever came before, since every gate failure after it may be its effect
      left_case = 1'b1;
      failures++;
      $display("BENCH FAIL %0.3f ns row %0d: outputs leave the case: afe_tx_symbol %h pcs_rx_decision %h pcs_rx_valid %b pcs_pair_status %h afe_phase %h, the model %h %h %b %h %h; the gate expectations after it are void",
               $realtime, at, afe_tx_symbol, pcs_rx_decision, pcs_rx_valid, pcs_pair_status, afe_phase,
               case_row[at][111:108], case_row[at][107:104], case_row[at][100], case_row[at][99:92], case_row[at][91:80]);
    end
  endtask

  task automatic drive_row(input int at);
    core_rst_n = row_reset_n(at);
    pcs_tx_symbol = row_tx(at);
    afe_sample = case_row[at][79:0];
  endtask

  // the run

  initial begin
    left_case = 1'b0;
    access_count = 0;
    row_count = 0;
    partition_edges = 0;
    partition_reads = '{default: 0};
    last_line_write = -1;
    line_written = -1;
    line_epoch = -1;
    for (int gate = 0; gate < GATES; gate++) begin
      judged[gate] = 0;
      passed[gate] = 0;
      extra[gate] = 0;
      missing[gate] = 0;
    end
    for (int pair = 0; pair < 4; pair++)
      for (int gate = 0; gate < GATES; gate++) begin
        seen[pair][gate] = 0;
        after_reset_pulses[pair][gate] = 0;
      end
    for (int unit = 0; unit < COEFFICIENT_GATES; unit++) begin
      zero_increments[unit] = 0;
      update_opens[unit] = 0;
      idle_updates[unit] = 0;
    end
    flag_changes = '{default: 0};
    read_opens = 0;
    unrelated_reads = 0;
    write_opens = 0;
    mse_writes = 0;
    window_ends = 0;
    counter_ends = 0;
    valid_falls = 0;
    reset_edges = 0;
    write_backs = 0;
    table_reads = 0;
    line_writes = 0;
    line_reads = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    afe_sample = '0;
    pcs_tx_symbol = '0;

    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "build/eco/low_power/tests/cases/";
    load_case();
    drive_row(0);

    // The case places every request edge for this period.
    #0.001;
    if (core_period < CASE_PERIOD - 0.001 || core_period > CASE_PERIOD + 0.001) begin
      $display("BENCH FAIL the case's request edges hold for a %0.1f ns core clock only, not %0.3f ns", CASE_PERIOD,
               core_period);
      $finish;
    end

    // every gate and memory has a monitor, and no gate is left over
    #1;
    for (int pair = 0; pair < 4; pair++)
      for (int gate = 0; gate < GATES; gate++)
        if (gates_found[pair][gate] != 1)
          fail($sformatf("%0d %s gates found in %s", gates_found[pair][gate], GATE_NAME[gate], pair_name(pair)));
    if (stray_gates != 0)
      fail($sformatf("%0d clock gates found outside the ten of each partition", stray_gates));
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memories_found[memory] != 1)
        fail($sformatf("%0d memories found for memory %0d", memories_found[memory], memory));

    // The mutant check flattens the whole top into one module, and then no
    // partition port is left to watch. Anywhere else all four must be.
    if (hierarchy_found > 0 && partitions_found != 4)
      fail($sformatf("%0d partitions found", partitions_found));
    if (hierarchy_found == 0 && partitions_found != 0)
      fail($sformatf("%0d partitions found in a flattened top", partitions_found));

    for (int at = 0; at < row_count; at++) begin
      @(negedge core_clk);
      check_outputs(at);
      check_gates(at);
      count_rules(at);
      #0.01;
      if (at + 1 < row_count)
        drive_row(at + 1);
    end

    // coverage of the rules
    for (int unit = 0; unit < COEFFICIENT_GATES; unit++)
      if (zero_increments[unit] == 0 || update_opens[unit] == 0 || idle_updates[unit] == 0)
        fail($sformatf("the case has %0d zero and %0d other increments and %0d updates not due of the %s unit",
                       zero_increments[unit], update_opens[unit], idle_updates[unit], GATE_NAME[unit]));
    if (read_opens < 8 || unrelated_reads < 2 || write_opens < 4 || mse_writes < 2 || window_ends < 4 || counter_ends != 2 || valid_falls == 0 ||
        flag_changes[0] == 0 || flag_changes[1] == 0 || flag_changes[2] == 0 || flag_changes[3] == 0 || reset_edges == 0)
      fail($sformatf("the case misses a rule: %0d reads (%0d at no register), %0d writes, %0d MSE_CTRL writes, %0d window ends, %0d counter runs, %0d/%0d/%0d/%0d flag changes, %0d v falls, %0d reset edges",
                     read_opens, unrelated_reads, write_opens, mse_writes, window_ends, counter_ends, flag_changes[0], flag_changes[1],
                     flag_changes[2], flag_changes[3], valid_falls, reset_edges));
    if (write_backs < 1000 || table_reads < 1000 || line_writes < 200 || line_reads < 200)
      fail($sformatf("too few memory accesses checked: %0d write-backs, %0d table reads, %0d line writes, %0d line reads",
                     write_backs, table_reads, line_writes, line_reads));
    if (partitions_found > 0 && partition_edges < 4 * 1000)
      fail($sformatf("too little checked at the partition ports: %0d edges", partition_edges));

    // results
    for (int gate = 0; gate < GATES; gate++)
      $display("GATING %-10s gates: %6d edges judged, %6d passed, %0d passed where closed, %0d closed where due",
               GATE_NAME[gate], judged[gate], passed[gate], extra[gate], missing[gate]);
    for (int unit = 0; unit < COEFFICIENT_GATES; unit++)
      $display("GATING %-10s updates of ready symbols: %0d with an increment, %0d rounded to 0, %0d not due",
               GATE_NAME[unit], update_opens[unit], zero_increments[unit], idle_updates[unit]);
    for (int pair = 0; pair < 4; pair++)
      $display("GATING %s edges 2 and 3 after each reset: FFE %0d, echo write %0d, control %0d, flag %0d, quality %0d pulses",
               pair_name(pair), after_reset_pulses[pair][FFE], after_reset_pulses[pair][ECHO_WRITE],
               after_reset_pulses[pair][CONTROL], after_reset_pulses[pair][FLAG], after_reset_pulses[pair][QUALITY]);
    $display("GATING %0d echo write-backs, %0d echo reads, %0d delay-line writes and %0d reads checked", write_backs,
             table_reads, line_writes, line_reads);
    $display("GATING %0d partition requests read, %0d coefficient writes, %0d MSE_CTRL writes, %0d window ends", read_opens,
             write_opens, mse_writes, window_ends);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

// Watches one clock gate cell and counts its output pulses for the bench.
module viterbo_rx_gating_1_2_gate_monitor (
  input logic GCLK
);

  int pair;
  int gate;

  initial begin
    string place;
    place = $sformatf("%m");
    pair = -1;
    for (int index = 0; index < 4; index++)
      if (has(place, $sformatf("u_pair_%s.", string'(8'("a") + 8'(index)))))
        pair = index;

    // gate numbers as in the bench
    gate = -1;
    if (has(place, "u_ffe.u_coefficient_gate."))
      gate = 0;
    else if (has(place, "u_next_1.u_coefficient_gate."))
      gate = 1;
    else if (has(place, "u_next_2.u_coefficient_gate."))
      gate = 2;
    else if (has(place, "u_next_3.u_coefficient_gate."))
      gate = 3;
    else if (has(place, "u_far_echo.u_coefficient_gate."))
      gate = 4;
    else if (has(place, "u_dfe.u_coefficient_gate."))
      gate = 5;
    else if (has(place, "u_echo.u_write_gate."))
      gate = 6;
    else if (has(place, "u_control.u_control_gate."))
      gate = 7;
    else if (has(place, "u_control.u_flag_gate."))
      gate = 8;
    else if (has(place, "u_quality.u_result_gate."))
      gate = 9;
    if (pair < 0 || gate < 0) begin
      viterbo_rx_gating_1_2_tb.stray_gates++;
      viterbo_rx_gating_1_2_tb.fail({"clock gate outside the plan's list: ", place});
    end else begin
      viterbo_rx_gating_1_2_tb.gates_found[pair][gate]++;
    end
  end

  always @(posedge GCLK)
    if (pair >= 0 && gate >= 0)
      viterbo_rx_gating_1_2_tb.pulses[pair][gate]++;

  function automatic logic has(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

// Watches one memory macro and hands each access to the bench the cycle before
// the macro takes it.
module viterbo_rx_gating_1_2_memory_monitor (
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
    else if (pair < 0 && has(place, "u_delay_line.u_memory_low."))
      memory = 16;
    else if (pair < 0 && has(place, "u_delay_line.u_memory_high."))
      memory = 17;
    if (memory < 0)
      viterbo_rx_gating_1_2_tb.fail({"memory in an unknown place: ", place});
    else
      viterbo_rx_gating_1_2_tb.memories_found[memory]++;
  end

  always @(negedge A_CLK)
    if (memory >= 0)
      viterbo_rx_gating_1_2_tb.memory_edge(memory, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN);

  function automatic logic has(input string text, input string part);
    for (int at = 0; at + part.len() <= text.len(); at++)
      if (text.substr(at, at + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

bind sg13g2_slgcp_1 viterbo_rx_gating_1_2_gate_monitor u_gating_1_2_monitor (
  .GCLK(GCLK)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist viterbo_rx_gating_1_2_memory_monitor u_gating_1_2_monitor (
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
module viterbo_rx_gating_1_2_partition_monitor (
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
      viterbo_rx_gating_1_2_tb.fail({"partition in an unknown place: ", place});
    else
      viterbo_rx_gating_1_2_tb.partitions_found++;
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
        viterbo_rx_gating_1_2_tb.fail($sformatf("%s outputs with rst_n low: cfg_rdata 0x%04h ted_error 0x%03h ted_decision %b dec_symbol %b sts_ready %b sts_fe_ready %b",
                                                viterbo_rx_gating_1_2_tb.pair_name(pair), cfg_rdata, ted_error, ted_decision,
                                                dec_symbol, sts_ready, sts_fe_ready));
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
          viterbo_rx_gating_1_2_tb.fail($sformatf("%s cfg_rdata changed from 0x%04h to 0x%04h with no read",
                                                  viterbo_rx_gating_1_2_tb.pair_name(pair), held, cfg_rdata));
          held = cfg_rdata;
        end
        viterbo_rx_gating_1_2_tb.partition_edges++;
        if (cfg_sel === 1'b1 && cfg_write === 1'b0) begin
          loads[3] = 1'b1;
          viterbo_rx_gating_1_2_tb.partition_reads[pair]++;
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
module viterbo_rx_gating_1_2_hierarchy_probe;

  initial
    viterbo_rx_gating_1_2_tb.hierarchy_found++;

endmodule

bind rx_pair viterbo_rx_gating_1_2_partition_monitor u_gating_1_2_monitor (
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

bind config_bus viterbo_rx_gating_1_2_hierarchy_probe u_gating_1_2_probe ();
