// ============================================================================
// tb_lane_gate.sv : slice unit testbench, idle lane clock gates
// ============================================================================
module tb_lane_gate;

  import vba_pkg::*;

  localparam int SETTLE_CYCLES = 8;
  localparam int WINDOW_CYCLES = 64;
  localparam int RESET_CYCLES  = 20;

  // ==========================================================================
  // Clock, ports and DUT
  // ==========================================================================
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                      rst_n;
  logic [LANES-1:0]          job_valid;
  logic [JOB_W-1:0]          job_data;
  logic [LANES-1:0]          job_credit;
  logic                      cfg_valid;
  logic [CFG_ADDR_W-1:0]     cfg_addr;
  logic [31:0]               cfg_data;
  logic [LANES-1:0]          kout_valid;
  logic [KOUT_W*LANES-1:0]   kout_data;
  logic [LANES-1:0]          kout_credit;
  logic [SUBBANKS-1:0]       kin_valid;
  logic [KEY_W*SUBBANKS-1:0] kin_data;
  logic [SUBBANKS-1:0]       kin_credit;
  logic                      rec_valid;
  logic [REC_W-1:0]          rec_data;
  logic                      rec_credit;
  logic                      idle;
  logic [LANES-1:0]          band_drop;
  logic [3:0]                scan_out;

  vba_slice u_slice (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .job_valid   (job_valid),
    .job_data    (job_data),
    .job_credit  (job_credit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit (kout_credit),
    .kin_valid   (kin_valid),
    .kin_data    (kin_data),
    .kin_credit  (kin_credit),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .idle        (idle),
    .band_drop   (band_drop)
  );

  // ==========================================================================
  // Rising edges of each lane's gated clock
  // ==========================================================================
  logic [LANES-1:0][31:0] lane_edges;

  for (genvar i = 0; i < LANES; i++) begin : gen_edges
    int count = 0;

    always @(posedge u_slice.lane_clk[i]) begin
      count++;
    end

    assign lane_edges[i] = 32'(count);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_lanes_idle(string phase);
    int waited;
    waited = 0;
    while (!(&u_slice.lane_idle) && (waited < 1000)) begin
      @(negedge clk);
      waited++;
    end
    check(&u_slice.lane_idle, $sformatf("%s: lanes not idle after %0d cycles", phase, waited));
  endtask

  // Every lane must stay idle over the window and its gated clock must not rise.
  task automatic expect_closed(string phase);
    logic [LANES-1:0][31:0] edges_start;
    logic [LANES-1:0]       busy;
    wait_lanes_idle(phase);
    wait_cycles(SETTLE_CYCLES);
    edges_start = lane_edges;
    busy        = '0;
    for (int n = 0; n < WINDOW_CYCLES; n++) begin
      @(negedge clk);
      busy |= ~u_slice.lane_idle;
    end
    for (int i = 0; i < LANES; i++) begin
      check(!busy[i], $sformatf("%s: lane %0d left idle with every input idle", phase, i));
      check(lane_edges[i] == edges_start[i],
            $sformatf("%s: lane %0d gated clock rose %0d times in %0d idle cycles",
                      phase, i, lane_edges[i] - edges_start[i], WINDOW_CYCLES));
      $display("%-20s lane %0d  rising edges in %0d idle cycles: %0d",
               phase, i, WINDOW_CYCLES, lane_edges[i] - edges_start[i]);
    end
  endtask

  // Every lane's gate must open for a configuration write.
  task automatic expect_opened(string phase, logic [CFG_ADDR_W-1:0] addr, logic [31:0] data);
    logic [LANES-1:0][31:0] edges_start;
    edges_start = lane_edges;
    cfg_valid   = 1'b1;
    cfg_addr    = addr;
    cfg_data    = data;
    wait_cycles(1);
    cfg_valid   = 1'b0;
    wait_cycles(SETTLE_CYCLES);
    for (int i = 0; i < LANES; i++) begin
      check(lane_edges[i] != edges_start[i], $sformatf("%s: lane %0d gate stayed closed", phase, i));
      $display("%-20s lane %0d  rising edges in %0d cycles: %0d",
               phase, i, SETTLE_CYCLES + 1, lane_edges[i] - edges_start[i]);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [LANES-1:0][31:0] edges_reset;

  initial begin
    rst_n       = 1'b0;
    job_valid   = '0;
    job_data    = '0;
    kout_credit = '0;
    cfg_valid   = 1'b0;
    cfg_addr    = '0;
    cfg_data    = '0;
    kin_valid   = '0;
    kin_data    = '0;
    rec_credit  = 1'b0;

    // Reset
    wait_cycles(2);
    edges_reset = lane_edges;
    wait_cycles(RESET_CYCLES - 2);
    for (int i = 0; i < LANES; i++) begin
      check(lane_edges[i] != edges_reset[i], $sformatf("lane %0d gate closed during reset", i));
    end
    rst_n = 1'b1;
    expect_closed("after reset");

    // Write of mu with its reset value
    expect_opened("mu write", CFG_MU, 32'd0);
    expect_closed("after mu write");

    // Frame start with stamp 1
    expect_opened("frame start", CFG_START, 32'd1);
    expect_closed("after frame start");

    if (errors != 0) begin
      $display("LANE GATE FAIL");
      $fatal(1, "tb_lane_gate: %0d errors", errors);
    end
    $display("LANE GATE PASS");
    $finish;
  end

endmodule
