// ============================================================================
// tb_dispatch.sv : lane choice, job credits, beat position and reset
// ============================================================================
module tb_dispatch;
  import vba_pkg::*;

  localparam int LANE_COUNT = SLICES * LANES;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         depth_valid = 1'b0;
  logic [127:0]                 depth_data = '0;
  logic                         depth_ready;
  logic [7:0]                   width_beats = 8'd1;
  logic                         frame_start = 1'b0;
  logic [SLICES-1:0][LANES-1:0] job_valid;
  logic [SLICES-1:0][JOB_W-1:0] job_data;
  logic [SLICES-1:0][LANES-1:0] job_credit = '0;
  logic                         empty;

  always #5 clk = ~clk;

  vba_dispatch dut (.*);

  int               errors = 0;
  int               offer_percent = 100;
  int               consume_percent = 100;
  bit [LANE_COUNT-1:0] stalled = '0;
  bit               credit_in_reset = 0;
  bit               beat_taken = 0;
  int               beats_left = 0;
  int               beat_index = 0;
  int               occupancy [LANE_COUNT];
  int               jobs_sent [LANE_COUNT];
  int               total_jobs = 0;
  int               reset_cycles = 0;
  logic [JOB_W-1:0] expected [$];

  // ==========================================================================
  // Beat source and lanes, driven on the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    job_credit = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (!rst_n) begin
        occupancy[lane] = 0;
        if (credit_in_reset && $urandom_range(99, 0) < 50) begin
          job_credit[lane / LANES][lane % LANES] = 1'b1;
        end
      end else if (occupancy[lane] > 0 && !stalled[lane] && $urandom_range(99, 0) < consume_percent) begin
        occupancy[lane]--;
        job_credit[lane / LANES][lane % LANES] = 1'b1;
      end
    end
    if (beat_taken || !rst_n) begin
      depth_valid = 1'b0;
      beat_taken  = 1'b0;
    end
    if (!depth_valid && rst_n && beats_left > 0 && $urandom_range(99, 0) < offer_percent) begin
      depth_valid = 1'b1;
      depth_data  = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Beats taken, jobs received
  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
    end else begin
      if (depth_valid && depth_ready) begin
        logic [10:0] row;
        logic [10:0] column;
        row    = 11'(beat_index / int'(width_beats));
        column = 11'(8 * (beat_index % int'(width_beats)));
        expected.push_back({row, column, depth_data});
        beat_index++;
        beats_left--;
        beat_taken = 1'b1;
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (job_valid[lane / LANES][lane % LANES]) begin
          occupancy[lane]++;
          jobs_sent[lane]++;
          total_jobs++;
          if (occupancy[lane] > JOB_DEPTH) begin
            $error("lane %0d holds %0d jobs, above its %0d credits", lane, occupancy[lane], JOB_DEPTH);
            errors++;
          end
          if (expected.size() == 0) begin
            $error("lane %0d received a job with no beat taken", lane);
            errors++;
          end else begin
            logic [JOB_W-1:0] want;
            want = expected.pop_front();
            if (job_data[lane / LANES] !== want) begin
              $error("lane %0d job v=%0d u0=%0d, expected v=%0d u0=%0d%s", lane,
                     job_data[lane / LANES][149:139], job_data[lane / LANES][138:128],
                     want[149:139], want[138:128],
                     (job_data[lane / LANES][127:0] !== want[127:0]) ? " (pixels differ)" : "");
              errors++;
            end
          end
        end
      end
      if (empty) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (occupancy[lane] != 0 || job_valid != '0) begin
            $error("empty while lane %0d holds %0d jobs or a job is on its way", lane, occupancy[lane]);
            errors++;
            break;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Cycle model of the credit counters, round-robin pointer and holding
  // register. A choice shows on job_valid two cycles later, after the stage
  // register, so each step checks the choice made two cycles before against
  // the inputs seen then.
  // ==========================================================================
  int                  model_credit [LANE_COUNT];
  int                  model_last;
  bit                  model_hold;
  bit [LANE_COUNT-1:0] model_return;
  bit                  seen_reset = 1'b0;
  bit                  seen_take;
  bit                  seen_ready;
  bit                  seen_empty;
  bit [LANE_COUNT-1:0] seen_credit;
  bit                  early_reset = 1'b0;
  bit                  early_take;
  bit                  early_ready;
  bit                  early_empty;
  bit [LANE_COUNT-1:0] early_credit;

  always @(posedge clk) begin
    bit [LANE_COUNT-1:0] grant;
    grant = job_valid;

    if (!seen_reset) begin
      if (grant != '0) begin
        $error("job sent in the cycle after one in reset (%b)", grant);
        errors++;
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        model_credit[lane] = JOB_DEPTH;
      end
      model_last   = LANE_COUNT - 1;
      model_hold   = 1'b0;
      model_return = '0;
    end else if (!early_reset) begin
      // A reset in the next cycle clears the stage register and with it the
      // choice, and the model starts again after it.
      if (grant != '0) begin
        $error("job sent through a reset (%b)", grant);
        errors++;
      end
    end else begin
      int  want_lane;
      bit  all_full;
      want_lane = -1;
      if (model_hold) begin
        for (int offset = 1; offset <= LANE_COUNT; offset++) begin
          int lane;
          lane = (model_last + offset) % LANE_COUNT;
          if (want_lane < 0 && model_credit[lane] > 0) begin
            want_lane = lane;
          end
        end
      end
      if ($countones(grant) > 1) begin
        $error("jobs to several lanes in one cycle (%b)", grant);
        errors++;
      end
      if (want_lane < 0 && grant != '0) begin
        $error("job to lanes %b with %s", grant, model_hold ? "no credit" : "no beat held");
        errors++;
      end
      if (want_lane >= 0 && grant != (LANE_COUNT'(1) << want_lane)) begin
        $error("job to lanes %b, round-robin after lane %0d gives lane %0d", grant, model_last, want_lane);
        errors++;
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (grant[lane] && model_credit[lane] == 0) begin
          $error("job to lane %0d without a credit", lane);
          errors++;
        end
      end
      if (seen_ready != (!model_hold || want_lane >= 0)) begin
        $error("depth_ready %0d with a beat %s and %s credit", seen_ready,
               model_hold ? "held" : "not held", want_lane >= 0 ? "a" : "no");
        errors++;
      end
      all_full = 1'b1;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (model_credit[lane] != JOB_DEPTH) begin
          all_full = 1'b0;
        end
      end
      if (seen_empty != (!model_hold && all_full && model_return == '0)) begin
        $error("empty %0d with beat held %0d, credits full %0d, returns %b", seen_empty,
               model_hold, all_full, model_return);
        errors++;
      end

      // Next cycle's state
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        model_credit[lane] += int'(model_return[lane]) - int'(grant[lane]);
        if (model_credit[lane] > JOB_DEPTH) begin
          $error("lane %0d credit count above %0d", lane, JOB_DEPTH);
          errors++;
        end
      end
      if (grant != '0) begin
        model_last = $clog2(grant);
      end
      model_hold   = seen_take || (model_hold && grant == '0);
      model_return = seen_credit;
    end

    seen_reset   = early_reset;
    seen_take    = early_take;
    seen_ready   = early_ready;
    seen_empty   = early_empty;
    seen_credit  = early_credit;
    early_reset  = rst_n;
    early_take   = depth_valid && depth_ready;
    early_ready  = depth_ready;
    early_empty  = empty;
    early_credit = job_credit;
    if (!rst_n) begin
      reset_cycles++;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic start_frame(int width, int beats);
    @(negedge clk);
    width_beats = 8'(width);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    beat_index  = 0;
    beats_left  = beats;
  endtask

  task automatic wait_drained(int limit);
    int cycles;
    cycles = 0;
    while ((beats_left > 0 || expected.size() != 0 || !empty) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $error("not drained after %0d cycles: %0d beats left, %0d jobs owed", limit, beats_left, expected.size());
      errors++;
    end
  endtask

  task automatic frame(int width, int rows);
    start_frame(width, width * rows);
    wait_drained(100 * width * rows + 200);
    @(posedge clk);
  endtask

  // Reset changes just after a rising edge, so the lanes at the falling edge
  // see the value that the unit samples next.
  task automatic reset_pulse(int cycles);
    @(posedge clk);
    #1;
    rst_n      = 1'b0;
    beats_left = 0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    int jobs_before;
    int window_start;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      occupancy[lane] = 0;
      jobs_sent[lane] = 0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Positions for several widths, full rate
    frame(1, 40);
    frame(2, 17);
    frame(3, 9);
    frame(5, 7);
    frame(8, 4);
    frame(255, 3);

    // One job per cycle while every lane consumes at once
    start_frame(16, 640);
    window_start = total_jobs;
    repeat (400) @(posedge clk);
    if (total_jobs - window_start < 395) begin
      $error("%0d jobs in 400 cycles at full rate", total_jobs - window_start);
      errors++;
    end
    wait_drained(2000);

    // Random traffic and consumption
    offer_percent   = 60;
    consume_percent = 30;
    for (int round = 0; round < 6; round++) begin
      frame($urandom_range(20, 1), $urandom_range(12, 1));
    end

    // Back-pressure: stalled lanes hold their two jobs, the rest share out
    consume_percent = 100;
    offer_percent   = 100;
    stalled         = LANE_COUNT'('b0101);
    start_frame(7, 1000);
    repeat (300) @(posedge clk);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (stalled[lane] && occupancy[lane] != JOB_DEPTH) begin
        $error("stalled lane %0d holds %0d jobs", lane, occupancy[lane]);
        errors++;
      end
    end
    stalled = '1;
    repeat (50) @(posedge clk);
    if (depth_ready) begin
      $error("depth_ready high with every lane stalled and a beat held");
      errors++;
    end
    jobs_before = total_jobs;
    repeat (50) @(posedge clk);
    if (total_jobs != jobs_before) begin
      $error("jobs sent while every lane was full");
      errors++;
    end
    stalled = '0;
    wait_drained(5000);

    // Reset in mid-traffic, with credit pulses offered while in reset. After
    // it each lane must take exactly its two credits and no more.
    credit_in_reset = 1;
    for (int pulse = 0; pulse < 12; pulse++) begin
      int length;
      length          = (pulse % 3 == 0) ? 1 : (pulse % 3 == 1) ? 2 : 20;
      consume_percent = (pulse < 3) ? 100 : (pulse < 6) ? 40 : (pulse < 9) ? 10 : 0;
      offer_percent   = 80;
      start_frame(6, 200);
      repeat ($urandom_range(40, 20)) @(posedge clk);
      reset_pulse(length);
      consume_percent = 100;
      stalled         = '1;
      start_frame(4, 30);
      repeat (100) @(posedge clk);
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (occupancy[lane] != JOB_DEPTH) begin
          $error("after a %0d-cycle reset lane %0d took %0d jobs without returns", length, lane, occupancy[lane]);
          errors++;
        end
      end
      stalled = '0;
      wait_drained(5000);
    end
    credit_in_reset = 0;

    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      $display("lane %0d: %0d jobs", lane, jobs_sent[lane]);
    end
    $display("jobs %0d, cycles in reset %0d", total_jobs, reset_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_dispatch: %0d errors", errors);
    end
    $display("PASS tb_dispatch");
    $finish;
  end

endmodule
