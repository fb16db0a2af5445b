// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift bench for a layout netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime PERIOD = 10.0;

  // Test clock and controls
  logic              scan_clk   = 1'b0;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic              scan_rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  `include "scan_shift_dut.svh"

  // Expected chains
  int   length   [CHAINS];
  bit   inverted [CHAINS];
  int   pattern;
  int   seed;
  int   longest;
  int   cycles;

  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] observed [];

  function automatic int plusarg(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "missing +%s", name);
    end
    return value;
  endfunction

  // Mismatches of one chain at a given latency and polarity
  task automatic count_mismatches(input int chain, input int latency, input bit invert, input bit stop,
                                  output int count, output int compared, output int first);
    logic [CHAINS-1:0] word;
    logic [CHAINS-1:0] expected;
    count    = 0;
    compared = 0;
    first    = -1;
    for (int cycle = 0; cycle + latency - 1 < cycles; cycle++) begin
      word     = observed[cycle + latency - 1];
      expected = sent[cycle];
      if (word[chain] !== (expected[chain] ^ invert)) begin
        if (first < 0) begin
          first = cycle + latency - 1;
        end
        count++;
        if (stop) begin
          break;
        end
      end
      compared++;
    end
  endtask

  // Latency and polarity that the chain really shows, if any
  task automatic actual_latency(input int chain, output string found);
    int count;
    int compared;
    int first;
    found = "no latency fits";
    for (int latency = 1; latency <= longest + 16; latency++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (latency != length[chain] || invert != inverted[chain]) begin
          count_mismatches(chain, latency, invert[0], 1'b1, count, compared, first);
          if (count == 0 && compared >= pattern / 2) begin
            found = $sformatf("shifts in %0d cycles, %s", latency, invert ? "inverted" : "true");
            return;
          end
        end
      end
    end
  endtask

  initial begin
    bit [31:0] state;

    pattern = plusarg("pattern");
    seed    = plusarg("seed");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]   = plusarg($sformatf("length_%0d", chain));
      inverted[chain] = plusarg($sformatf("inverted_%0d", chain)) != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles   = longest + pattern;
    sent     = new[cycles];
    observed = new[cycles];

    // Pattern from a 32-bit xorshift generator
    state = seed | 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      sent[cycle] = state[CHAINS+3:4];
    end

    // Resets asserted for four cycles, then held released
    repeat (4) @(posedge scan_clk);
    #(PERIOD * 0.75);
    scan_rst_n = 1'b1;
    scan_in    = sent[0];

    // Shift: drive and strobe in the low half of the clock, where the
    // lockup latches at the chain ends are transparent
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(PERIOD * 0.75);
      observed[cycle] = scan_out;
      if (cycle + 1 < cycles) begin
        scan_in = sent[cycle + 1];
      end
    end

    // Check
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    compared;
      int    first;
      int    count;
      string found;
      count_mismatches(chain, length[chain], inverted[chain], 1'b0, count, compared, first);
      if (count == 0 && compared > 0) begin
        $display("SCAN CHAIN %0d PASS compared %0d mismatches 0", chain, compared);
      end else begin
        actual_latency(chain, found);
        $display("SCAN CHAIN %0d FAIL compared %0d mismatches %0d first mismatch at cycle %0d, %s",
                 chain, compared, count, first, found);
      end
    end
    $finish;
  end

endmodule
