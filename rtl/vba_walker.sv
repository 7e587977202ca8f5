// ============================================================================
// vba_walker.sv : walker lane, depth beats to block keys
// ============================================================================
module vba_walker
  import vba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  job_valid,
  input  logic [JOB_W-1:0]      job_data,
  output logic                  job_credit,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [31:0]           cfg_data,
  output logic                  kout_valid,
  output logic [KOUT_W-1:0]     kout_data,
  input  logic                  kout_credit,
  output logic                  band_drop,
  output logic                  idle
);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic [2:0][31:0] m_u;
  logic [2:0][31:0] m_v;
  logic [2:0][31:0] m_one;
  logic [2:0][31:0] origin;
  logic [15:0]      mu;
  logic             frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_u    <= '0;
      m_v    <= '0;
      m_one  <= '0;
      origin <= '0;
      mu     <= '0;
    end else if (cfg_valid) begin
      for (int c = 0; c < 3; c++) begin
        if (cfg_addr == CFG_M0 + 4'(3 * c)) begin
          m_u[c] <= cfg_data;
        end
        if (cfg_addr == CFG_M0 + 4'(3 * c + 1)) begin
          m_v[c] <= cfg_data;
        end
        if (cfg_addr == CFG_M0 + 4'(3 * c + 2)) begin
          m_one[c] <= cfg_data;
        end
        if (cfg_addr == CFG_ORIGIN + 4'(c)) begin
          origin[c] <= cfg_data;
        end
      end
      if (cfg_addr == CFG_MU) begin
        mu <= cfg_data[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= cfg_valid && (cfg_addr == CFG_START);
    end
  end

  // ==========================================================================
  // Job buffer
  // ==========================================================================
  logic [JOB_DEPTH-1:0][JOB_W-1:0] job_entry;
  logic                            job_write;
  logic                            job_read;
  logic [1:0]                      job_count;
  logic [JOB_W-1:0]                job_head;
  logic                            slot_take;

  assign job_head = job_entry[job_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_write  <= 1'b0;
      job_read   <= 1'b0;
      job_count  <= 2'd0;
      job_credit <= 1'b0;
    end else begin
      job_write  <= job_write ^ job_valid;
      job_read   <= job_read ^ slot_take;
      job_count  <= job_count + 2'(job_valid) - 2'(slot_take);
      job_credit <= slot_take;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_entry[job_write] <= job_data;
    end
  end

  // ==========================================================================
  // Beat set-up
  // ==========================================================================
  logic             slot_full;
  logic [2:0][31:0] slot_dir;
  logic [2:0][47:0] slot_mu_dir;
  logic [2:0][1:0]  slot_wrap;
  logic [2:0][47:0] mu_step;
  logic             beat_busy;

  vba_walker_beat u_beat (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .m_u         (m_u),
    .m_v         (m_v),
    .m_one       (m_one),
    .mu          (mu),
    .head_valid  (job_count != 2'd0),
    .head_u      (job_head[138:128]),
    .head_v      (job_head[149:139]),
    .slot_take   (slot_take),
    .slot_full   (slot_full),
    .slot_dir    (slot_dir),
    .slot_mu_dir (slot_mu_dir),
    .slot_wrap   (slot_wrap),
    .mu_step     (mu_step),
    .busy        (beat_busy)
  );

  // ==========================================================================
  // Pixel stream and end points
  // ==========================================================================
  // Every stage from the pixel stream to the look-ahead register moves
  // together, and stops only while the look-ahead register waits for the DDA.
  logic             advance;
  logic             ray_valid;
  logic [2:0][25:0] ray_q_near;
  logic [2:0][25:0] ray_q_far;
  logic             ray_busy;

  vba_walker_ray u_ray (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .slot_full   (slot_full),
    .slot_dir    (slot_dir),
    .slot_mu_dir (slot_mu_dir),
    .slot_wrap   (slot_wrap),
    .head_pixels (job_head[127:0]),
    .m_u         (m_u),
    .mu_step     (mu_step),
    .mu          (mu),
    .origin      (origin),
    .slot_take   (slot_take),
    .out_valid   (ray_valid),
    .out_q_near  (ray_q_near),
    .out_q_far   (ray_q_far),
    .busy        (ray_busy)
  );

  // ==========================================================================
  // Band set-up
  // ==========================================================================
  logic             band_valid;
  logic [2:0][11:0] band_begin;
  logic [2:0][11:0] band_end;
  logic [2:0]       band_done;
  logic [2:0]       band_down;
  logic [2:0][14:0] band_distance;
  logic [2:0][24:0] band_difference;
  logic             band_take;
  logic             band_busy;

  assign advance = !band_valid || band_take;

  vba_walker_band u_band (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .in_valid       (ray_valid),
    .in_q_near      (ray_q_near),
    .in_q_far       (ray_q_far),
    .band_drop      (band_drop),
    .out_valid      (band_valid),
    .out_begin      (band_begin),
    .out_end        (band_end),
    .out_done       (band_done),
    .out_down       (band_down),
    .out_distance   (band_distance),
    .out_difference (band_difference),
    .busy           (band_busy)
  );

  // ==========================================================================
  // DDA
  // ==========================================================================
  logic             hold;
  logic             key_valid;
  logic [KEY_W-1:0] key;
  logic             dda_busy;

  vba_dda u_dda (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .band_valid      (band_valid),
    .band_begin      (band_begin),
    .band_end        (band_end),
    .band_done       (band_done),
    .band_down       (band_down),
    .band_distance   (band_distance),
    .band_difference (band_difference),
    .band_take       (band_take),
    .key_valid       (key_valid),
    .key             (key),
    .busy            (dda_busy)
  );

  // ==========================================================================
  // Recent-key filter and key port
  // ==========================================================================
  logic filter_busy;

  vba_walker_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .in_valid    (key_valid),
    .in_key      (key),
    .hold        (hold),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit (kout_credit),
    .busy        (filter_busy)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !job_valid && (job_count == 2'd0) && !frame_start && !beat_busy && !ray_busy
           && !band_busy && !dda_busy && !filter_busy;
    end
  end

endmodule
