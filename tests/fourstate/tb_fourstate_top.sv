// ============================================================================
// tb_fourstate_top.sv : top level from all-X through reset
// ============================================================================
module tb_fourstate_top;

  import vba_pkg::*;

  // Shortest low pulse that is certain to reset the design
  parameter int RESET_CYCLES = 2;
  // Edge, counted from the first that samples rst_n low, from which every
  // unit is in reset, and the shortest time it stays there
  parameter int RESET_EDGE   = 4;
  parameter int RESET_LENGTH = 16;
  parameter int READY_WAIT   = 64;
  // The run goes well past the table clear of 256 cycles, because idle is
  // held low while it runs and so hides an unknown behind it.
  parameter int AFTER_CYCLES = 1024;

  // ==========================================================================
  // Clock, ports and DUT
  // ==========================================================================
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         rst_n;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;

  // The record port is held not ready, so an output register without a
  // reset cannot be reloaded from known state and stays unknown.
  vba_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int edge_count = -1;
  int ready_edge = -1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("edge %0d: %s", edge_count, what);
    end
  endtask

  task automatic check_known();
    if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
    if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
    if ($isunknown(m_axis_tlast))  fail("m_axis_tlast is unknown");
  endtask

  // Sampled between edges
  always @(negedge clk) begin
    if (edge_count == 0 && !$isunknown({s_axis_tready, m_axis_tvalid})) begin
      fail("the ports are known before reset, so the run did not start from X");
    end
    if (edge_count == RESET_EDGE) begin
      $asserton(0, dut);
    end
    if (edge_count >= RESET_EDGE && edge_count < RESET_EDGE + RESET_LENGTH) begin
      if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b in reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
    end
    if (edge_count >= RESET_EDGE + RESET_LENGTH) begin
      check_known();
      if (ready_edge < 0 && s_axis_tready === 1'b1) begin
        ready_edge = edge_count;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The design's assertions are disabled by its own reset, which is unknown
  // until every unit is in reset, so they are held off until then.
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      edge_count++;
    end
    #0.1 rst_n = 1'b1;

    repeat (RESET_EDGE + RESET_LENGTH + AFTER_CYCLES - RESET_CYCLES) begin
      @(posedge clk);
      edge_count++;
      if (ready_edge < 0 && edge_count == RESET_EDGE + RESET_LENGTH + READY_WAIT) begin
        fail($sformatf("s_axis_tready has not risen %0d cycles after reset", READY_WAIT));
      end
    end

    @(negedge clk);
    $display("rst_n low for %0d cycles, s_axis_tready first high after edge %0d (-1: never), %0d edges checked",
             RESET_CYCLES, ready_edge, edge_count);
    if (errors == 0) begin
      $display("FOURSTATE PASS top");
    end else begin
      $display("FOURSTATE FAIL top: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
