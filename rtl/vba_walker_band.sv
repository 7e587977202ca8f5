// ============================================================================
// vba_walker_band.sv : range check and DDA set-up of a band
// ============================================================================
module vba_walker_band
  import vba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [2:0][25:0] in_q_near,
  input  logic [2:0][25:0] in_q_far,
  output logic             band_drop,
  output logic             out_valid,
  output logic [2:0][11:0] out_begin,
  output logic [2:0][11:0] out_end,
  output logic [2:0]       out_done,
  output logic [2:0]       out_down,
  output logic [2:0][14:0] out_distance,
  output logic [2:0][24:0] out_difference,
  output logic             busy
);

  // ==========================================================================
  // Stage 1: extent, direction and range
  // ==========================================================================
  // D = 1 for a zero extent is not needed here. Such an axis starts at its
  // end block, and its D enters only the differences that pick ignores.
  logic [2:0][26:0] rise;
  logic [2:0][26:0] fall;
  logic [2:0][26:0] extent;
  logic [2:0]       down;
  logic [2:0]       outside;
  logic [2:0][14:0] distance;
  logic [2:0][8:0]  first;
  logic             in_range;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      rise[c]     = 27'($signed(in_q_far[c])) - 27'($signed(in_q_near[c]));
      fall[c]     = 27'($signed(in_q_near[c])) - 27'($signed(in_q_far[c]));
      down[c]     = rise[c][26];
      extent[c]   = down[c] ? fall[c] : rise[c];
      outside[c]  = (extent[c][26:15] != 12'd0)
                 || (in_q_near[c][25:19] != {7{in_q_near[c][19]}})
                 || (in_q_far[c][25:19] != {7{in_q_far[c][19]}});
      distance[c] = extent[c][14:0];
      first[c]    = down[c] ? {1'b0, in_q_near[c][7:0]} : 9'd256 - 9'(in_q_near[c][7:0]);
    end
  end

  assign in_range = (outside == 3'b000);

  logic             d1_valid;
  logic [2:0][11:0] d1_begin;
  logic [2:0][11:0] d1_end;
  logic [2:0]       d1_down;
  logic [2:0][14:0] d1_distance;
  logic [2:0][8:0]  d1_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid  <= 1'b0;
      band_drop <= 1'b0;
    end else if (advance) begin
      d1_valid  <= in_valid && in_range;
      band_drop <= in_valid && !in_range;
    end else begin
      band_drop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        d1_begin[c]    <= in_q_near[c][19:8];
        d1_end[c]      <= in_q_far[c][19:8];
        d1_down[c]     <= down[c];
        d1_distance[c] <= distance[c];
        d1_first[c]    <= first[c];
      end
    end
  end

  // ==========================================================================
  // Stage 2: f[a] * D[b] for every ordered pair of axes
  // ==========================================================================
  // E[a] - E[b] = D[c] * (f[a] * D[b] - f[b] * D[a]) with D[c] >= 1, so the
  // sign of the bracket orders the walk exactly as E does, ties included.
  // Each product is held as two partial products, by f[8:4] and by f[3:0],
  // which keeps the multiply to five rows within the period. The look-ahead
  // register adds them.
  logic             d2_valid;
  logic [2:0][11:0] d2_begin;
  logic [2:0][11:0] d2_end;
  logic [2:0]       d2_down;
  logic [2:0][14:0] d2_distance;
  logic [2:0][19:0] d2_lead_high;
  logic [2:0][18:0] d2_lead_low;
  logic [2:0][19:0] d2_trail_high;
  logic [2:0][18:0] d2_trail_low;

  // Axes of each pair: 0 = (x, y), 1 = (x, z), 2 = (y, z)
  localparam int PAIR_A [3] = '{0, 0, 1};
  localparam int PAIR_B [3] = '{1, 2, 2};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (advance) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      d2_begin    <= d1_begin;
      d2_end      <= d1_end;
      d2_down     <= d1_down;
      d2_distance <= d1_distance;
      for (int p = 0; p < 3; p++) begin
        d2_lead_high[p]  <= 20'(d1_first[PAIR_A[p]][8:4]) * 20'(d1_distance[PAIR_B[p]]);
        d2_lead_low[p]   <= 19'(d1_first[PAIR_A[p]][3:0]) * 19'(d1_distance[PAIR_B[p]]);
        d2_trail_high[p] <= 20'(d1_first[PAIR_B[p]][8:4]) * 20'(d1_distance[PAIR_A[p]]);
        d2_trail_low[p]  <= 19'(d1_first[PAIR_B[p]][3:0]) * 19'(d1_distance[PAIR_A[p]]);
      end
    end
  end

  // ==========================================================================
  // Look-ahead register
  // ==========================================================================
  logic [2:0][24:0] difference;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      difference[p] = {1'b0, d2_lead_high[p], 4'd0} + 25'(d2_lead_low[p])
                    - {1'b0, d2_trail_high[p], 4'd0} - 25'(d2_trail_low[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_begin      <= d2_begin;
      out_end        <= d2_end;
      out_down       <= d2_down;
      out_distance   <= d2_distance;
      out_difference <= difference;
      for (int c = 0; c < 3; c++) begin
        out_done[c] <= (d2_begin[c] == d2_end[c]);
      end
    end
  end

  assign busy = d1_valid || d2_valid || out_valid;

endmodule
