// Scan shift of every chain of a gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_harness.svh"

  localparam int PERIOD_NS = 40;
  localparam int MARKER_BITS = 16;
  localparam int PATTERN_BITS = 64;
  localparam int SEQUENCE_BITS = MARKER_BITS + PATTERN_BITS;

  // Marker with the chain number, then 0011 repeated
  function automatic logic [MARKER_BITS-1:0] marker(input int chain);
    return {4'b1101, chain[7:0], 4'b1001};
  endfunction

  function automatic logic stimulus(input int chain, input int index);
    logic [MARKER_BITS-1:0] word;
    word = marker(chain);
    if (index < MARKER_BITS) begin
      return word[MARKER_BITS - 1 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  int length [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];
  logic last_value [CHAINS];
  int last_change [CHAINS];
  bit done [CHAINS];
  int emerged_flops;
  int remaining;
  int cycle;
  logic observed;
  logic expected;

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;
    emerged_flops = 0;
    remaining = CHAINS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      window[chain] = 'x;
      last_value[chain] = 1'bz;
      last_change[chain] = 0;
      done[chain] = 1'b0;
    end

    // One bit in per cycle, scan_out read once it has settled
    cycle = 0;
    while (remaining > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #1;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!done[chain]) begin
          observed = scan_out[chain];
          if (observed !== last_value[chain]) begin
            last_value[chain] = observed;
            last_change[chain] = cycle;
          end

          if (length[chain] < 0) begin
            window[chain] = {window[chain][MARKER_BITS-2:0], observed};
            if (window[chain] === marker(chain)) begin
              length[chain] = cycle - (MARKER_BITS - 1);
              emerged_flops += length[chain];
              if (length[chain] == 0) begin
                $display("SCAN chain %0d FAIL length 0, scan_out follows scan_in", chain);
                done[chain] = 1'b1;
                remaining--;
              end
            end
          end else begin
            expected = stimulus(chain, cycle - length[chain]);
            if (observed !== expected) begin
              $display("SCAN chain %0d FAIL corrupted at pattern bit %0d, read %b for %b, length %0d",
                       chain, cycle - length[chain], observed, expected, length[chain]);
              done[chain] = 1'b1;
              remaining--;
            end else if (cycle - length[chain] == SEQUENCE_BITS - 1) begin
              $display("SCAN chain %0d PASS length %0d", chain, length[chain]);
              done[chain] = 1'b1;
              remaining--;
            end
          end
        end
      end

      // No chain is longer than the scan flops that the others leave over.
      if (cycle > SCAN_FLOPS - emerged_flops + MARKER_BITS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (!done[chain] && length[chain] < 0) begin
            $display("SCAN chain %0d FAIL never emerged, scan_out %b since cycle %0d",
                     chain, last_value[chain], last_change[chain]);
            done[chain] = 1'b1;
            remaining--;
          end
        end
      end

      #(PERIOD_NS / 2 - 1) shift_clock = 1'b1;
      #(PERIOD_NS / 2) shift_clock = 1'b0;
      cycle++;
    end

    $display("SCAN cycles %0d flops %0d on_chains %0d", cycle, SCAN_FLOPS, emerged_flops);
    $finish(0);
  end

endmodule
