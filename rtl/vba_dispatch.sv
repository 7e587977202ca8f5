// ============================================================================
// vba_dispatch.sv : depth beat assignment to walker lanes
// ============================================================================
module vba_dispatch
  import vba_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Depth beats
  input  logic                               depth_valid,
  input  logic [127:0]                       depth_data,
  output logic                               depth_ready,
  input  logic [7:0]                         width_beats,
  input  logic                               frame_start,

  // Slice jobs
  output logic [SLICES-1:0][LANES-1:0]       job_valid,
  output logic [SLICES-1:0][JOB_W-1:0]       job_data,
  input  logic [SLICES-1:0][LANES-1:0]       job_credit,

  output logic                               empty
);

  localparam int LANE_COUNT = SLICES * LANES;
  localparam int LANE_W     = $clog2(LANE_COUNT);
  localparam int CREDIT_W   = $clog2(JOB_DEPTH + 1);

  // ==========================================================================
  // Beat position
  // ==========================================================================
  logic [7:0]  column;
  logic [10:0] row;
  logic        take;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      column <= '0;
      row    <= '0;
    end else if (take) begin
      if (column == width_beats - 8'd1) begin
        column <= '0;
        row    <= row + 11'd1;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================
  logic             hold_valid;
  logic [JOB_W-1:0] hold_job;
  logic             send;

  assign depth_ready = !hold_valid || send;
  assign take        = depth_valid && depth_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (send) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_job <= {row, column, 3'd0, depth_data};
    end
  end

  // ==========================================================================
  // Lane credits
  // ==========================================================================
  logic [LANE_COUNT-1:0] credit_return;
  logic [CREDIT_W-1:0]   credit [LANE_COUNT];
  logic [CREDIT_W-1:0]   credit_next [LANE_COUNT];
  logic [LANE_COUNT-1:0] has_credit;
  logic [LANE_COUNT-1:0] grant;

  // Returned credits land in a register before use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= job_credit;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      credit_next[lane] = credit[lane] + CREDIT_W'(credit_return[lane]) - CREDIT_W'(grant[lane]);
    end
  end

  // Whether a lane has a credit is a register of its own, so depth_ready,
  // and through it the intake's pop, starts from a flip-flop.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (!rst_n) begin
        credit[lane]     <= CREDIT_W'(JOB_DEPTH);
        has_credit[lane] <= 1'b1;
      end else begin
        credit[lane]     <= credit_next[lane];
        has_credit[lane] <= (credit_next[lane] != '0);
      end
    end
  end

  // ==========================================================================
  // Round-robin lane choice
  // ==========================================================================
  logic [LANE_W-1:0] last_lane;
  logic [LANE_W-1:0] chosen;
  logic              found;
  logic [LANE_W:0]   candidate;

  always_comb begin
    found     = 1'b0;
    chosen    = '0;
    candidate = '0;
    for (int offset = 1; offset <= LANE_COUNT; offset++) begin
      candidate = {1'b0, last_lane} + (LANE_W + 1)'(offset);
      if (candidate >= (LANE_W + 1)'(LANE_COUNT)) begin
        candidate = candidate - (LANE_W + 1)'(LANE_COUNT);
      end
      if (!found && has_credit[candidate[LANE_W-1:0]]) begin
        found  = 1'b1;
        chosen = candidate[LANE_W-1:0];
      end
    end
  end

  assign send = hold_valid && found;

  always_comb begin
    grant = '0;
    if (send) begin
      grant[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= LANE_W'(LANE_COUNT - 1);
    end else if (send) begin
      last_lane <= chosen;
    end
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================
  // A job takes two registered steps to the slices, neither with a load
  // enable, since job_valid alone qualifies the data. The stage register sits
  // by the lane choice and each slice's job register by that slice's pins, so
  // both steps are wire and buffers only. The credit loop grows by one cycle,
  // which the two job entries of each lane cover.
  logic [LANE_COUNT-1:0] stage_valid;
  logic [JOB_W-1:0]      stage_job;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      job_valid   <= '0;
    end else begin
      stage_valid <= grant;
      job_valid   <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_job <= hold_job;
    for (int slice = 0; slice < SLICES; slice++) begin
      job_data[slice] <= stage_job;
    end
  end

  // ==========================================================================
  // Drain status
  // ==========================================================================
  logic credits_full;

  always_comb begin
    credits_full = 1'b1;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (credit[lane] != CREDIT_W'(JOB_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  assign empty = !hold_valid && credits_full && (credit_return == '0);

endmodule
