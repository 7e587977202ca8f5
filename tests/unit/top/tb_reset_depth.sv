// ============================================================================
// tb_reset_depth.sv : reset depth of the slices' and the top's units
// ============================================================================
module tb_reset_depth;
  import vba_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;

  always #5 clk = ~clk;

  vba_top dut (.*);

  int errors = 0;
  int edge_count = 0;
  int cycles_in_reset = 0;
  bit checking = 0;

  // Reset of the units inside each slice and of the top's own units
  logic [SLICES-1:0] slice_units_n;
  logic [4:0]        top_units_n;

  assign slice_units_n = {dut.u_slice_3.rst_q, dut.u_slice_2.rst_q, dut.u_slice_1.rst_q, dut.u_slice_0.rst_q};
  assign top_units_n   = dut.unit_rst_n;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (checking) begin
      if ((slice_units_n != '0 && slice_units_n != '1) || (top_units_n != '0 && top_units_n != '1)
          || slice_units_n[0] != top_units_n[0]) begin
        $error("units in reset: slices %b, top %b", ~slice_units_n, ~top_units_n);
        errors++;
      end
      if (!top_units_n[0]) begin
        cycles_in_reset++;
        if (s_axis_tready || m_axis_tvalid) begin
          $error("s_axis_tready %0d, m_axis_tvalid %0d while the units are in reset", s_axis_tready, m_axis_tvalid);
          errors++;
        end
      end
    end
  end

  task automatic pulse(int cycles);
    int start_edge;
    int entered;
    @(posedge clk);
    #1;
    rst_n      = 1'b0;
    start_edge = edge_count + 1;
    entered    = -1;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      if (entered < 0 && !top_units_n[0]) entered = edge_count - start_edge;
    end
    rst_n = 1'b1;
    while (edge_count - start_edge < 8) begin
      @(posedge clk);
      #1;
      if (entered < 0 && !top_units_n[0]) entered = edge_count - start_edge;
    end
    if (entered != 4) begin
      $error("%0d-cycle pulse: units entered reset after edge %0d, not 4", cycles, entered);
      errors++;
    end
    repeat (cycles + 40) @(posedge clk);
    if (!top_units_n[0]) begin
      $error("%0d-cycle pulse: units still in reset", cycles);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    checking = 1;
    pulse(1);
    pulse(2);
    pulse(20);
    $display("cycles in reset %0d", cycles_in_reset);
    if (cycles_in_reset < 3 * 16 + 22) begin
      $error("only %0d cycles in reset over three pulses", cycles_in_reset);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_reset_depth: %0d errors", errors);
    end
    $display("PASS tb_reset_depth");
    $finish;
  end

endmodule
