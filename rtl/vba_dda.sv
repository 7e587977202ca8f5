// ============================================================================
// vba_dda.sv : division-free 3D DDA, one block per cycle
// ============================================================================
module vba_dda
  import vba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             band_valid,
  input  logic [2:0][11:0] band_begin,
  input  logic [2:0][11:0] band_end,
  input  logic [2:0]       band_done,
  input  logic [2:0]       band_down,
  input  logic [2:0][14:0] band_distance,
  input  logic [2:0][24:0] band_difference,
  output logic             band_take,
  output logic             key_valid,
  output logic [KEY_W-1:0] key,
  output logic             busy
);

  // ==========================================================================
  // Walk state
  // ==========================================================================
  // difference[0] = (E[x] - E[y]) / D[z], [1] = (E[x] - E[z]) / D[y] and
  // [2] = (E[y] - E[z]) / D[x]. They stay within 32 bits because no axis
  // takes more than D/256 + 1 steps.
  logic             active;
  logic [2:0][11:0] position;
  logic [2:0][11:0] target;
  logic [2:0]       done;
  logic [2:0]       down;
  logic [2:0][14:0] distance;
  logic [2:0][31:0] difference;
  logic             key_last;

  assign key       = {position[0], position[1], position[2]};
  assign key_valid = active && !hold;
  assign key_last  = (done == 3'b111);
  assign band_take = band_valid && (!active || (key_last && !hold));
  assign busy      = active;

  // ==========================================================================
  // Step choice
  // ==========================================================================
  // Least E among the axes that have not reached the end block, ties going
  // to x, then y, then z.
  logic x_le_y;
  logic x_le_z;
  logic y_le_z;
  logic [2:0] pick;

  assign x_le_y = difference[0][31] || (difference[0] == 32'd0);
  assign x_le_z = difference[1][31] || (difference[1] == 32'd0);
  assign y_le_z = difference[2][31] || (difference[2] == 32'd0);

  assign pick[0] = !done[0] && (done[1] || x_le_y) && (done[2] || x_le_z);
  assign pick[1] = !done[1] && (done[0] || !x_le_y) && (done[2] || y_le_z);
  assign pick[2] = !done[2] && (done[0] || !x_le_z) && (done[1] || !y_le_z);

  // Next values of every axis
  logic [2:0][11:0] stepped;
  logic [2:0]       arrived;
  logic [2:0][31:0] grow;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      stepped[c] = down[c] ? position[c] - 12'd1 : position[c] + 12'd1;
      arrived[c] = (stepped[c] == target[c]);
      grow[c]    = {9'd0, distance[c], 8'd0};
    end
  end

  // A step on x adds 256 * D[y] to (x, y) and 256 * D[z] to (x, z), and so on
  logic [2:0][31:0] next_difference;

  always_comb begin
    next_difference = difference;
    if (pick[0]) begin
      next_difference[0] = difference[0] + grow[1];
      next_difference[1] = difference[1] + grow[2];
    end
    if (pick[1]) begin
      next_difference[0] = difference[0] - grow[0];
      next_difference[2] = difference[2] + grow[2];
    end
    if (pick[2]) begin
      next_difference[1] = difference[1] - grow[0];
      next_difference[2] = difference[2] - grow[1];
    end
  end

  // ==========================================================================
  // State update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (band_take) begin
      active <= 1'b1;
    end else if (key_valid && key_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (band_take) begin
      position <= band_begin;
      target   <= band_end;
      done     <= band_done;
      down     <= band_down;
      distance <= band_distance;
      for (int p = 0; p < 3; p++) begin
        difference[p] <= 32'($signed(band_difference[p]));
      end
    end else if (key_valid) begin
      difference <= next_difference;
      for (int c = 0; c < 3; c++) begin
        if (pick[c]) begin
          position[c] <= stepped[c];
          done[c]     <= arrived[c];
        end
      end
    end
  end

endmodule
