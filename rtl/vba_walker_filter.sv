// ============================================================================
// vba_walker_filter.sv : recent-key filter, home hash and key port
// ============================================================================
module vba_walker_filter
  import vba_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              frame_start,
  input  logic              in_valid,
  input  logic [KEY_W-1:0]  in_key,
  output logic              hold,
  output logic              kout_valid,
  output logic [KOUT_W-1:0] kout_data,
  input  logic              kout_credit,
  output logic              busy
);

  localparam int RECENT = 8;

  // ==========================================================================
  // Recent keys of the frame
  // ==========================================================================
  logic [RECENT-1:0]            recent_valid;
  logic [RECENT-1:0][KEY_W-1:0] recent_key;
  logic [RECENT-1:0]            hit;
  logic                         repeated;
  logic                         accept;

  always_comb begin
    for (int i = 0; i < RECENT; i++) begin
      hit[i] = recent_valid[i] && (recent_key[i] == in_key);
    end
  end

  assign repeated = (hit != '0);
  assign accept   = in_valid && !repeated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (frame_start) begin
      recent_valid <= '0;
    end else if (accept) begin
      recent_valid <= {recent_valid[RECENT-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      recent_key <= {recent_key[RECENT-2:0], in_key};
    end
  end

  // ==========================================================================
  // Pending key and credits
  // ==========================================================================
  logic             pending_valid;
  logic [KEY_W-1:0] pending_key;
  logic [2:0]       credits;
  logic             send;

  assign send = pending_valid && (credits != 3'd0);
  assign hold = pending_valid && (credits == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (send) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_key <= in_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(KEY_LANDING_DEPTH);
    end else begin
      credits <= credits - 3'(send) + 3'(kout_credit);
    end
  end

  // ==========================================================================
  // Home and output register
  // ==========================================================================
  // Only the home field [31:28] is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] hash;
  /* verilator lint_on UNUSEDSIGNAL */

  vba_hash u_hash (
    .key  (pending_key),
    .hash (hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kout_valid <= 1'b0;
    end else begin
      kout_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      kout_data <= {hash[31:28], pending_key};
    end
  end

  // Keys still in the landing buffer hold the lane busy as well
  assign busy = pending_valid || kout_valid || (credits != 3'(KEY_LANDING_DEPTH));

endmodule
