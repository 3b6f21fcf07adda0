// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PHASES = 5;
  localparam int SHIFT_CYCLES = PHASES * LONGEST_CHAIN;
  localparam int CYCLES = SHIFT_CYCLES + LONGEST_CHAIN;
  localparam int REPORTED_MISMATCHES = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  bit applied [CHAIN_COUNT][CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  logic [31:0] random_state = 32'h1;

  `include "scan_instance.svh"

  // Shift clock of 10 ns
  always #5 clk = ~clk;

  // Zeros, ones, a walking one, a walking zero, then random bits
  function automatic bit stimulus(int chain, int cycle);
    int phase = cycle / LONGEST_CHAIN;
    int offset = cycle % LONGEST_CHAIN;
    case (phase)
      0: return 1'b0;
      1: return 1'b1;
      2: return offset == chain;
      3: return offset != chain;
      default: begin
        random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
        return random_state[0];
      end
    endcase
  endfunction

  initial begin
    int failed_chains;
    logic expected;
    $display("scan_shift: %0d chains, longest %0d flops, %0d cycles", CHAIN_COUNT, LONGEST_CHAIN, CYCLES);

    // Compare at each falling edge, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = applied[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES)
              $error("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        applied[chain][cycle] = cycle < SHIFT_CYCLES ? stimulus(chain, cycle) : 1'b0;
        scan_in[chain] = applied[chain][cycle];
      end
      if (cycle % 1000 == 999)
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("scan_shift: FAIL %0d of %0d chains shift wrongly", failed_chains, CHAIN_COUNT);
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains shift every pattern", CHAIN_COUNT);
    $finish;
  end

endmodule
