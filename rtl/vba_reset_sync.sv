// ============================================================================
// vba_reset_sync.sv : reset synchronizer, stretch and distribution
// ============================================================================
module vba_reset_sync
  import vba_pkg::*;
#(
  parameter int UNITS   = 5,
  parameter int STRETCH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [UNITS-1:0]  unit_rst_n
);

  // Synchronizer
  logic sync_n;

  vba_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // Stretch
  localparam int COUNT_W = $clog2(STRETCH + 1);

  logic [COUNT_W-1:0] stretch_count;
  logic               stretched_n;

  always_ff @(posedge clk) begin
    if (!sync_n) begin
      stretch_count <= '0;
      stretched_n   <= 1'b0;
    end else begin
      if (stretch_count != COUNT_W'(STRETCH)) begin
        stretch_count <= stretch_count + 1'b1;
      end
      stretched_n <= (stretch_count == COUNT_W'(STRETCH));
    end
  end

  // Slice stage
  logic [SLICES-1:0] slice_stage_n;

  always_ff @(posedge clk) begin
    slice_stage_n <= {SLICES{stretched_n}};
  end

  assign slice_rst_n = slice_stage_n;

  // Top unit stages
  // The slices add one boundary register before their units, so the top's
  // units take two stages here and every unit leaves reset in one cycle.
  logic             unit_stage1_n;
  logic [UNITS-1:0] unit_stage2_n;

  always_ff @(posedge clk) begin
    unit_stage1_n <= stretched_n;
    unit_stage2_n <= {UNITS{unit_stage1_n}};
  end

  assign unit_rst_n = unit_stage2_n;

endmodule
