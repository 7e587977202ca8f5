// ============================================================================
// vba_slice.sv : hardened slice, lanes, sub-banks, pool and records
// ============================================================================
module vba_slice
  import vba_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // Jobs
  input  logic [LANES-1:0]          job_valid,
  input  logic [JOB_W-1:0]          job_data,
  output logic [LANES-1:0]          job_credit,

  // Configuration
  input  logic                      cfg_valid,
  input  logic [CFG_ADDR_W-1:0]     cfg_addr,
  input  logic [31:0]               cfg_data,

  // Keys out
  output logic [LANES-1:0]          kout_valid,
  output logic [KOUT_W*LANES-1:0]   kout_data,
  input  logic [LANES-1:0]          kout_credit,

  // Keys in
  input  logic [SUBBANKS-1:0]       kin_valid,
  input  logic [KEY_W*SUBBANKS-1:0] kin_data,
  output logic [SUBBANKS-1:0]       kin_credit,

  // Records
  output logic                      rec_valid,
  output logic [REC_W-1:0]          rec_data,
  input  logic                      rec_credit,

  // Status
  output logic                      idle,
  output logic [LANES-1:0]          band_drop
);

  localparam int SB_REC_DEPTH = 4;

  // ==========================================================================
  // Reset and scan
  // ==========================================================================
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Chains are stitched in layout.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out    = '0;

  // ==========================================================================
  // Input boundary registers
  // ==========================================================================
  logic [LANES-1:0]          job_valid_q;
  logic [JOB_W-1:0]          job_data_q;
  logic                      cfg_valid_q;
  logic [CFG_ADDR_W-1:0]     cfg_addr_q;
  logic [31:0]               cfg_data_q;
  logic [LANES-1:0]          kout_credit_q;
  logic [SUBBANKS-1:0]       kin_valid_q;
  logic [KEY_W*SUBBANKS-1:0] kin_data_q;
  logic                      rec_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_valid_q   <= '0;
      cfg_valid_q   <= 1'b0;
      kout_credit_q <= '0;
      kin_valid_q   <= '0;
      rec_credit_q  <= 1'b0;
    end else begin
      job_valid_q   <= job_valid;
      cfg_valid_q   <= cfg_valid;
      kout_credit_q <= kout_credit;
      kin_valid_q   <= kin_valid;
      rec_credit_q  <= rec_credit;
    end
  end

  always_ff @(posedge clk) begin
    job_data_q <= job_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    kin_data_q <= kin_data;
  end

  // ==========================================================================
  // Frame start decode
  // ==========================================================================
  logic               start_q;
  logic [STAMP_W-1:0] start_stamp_q;
  logic               start_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_q <= 1'b0;
    end else begin
      start_q <= cfg_valid_q && (cfg_addr_q == CFG_START);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q && (cfg_addr_q == CFG_START)) begin
      start_stamp_q <= cfg_data_q[15:0];
      start_clear_q <= cfg_data_q[16];
    end
  end

  // ==========================================================================
  // Walker lanes
  // ==========================================================================
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_job_credit;
  logic [LANES-1:0] lane_band_drop;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_enable_q;
  logic [LANES-1:0] lane_clk;

  // The lane's idle is registered, so its gate stays open one cycle longer.
  always_ff @(posedge clk) begin
    lane_enable_q <= lane_enable;
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    assign lane_enable[i] = !rst_q || !lane_idle[i] || job_valid_q[i] || cfg_valid_q || kout_credit_q[i];

    vba_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_enable[i] || lane_enable_q[i]),
      .scan_en (scan_en),
      .gclk    (lane_clk[i])
    );

    vba_walker u_walker (
      .clk         (lane_clk[i]),
      .rst_n       (rst_q),
      .job_valid   (job_valid_q[i]),
      .job_data    (job_data_q),
      .job_credit  (lane_job_credit[i]),
      .cfg_valid   (cfg_valid_q),
      .cfg_addr    (cfg_addr_q),
      .cfg_data    (cfg_data_q),
      .kout_valid  (kout_valid[i]),
      .kout_data   (kout_data[KOUT_W*i +: KOUT_W]),
      .kout_credit (kout_credit_q[i]),
      .band_drop   (lane_band_drop[i]),
      .idle        (lane_idle[i])
    );
  end

  // ==========================================================================
  // Pool
  // ==========================================================================
  logic [SUBBANKS-1:0]       pool_req_valid;
  logic [SUBBANKS-1:0][1:0]  pool_req_op;
  logic [SUBBANKS-1:0][8:0]  pool_req_index;
  logic [SUBBANKS-1:0][63:0] pool_req_data;
  logic [SUBBANKS-1:0]       pool_grant;
  logic [SUBBANKS-1:0]       pool_rsp_valid;
  logic [63:0]               pool_rsp_data;
  logic [8:0]                pool_rsp_index;
  logic                      pool_rsp_full;
  logic [1:0]                pool_ce;
  logic                      pool_we;
  logic [7:0]                pool_addr;
  logic [63:0]               pool_wdata;
  logic [63:0]               pool_rdata_0;
  logic [63:0]               pool_rdata_1;
  logic                      pool_idle;

  vba_pool u_pool (
    .clk          (clk),
    .rst_n        (rst_q),
    .start        (start_q),
    .start_stamp  (start_stamp_q),
    .start_clear  (start_clear_q),
    .req_valid    (pool_req_valid),
    .req_op       (pool_req_op),
    .req_index    (pool_req_index),
    .req_data     (pool_req_data),
    .grant        (pool_grant),
    .rsp_valid    (pool_rsp_valid),
    .rsp_data     (pool_rsp_data),
    .rsp_index    (pool_rsp_index),
    .rsp_full     (pool_rsp_full),
    .sram_ce      (pool_ce),
    .sram_we      (pool_we),
    .sram_addr    (pool_addr),
    .sram_wdata   (pool_wdata),
    .sram_rdata_0 (pool_rdata_0),
    .sram_rdata_1 (pool_rdata_1),
    .idle         (pool_idle)
  );

  vba_sram_256x64 u_pool_sram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pool_ce[0]),
    .we      (pool_we),
    .addr    (pool_addr),
    .wdata   (pool_wdata),
    .rdata   (pool_rdata_0)
  );

  vba_sram_256x64 u_pool_sram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pool_ce[1]),
    .we      (pool_we),
    .addr    (pool_addr),
    .wdata   (pool_wdata),
    .rdata   (pool_rdata_1)
  );

  // ==========================================================================
  // Sub-banks
  // ==========================================================================
  logic [SUBBANKS-1:0]        sb_idle;
  logic [SUBBANKS-1:0]        sb_in_credit;
  logic [SUBBANKS-1:0]        sb_rec_valid;
  logic [SUBBANKS-1:0][1:0]   sb_rec_type;
  logic [SUBBANKS-1:0][15:0]  sb_rec_slot;
  logic [SUBBANKS-1:0][35:0]  sb_rec_key;
  logic [SUBBANKS-1:0]        sb_rec_credit;
  logic [SUBBANKS-1:0]        sb_clk;

  for (genvar j = 0; j < SUBBANKS; j++) begin : gen_subbank
    logic         filter_ce;
    logic         filter_we;
    logic [7:0]   filter_addr;
    logic [63:0]  filter_wdata;
    logic [63:0]  filter_rdata;
    logic         bucket_ce_a;
    logic         bucket_ce_b;
    logic         bucket_we_a;
    logic         bucket_we_b;
    logic [7:0]   bucket_addr;
    logic [127:0] bucket_wdata;
    logic [127:0] bucket_rdata_a;
    logic [127:0] bucket_rdata_b;
    logic         enable;

    assign enable = !rst_q || !sb_idle[j] || kin_valid_q[j] || start_q || pool_rsp_valid[j] || sb_rec_credit[j];

    vba_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (sb_clk[j])
    );

    vba_subbank #(
      .REC_CREDITS (SB_REC_DEPTH)
    ) u_subbank (
      .clk            (sb_clk[j]),
      .rst_n          (rst_q),
      .in_valid       (kin_valid_q[j]),
      .in_key         (kin_data_q[KEY_W*j +: KEY_W]),
      .in_credit      (sb_in_credit[j]),
      .start          (start_q),
      .start_stamp    (start_stamp_q),
      .start_clear    (start_clear_q),
      .filter_ce      (filter_ce),
      .filter_we      (filter_we),
      .filter_addr    (filter_addr),
      .filter_wdata   (filter_wdata),
      .filter_rdata   (filter_rdata),
      .bucket_ce_a    (bucket_ce_a),
      .bucket_ce_b    (bucket_ce_b),
      .bucket_we_a    (bucket_we_a),
      .bucket_we_b    (bucket_we_b),
      .bucket_addr    (bucket_addr),
      .bucket_wdata   (bucket_wdata),
      .bucket_rdata_a (bucket_rdata_a),
      .bucket_rdata_b (bucket_rdata_b),
      .pool_req_valid (pool_req_valid[j]),
      .pool_req_op    (pool_req_op[j]),
      .pool_req_index (pool_req_index[j]),
      .pool_req_data  (pool_req_data[j]),
      .pool_grant     (pool_grant[j]),
      .pool_rsp_valid (pool_rsp_valid[j]),
      .pool_rsp_data  (pool_rsp_data),
      .pool_rsp_index (pool_rsp_index),
      .pool_rsp_full  (pool_rsp_full),
      .rec_valid      (sb_rec_valid[j]),
      .rec_type       (sb_rec_type[j]),
      .rec_slot       (sb_rec_slot[j]),
      .rec_key        (sb_rec_key[j]),
      .rec_credit     (sb_rec_credit[j]),
      .idle           (sb_idle[j])
    );

    vba_sram_256x64 u_filter (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (filter_ce),
      .we      (filter_we),
      .addr    (filter_addr),
      .wdata   (filter_wdata),
      .rdata   (filter_rdata)
    );

    vba_sram_256x128 u_bucket_a (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bucket_ce_a),
      .we      (bucket_we_a),
      .addr    (bucket_addr),
      .wdata   (bucket_wdata),
      .rdata   (bucket_rdata_a)
    );

    vba_sram_256x128 u_bucket_b (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bucket_ce_b),
      .we      (bucket_we_b),
      .addr    (bucket_addr),
      .wdata   (bucket_wdata),
      .rdata   (bucket_rdata_b)
    );
  end

  // ==========================================================================
  // Record merge
  // ==========================================================================
  localparam int REC_ENTRY_W = 2 + 16 + KEY_W;

  logic                   rec_enable;
  logic                   rec_clk;
  logic [SUBBANKS-1:0]    fifo_nonempty;
  logic                   fifo_any;
  logic [8:0]             rec_credits;
  logic [1:0]             rec_last;
  logic [1:0]             rec_pick;
  logic                   rec_pop;
  logic [SUBBANKS-1:0]    rec_pop_one;

  assign fifo_any   = |fifo_nonempty;
  assign rec_enable = !rst_q || (|sb_rec_valid) || fifo_any || rec_credit_q || (|sb_rec_credit);

  vba_clock_gate u_rec_gate (
    .clk     (clk),
    .enable  (rec_enable),
    .scan_en (scan_en),
    .gclk    (rec_clk)
  );

  // Per sub-bank FIFOs
  logic [REC_ENTRY_W-1:0] fifo_head [SUBBANKS];

  for (genvar j = 0; j < SUBBANKS; j++) begin : gen_rec_fifo
    logic [REC_ENTRY_W-1:0] entry [SB_REC_DEPTH];
    logic [1:0]             head;
    logic [1:0]             tail;
    logic [2:0]             count;
    logic [15:0]            slot;

    // The sub-bank field is added to bucket way slots only.
    always_comb begin
      slot = sb_rec_slot[j];
      if (!sb_rec_slot[j][15] && (sb_rec_type[j] != REC_FULL)) begin
        slot[11:10] = 2'(j);
      end
    end

    always_ff @(posedge rec_clk) begin
      if (!rst_q) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end else begin
        if (sb_rec_valid[j]) begin
          entry[tail] <= {sb_rec_type[j], slot, sb_rec_key[j]};
          tail        <= tail + 2'd1;
        end
        if (rec_pop_one[j]) begin
          head <= head + 2'd1;
        end
        if (sb_rec_valid[j] && !rec_pop_one[j]) begin
          count <= count + 3'd1;
        end else if (!sb_rec_valid[j] && rec_pop_one[j]) begin
          count <= count - 3'd1;
        end
      end
    end

    assign fifo_nonempty[j] = (count != 3'd0);
    assign fifo_head[j]     = entry[head];

`ifndef SYNTHESIS
    // Checks wait for a first reset, because a simulation may start from any
    // state and the reset input is itself a register.
    bit reset_seen = 1'b0;

    always @(posedge rec_clk) begin
      if (!rst_q) begin
        reset_seen <= 1'b1;
      end
    end

    a_rec_fifo: assert property (@(posedge rec_clk) disable iff (!rst_q || !reset_seen)
      sb_rec_valid[j] |-> ((count != 3'(SB_REC_DEPTH)) || rec_pop_one[j]));
`endif
  end

  // Round-robin merge
  always_comb begin
    rec_pick = rec_last;
    // The candidate is unsigned two-bit arithmetic. A size cast of an int
    // stays signed, and synthesis takes candidates 2 and 3 as -2 and -1.
    for (int step = SUBBANKS; step >= 1; step--) begin
      if (fifo_nonempty[rec_last + 2'(step)]) begin
        rec_pick = rec_last + 2'(step);
      end
    end
  end

  assign rec_pop = fifo_any && (rec_credits != 9'd0);

  always_comb begin
    rec_pop_one = '0;
    rec_pop_one[rec_pick] = rec_pop;
  end

  logic [REC_ENTRY_W-1:0] rec_entry;

  assign rec_entry = fifo_head[rec_pick];

  // The pop only selects between counts formed from registers.
  logic [8:0] rec_credits_kept;
  logic [8:0] rec_credits_used;

  assign rec_credits_kept = rec_credits + {8'd0, rec_credit_q};
  assign rec_credits_used = rec_credits_kept - 9'd1;

  always_ff @(posedge rec_clk) begin
    if (!rst_q) begin
      rec_last      <= 2'(SUBBANKS - 1);
      rec_credits   <= 9'(REC_FIFO_DEPTH);
      sb_rec_credit <= '0;
    end else begin
      rec_credits   <= rec_pop ? rec_credits_used : rec_credits_kept;
      sb_rec_credit <= rec_pop_one;
      if (rec_pop) begin
        rec_last <= rec_pick;
      end
    end
  end

  // The port registers run on the free clock, so the gate's insertion delay
  // does not eat into the output budget. Frame number and slice fields are
  // filled in at the top.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rec_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop) begin
      rec_data <= {rec_entry[53:52], 2'b00, 8'd0, rec_entry[51:36], rec_entry[35:0]};
    end
  end

`ifndef SYNTHESIS
  // Checks wait for a first reset, as the FIFO checks do
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  a_rec_credits: assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
    rec_credits <= 9'(REC_FIFO_DEPTH));
`endif

  // ==========================================================================
  // Output boundary registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_credit <= '0;
      band_drop  <= '0;
      kin_credit <= '0;
    end else begin
      job_credit <= lane_job_credit;
      band_drop  <= lane_band_drop;
      kin_credit <= sb_in_credit;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      idle <= 1'b0;
    end else begin
      idle <= (&lane_idle) && (&sb_idle) && pool_idle && !fifo_any && !rec_valid
           && !(|sb_rec_valid) && !(|sb_rec_credit) && !(|kin_valid_q) && !(|job_valid_q)
           && !cfg_valid_q && !start_q;
    end
  end

endmodule
