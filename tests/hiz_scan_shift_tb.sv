module hiz_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // chain table and level, traced from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 128;
  localparam int CYCLES = LONGEST + MARGIN;

  // a measured delay must hold over at least this many known samples
  localparam int WINDOW = 32;

  logic                  clk = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clk = ~clk;

  bit   pattern [CHAINS][CYCLES];
  logic seen    [CHAINS][CYCLES];

  // a different pseudo-random stream on every chain, from a maximal-length
  // 32-bit LFSR (x^32 + x^22 + x^2 + x + 1)
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1 + 32'h9e3779b9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h80200003 : 32'h0);
      end
    end
  end

  function automatic bit follows(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // sample every scan output on the falling edge, then present the next bit.
  // The bit presented in cycle t is due at the output in cycle t + LENGTH.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[SCAN_OUT[chain]];
        scan_in[SCAN_IN[chain]] = pattern[chain][cycle];
      end
    end
    report();
    $finish;
  end

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverting" : "non-inverting";
  endfunction

  task automatic report();
    int failed = 0;
    int flops = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      int measured = -1;
      bit measured_invert = 0;
      bit ok;

      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end
      end

      for (int delay = 0; delay <= CYCLES - WINDOW && measured < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (measured < 0 && follows(chain, delay, invert[0])) begin
            measured = delay;
            measured_invert = invert[0];
          end
        end
      end

      ok = unknown == 0 && measured == LENGTH[chain] && measured_invert == INVERTED[chain];
      failed += !ok;
      flops += LENGTH[chain];
      $display("chain %2d  %s  traced %4d %s  measured %s  %0d unknown  %s",
               chain, pad(ROUTE[chain], 40), LENGTH[chain], pad(polarity(INVERTED[chain]), 13),
               measured < 0 ? "none, broken        " : $sformatf("%4d %s", measured, pad(polarity(measured_invert), 13)),
               unknown, ok ? "pass" : "FAIL");
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d flops, %0d clocks", LEVEL, CHAINS, flops, CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL: %s, %0d of %0d chains", LEVEL, failed, CHAINS);
    end
  endtask

endmodule
