`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  localparam realtime PERIOD = 10.0;  // shift mode, 100 MHz

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];

  // Both clock ports follow the one tester clock
  `SCAN_TOP dut (
    .core_clk  (tester_clk),
    .cfg_clk   (tester_clk),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
    `include "scan_ties.svh"
  );

  function automatic int chain_length(int chain);
    return LENGTHS[32*chain +: 32];
  endfunction

  // The bit entered at cycle k leaves a chain of n flops after the edge of cycle k + n - 1
  function automatic logic expected_bit(int chain, int cycle);
    return stimulus[cycle - chain_length(chain) + 1][chain] ^ INVERTS[chain];
  endfunction

  initial begin
    $readmemb("scan_stimulus.mem", stimulus);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // The clock starts unknown, so the first change to 0 opens every latch
    scan_in = '0;
    #1;
    tester_clk = 1'b0;

    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      tester_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== expected_bit(chain, cycle)) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
      end
      #(PERIOD / 4);
      tester_clk = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d compared, %0d wrong, first at cycle %0d", chain, compared[chain], wrong[chain],
               first_wrong[chain]);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
