// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  // Shift mode runs at 10 ns
  localparam realtime CLK_HALF = 5.0;

  function automatic int longest();
    int result;
    result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  // The pattern fills the longest chain and 32 bits more, then is flushed
  localparam int PATTERN_BITS = longest() + 32;
  localparam int CYCLES = PATTERN_BITS + longest();

  logic                clk;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF clk = ~clk;
    end
  end

  // One pseudo-random pattern a chain, from a 32-bit xorshift
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int n = 0; n < PATTERN_BITS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][n] = state[0];
      end
    end
  end

  // A bit set on scan_in at falling edge n leaves scan_out at falling edge
  // n + LENGTH, through as many rising edges as the chain has flops
  int errors;
  int compared [CHAINS];

  initial begin
    logic expected;
    errors = 0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      $display("chain %0d: %0d flops, %s", chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting");
    end
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= LENGTH[chain] && n - LENGTH[chain] < PATTERN_BITS) begin
          expected = pattern[chain][n - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = (n < PATTERN_BITS) ? pattern[chain][n] : 1'b0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS) begin
        errors++;
        $error("chain %0d: %0d bits compared, not %0d", chain, compared[chain], PATTERN_BITS);
      end
    end
    if (errors == 0) begin
      $display("SCAN-SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
