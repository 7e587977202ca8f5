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

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (!rst_n) begin
        credit[lane] <= CREDIT_W'(JOB_DEPTH);
      end else begin
        credit[lane] <= credit[lane] + CREDIT_W'(credit_return[lane]) - CREDIT_W'(grant[lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      has_credit[lane] = (credit[lane] != '0);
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
  logic [SLICES-1:0] slice_grant;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_grant[slice] = |grant[slice*LANES +: LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= grant;
    end
  end

  // A slice's job register loads only when that slice is chosen
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_grant[slice]) begin
        job_data[slice] <= hold_job;
      end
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
