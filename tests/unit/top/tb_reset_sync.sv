// ============================================================================
// tb_reset_sync.sv : reset synchronizer, stretch and equal depth
// ============================================================================
module tb_reset_sync;
  import vba_pkg::*;

  localparam int UNITS   = 5;
  localparam int STRETCH = 16;

  // Edge after which every unit is in reset, counting the first edge that
  // samples rst_n low as edge 0
  localparam int ASSERT_EDGE = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [SLICES-1:0] slice_rst_n;
  logic [UNITS-1:0]  unit_rst_n;

  always #5 clk = ~clk;

  vba_reset_sync #(
    .UNITS   (UNITS),
    .STRETCH (STRETCH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .unit_rst_n  (unit_rst_n)
  );

  // The slice's boundary register, which drives the reset of its units
  logic [SLICES-1:0] slice_unit_rst_n;

  always @(posedge clk) begin
    slice_unit_rst_n <= slice_rst_n;
  end

  int errors = 0;
  int edge_count = 0;
  int lengths [7] = '{1, 2, 20, 3, 16, 17, 40};
  bit checking = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  // ==========================================================================
  // Every cycle: one value on every slice port, on every top unit, and the
  // slices' units in step with the top's
  // ==========================================================================
  always @(negedge clk) begin
    if (checking) begin
      if (slice_rst_n != '0 && slice_rst_n != '1) begin
        $error("slice resets differ: %b", slice_rst_n);
        errors++;
      end
      if (unit_rst_n != '0 && unit_rst_n != '1) begin
        $error("top unit resets differ: %b", unit_rst_n);
        errors++;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice_unit_rst_n[slice] != unit_rst_n[0]) begin
          $error("slice %0d units in reset %0d, top units %0d", slice, !slice_unit_rst_n[slice], !unit_rst_n[0]);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Pulses
  // ==========================================================================
  // rst_n changes 1 ns after a rising edge, so the next edge is the first to
  // sample it.
  task automatic drive_low(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Returns the number of cycles for which the units were held in reset
  task automatic pulse(int cycles, output int held);
    int start_edge;
    int entered;
    int left;
    @(posedge clk);
    #1;
    if (unit_rst_n !== '1) begin
      $error("units in reset before a %0d-cycle pulse", cycles);
      errors++;
    end
    rst_n      = 1'b0;
    start_edge = edge_count + 1;
    entered    = -1;
    left       = -1;
    fork
      begin
        repeat (cycles) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        while (left < 0 && edge_count < start_edge + cycles + 200) begin
          @(posedge clk);
          #1;
          if (entered < 0 && unit_rst_n === '0) begin
            entered = edge_count - start_edge;
          end
          if (entered >= 0 && left < 0 && unit_rst_n === '1) begin
            left = edge_count - start_edge;
          end
          if (entered < 0 && edge_count - start_edge >= ASSERT_EDGE) begin
            break;
          end
        end
      end
    join
    if (entered != ASSERT_EDGE) begin
      $error("%0d-cycle pulse: units entered reset after edge %0d, not %0d", cycles, entered, ASSERT_EDGE);
      errors++;
    end
    held = (entered >= 0 && left >= 0) ? left - entered : -1;
    if (held < STRETCH || held < cycles + STRETCH) begin
      $error("%0d-cycle pulse: units held in reset for %0d cycles", cycles, held);
      errors++;
    end
    if (held > cycles + STRETCH + 4) begin
      $error("%0d-cycle pulse: units held in reset for %0d cycles, release is late", cycles, held);
      errors++;
    end
    $display("pulse of %0d cycles: reset from edge %0d for %0d cycles", cycles, entered, held);
  endtask

  // Holds for a number of cycles and fails on any reset seen meanwhile
  task automatic expect_quiet(int cycles, string what);
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (unit_rst_n !== '1 || slice_rst_n !== '1) begin
        $error("reset after %s", what);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    int held;
    int first_release;

    // Power-up: held low for 3 cycles
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    first_release = -1;
    repeat (40) begin
      @(posedge clk);
      #1;
      if (first_release < 0 && unit_rst_n === '1) begin
        first_release = edge_count;
      end
    end
    if (first_release < 0) begin
      $error("units still in reset 40 cycles after power-up");
      errors++;
    end
    checking = 1;
    expect_quiet(20, "power-up");

    // Pulses of 1, 2 and 20 cycles, then a few more lengths
    foreach (lengths[index]) begin
      pulse(lengths[index], held);
      expect_quiet(30, "a release");
    end

    // A low level between two edges is never sampled
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #3;
    rst_n = 1'b1;
    expect_quiet(30, "a pulse that spans no edge");

    // A second pulse during the stretch restarts it
    drive_low(1);
    repeat (ASSERT_EDGE + 8) @(posedge clk);
    if (unit_rst_n !== '0) begin
      $error("units out of reset during the stretch");
      errors++;
    end
    drive_low(2);
    begin
      int cycles_held;
      cycles_held = 0;
      @(posedge clk);
      #1;
      while (unit_rst_n === '0 && cycles_held < 100) begin
        @(posedge clk);
        #1;
        cycles_held++;
      end
      if (cycles_held < STRETCH + 2) begin
        $error("second pulse in the stretch: released %0d cycles after it", cycles_held);
        errors++;
      end
    end
    expect_quiet(30, "a pulse in the stretch");

    if (errors != 0) begin
      $fatal(1, "FAIL tb_reset_sync: %0d errors", errors);
    end
    $display("PASS tb_reset_sync");
    $finish;
  end

endmodule
