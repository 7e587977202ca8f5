// ============================================================================
// tb_scan.sv : shift a pattern through every scan chain of a netlist
// ============================================================================
module tb_scan;

  // Chain count, lengths and inversions, traced from the netlist
  `include "scan_chains.svh"

  parameter int SEED  = 1;
  parameter int EXTRA = 64;

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES     = MAX_LENGTH + EXTRA;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  // ==========================================================================
  // Clock, ports and DUT
  // ==========================================================================
  // Shift runs at 100 MHz.
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is left open: with scan_en high no scan cell takes D.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================
  logic pattern [CHAINS][CYCLES];
  int   checked [CHAINS];
  int   errors  [CHAINS];
  int   total_errors = 0;

  initial begin
    void'($urandom(SEED));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
      // Both values and both transitions near the head of the pattern
      pattern[chain][0] = 1'b0;
      pattern[chain][1] = 1'b1;
      pattern[chain][2] = 1'b1;
      pattern[chain][3] = 1'b0;
      checked[chain] = 0;
      errors[chain]  = 0;
    end

    // A bit driven before edge k leaves a chain of length L after edge
    // k + L - 1 and is sampled before edge k + L.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $error("chain %0d, cycle %0d: scan_out is %b, %b expected", chain, cycle,
                     scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %6d  %s  %4d bits checked  %4d mismatches", chain,
               LENGTH[chain], INVERT[chain] ? "inverting    " : "not inverting",
               checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d mismatches", total_errors);
      $fatal(1, "scan shift check failed");
    end
    $finish;
  end

endmodule
