// ============================================================================
// tb_fourstate_slice.sv : slice from all-X through reset
// ============================================================================
module tb_fourstate_slice;

  import vba_pkg::*;

  // The top holds a slice's rst_n low for at least 16 cycles.
  parameter int RESET_CYCLES = 16;
  // The boundary register delays the reset by one edge and the output
  // registers by one more.
  parameter int RESET_EDGE   = 2;
  // The run goes well past the table clear of 256 cycles, because idle is
  // held low while it runs and so hides an unknown behind it.
  parameter int AFTER_CYCLES = 1024;

  // ==========================================================================
  // Clock, ports and DUT
  // ==========================================================================
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                      rst_n;
  logic [3:0]                scan_out;
  logic [LANES-1:0]          job_credit;
  logic [LANES-1:0]          kout_valid;
  logic [KOUT_W*LANES-1:0]   kout_data;
  logic [SUBBANKS-1:0]       kin_credit;
  logic                      rec_valid;
  logic [REC_W-1:0]          rec_data;
  logic                      idle;
  logic [LANES-1:0]          band_drop;

  vba_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .job_valid   ('0),
    .job_data    ('0),
    .job_credit  (job_credit),
    .cfg_valid   (1'b0),
    .cfg_addr    ('0),
    .cfg_data    ('0),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit ('0),
    .kin_valid   ('0),
    .kin_data    ('0),
    .kin_credit  (kin_credit),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (1'b0),
    .idle        (idle),
    .band_drop   (band_drop)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int edge_count = -1;
  int idle_edge = -1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("edge %0d: %s", edge_count, what);
    end
  endtask

  task automatic check_known();
    if ($isunknown(job_credit)) fail($sformatf("job_credit is %b", job_credit));
    if ($isunknown(kout_valid)) fail($sformatf("kout_valid is %b", kout_valid));
    if ($isunknown(kin_credit)) fail($sformatf("kin_credit is %b", kin_credit));
    if ($isunknown(rec_valid))  fail($sformatf("rec_valid is %b", rec_valid));
    if ($isunknown(idle))       fail($sformatf("idle is %b", idle));
    if ($isunknown(band_drop))  fail($sformatf("band_drop is %b", band_drop));
  endtask

  // No valid, credit or idle while the slice is in reset
  task automatic check_reset();
    if (job_credit !== '0) fail($sformatf("job_credit is %b in reset", job_credit));
    if (kout_valid !== '0) fail($sformatf("kout_valid is %b in reset", kout_valid));
    if (kin_credit !== '0) fail($sformatf("kin_credit is %b in reset", kin_credit));
    if (rec_valid !== 1'b0) fail($sformatf("rec_valid is %b in reset", rec_valid));
    if (idle !== 1'b0)      fail($sformatf("idle is %b in reset", idle));
    if (band_drop !== '0)  fail($sformatf("band_drop is %b in reset", band_drop));
  endtask

  // Sampled between edges
  always @(negedge clk) begin
    if (edge_count == 0 && !$isunknown({job_credit, kin_credit, rec_valid, idle})) begin
      fail("the ports are known before reset, so the run did not start from X");
    end
    if (edge_count == RESET_EDGE) begin
      $asserton(0, dut);
    end
    if (edge_count >= RESET_EDGE && edge_count < RESET_CYCLES) begin
      check_reset();
    end
    if (edge_count >= RESET_CYCLES) begin
      check_known();
      if (idle_edge < 0 && idle === 1'b1) begin
        idle_edge = edge_count;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The design's assertions are disabled by its own reset, which is unknown
  // until the boundary register has taken rst_n.
  initial begin
    $assertoff(0, dut);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      edge_count++;
    end
    #0.1 rst_n = 1'b1;

    repeat (AFTER_CYCLES) begin
      @(posedge clk);
      edge_count++;
    end

    @(negedge clk);
    $display("rst_n low for %0d cycles, idle first high after edge %0d (-1: never), %0d edges checked",
             RESET_CYCLES, idle_edge, edge_count);
    if (errors == 0) begin
      $display("FOURSTATE PASS slice");
    end else begin
      $display("FOURSTATE FAIL slice: %0d errors", errors);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
