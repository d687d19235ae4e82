// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "ports.svh"
  `include "chains.svh"

  localparam int CYCLES = LONGEST + 256;

  mecc dut (.*);

  bit stream [CHAINS][CYCLES];
  int compared [CHAINS];
  int changes [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int total_errors;
  int total_compared;
  logic [31:0] lfsr [CHAINS];
  logic expected;

  initial begin
    idle_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    clk = 1'b0;
    ring_clk = 1'b0;
    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      first_error[chain] = -1;
    end

    // Shift at 100 MHz on both clocks
    // The pattern changes in about one cycle of sixteen. Every change ripples
    // through the logic behind each flop, and a fully random pattern takes
    // Icarus more than twice as long.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        if (cycle == 0) begin
          stream[chain][cycle] = lfsr[chain][0];
        end else begin
          stream[chain][cycle] = stream[chain][cycle - 1] ^ (lfsr[chain][3:0] == 4'd0);
        end
        scan_in[chain] = stream[chain][cycle];
      end
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #1;

      // Unknown until the first bit arrives, the pattern after it
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] - 1) begin
          expected = 1'bx;
        end else begin
          expected = stream[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (compared[chain] > 1 && stream[chain][cycle - length[chain] + 1] != stream[chain][cycle - length[chain]]) begin
            changes[chain]++;
          end
        end
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
            $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      #4;
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared with %0d changes, %0d errors", chain, length[chain],
               invert[chain] ? "inverted" : "true", compared[chain], changes[chain], errors[chain]);
      if (changes[chain] < 4) begin
        $display("chain %0d: too few changes in the compared bits", chain);
        errors[chain]++;
      end
      total_errors += errors[chain];
      total_compared += compared[chain];
    end
    $display("Scan shift: %0d chains, %0d flops, %0d cycles, %0d bits compared, %0d errors",
             CHAINS, FLOPS, CYCLES, total_compared, total_errors);
    if (total_errors == 0 && total_compared > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
