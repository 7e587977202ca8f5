// ============================================================================
// vba_walker_beat.sv : ray direction set-up of one depth beat
// ============================================================================
module vba_walker_beat
  import vba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,
  input  logic [2:0][31:0] m_u,
  input  logic [2:0][31:0] m_v,
  input  logic [2:0][31:0] m_one,
  input  logic [15:0]      mu,
  input  logic             head_valid,
  input  logic [10:0]      head_u,
  input  logic [10:0]      head_v,
  input  logic             slot_take,
  output logic             slot_full,
  output logic [2:0][31:0] slot_dir,
  output logic [2:0][47:0] slot_mu_dir,
  output logic [2:0][1:0]  slot_wrap,
  output logic [2:0][47:0] mu_step,
  output logic             busy
);

  // ==========================================================================
  // Issue sequencer
  // ==========================================================================
  // One axis enters per cycle. The first three issues after a frame start
  // form mu * M[c][0], which the stream stage adds per pixel.
  logic       issuing;
  logic       issue_const;
  logic [1:0] issue_axis;
  logic [2:0] issue_select;
  logic       const_ready;
  logic       slot_busy;
  logic       start_beat;

  assign start_beat = !issuing && !slot_busy && !slot_full && head_valid && const_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      issue_const  <= 1'b0;
      issue_axis   <= 2'd0;
      issue_select <= 3'b001;
    end else if (frame_start) begin
      issuing      <= 1'b1;
      issue_const  <= 1'b1;
      issue_axis   <= 2'd0;
      issue_select <= 3'b001;
    end else if (start_beat) begin
      issuing      <= 1'b1;
      issue_const  <= 1'b0;
      issue_axis   <= 2'd0;
      issue_select <= 3'b001;
    end else if (issuing) begin
      issuing      <= (issue_axis != 2'd2);
      issue_axis   <= issue_axis + 2'd1;
      issue_select <= {issue_select[1:0], issue_select[2]};
    end
  end

  // ==========================================================================
  // Stage 1: partial products of M[c][0] * u0 and M[c][1] * v
  // ==========================================================================
  // Only the low 32 bits are kept, because dir wraps at 32 bits.
  logic [31:0] issue_m_u;
  logic [31:0] issue_m_v;

  logic [31:0] issue_m_one;

  always_comb begin
    issue_m_u   = '0;
    issue_m_v   = '0;
    issue_m_one = '0;
    for (int c = 0; c < 3; c++) begin
      issue_m_u   = issue_m_u | (m_u[c] & {32{issue_select[c]}});
      issue_m_v   = issue_m_v | (m_v[c] & {32{issue_select[c]}});
      issue_m_one = issue_m_one | (m_one[c] & {32{issue_select[c]}});
    end
  end

  logic        s1_valid;
  logic [1:0]  s1_axis;
  logic [31:0] s1_m_one;
  logic [2:0]  s1_select;
  logic [31:0] s1_u_low;
  logic [25:0] s1_u_high;
  logic [31:0] s1_v_low;
  logic [25:0] s1_v_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issuing && !issue_const;
    end
  end

  always_ff @(posedge clk) begin
    s1_axis   <= issue_axis;
    s1_m_one  <= issue_m_one;
    s1_select <= issue_select;
    s1_u_low  <= issue_m_u * 32'(head_u[5:0]);
    s1_u_high <= issue_m_u[25:0] * 26'(head_u[10:6]);
    s1_v_low  <= issue_m_v * 32'(head_v[5:0]);
    s1_v_high <= issue_m_v[25:0] * 26'(head_v[10:6]);
  end

  // ==========================================================================
  // Stage 2: direction of pixel 0, or M[c][0] for the frame constant
  // ==========================================================================
  logic        s2_valid;
  logic        s2_const;
  logic [1:0]  s2_axis;
  logic [2:0]  s2_select;
  logic [31:0] s2_value;
  logic [31:0] direction;

  assign direction = s1_u_low + {s1_u_high, 6'd0} + s1_v_low + {s1_v_high, 6'd0} + s1_m_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_const <= 1'b0;
    end else begin
      s2_valid <= s1_valid || (issuing && issue_const);
      s2_const <= !s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_axis   <= s1_axis;
      s2_select <= s1_select;
      s2_value  <= direction;
    end else begin
      s2_axis   <= issue_axis;
      s2_select <= issue_select;
      s2_value  <= issue_m_u;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      slot_dir[s1_axis] <= direction;
    end
  end

  // ==========================================================================
  // Stage 3: partial products of mu by 8-bit slices
  // ==========================================================================
  logic               s3_valid;
  logic               s3_const;
  logic [1:0]         s3_axis;
  logic [1:0]         s3_wrap;
  logic [31:0]        s2_m_u;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        s2_stepped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [39:0] s3_low;
  logic signed [39:0] s3_high;
  logic signed [8:0]  mu_low;
  logic signed [8:0]  mu_high;

  assign mu_low  = $signed({1'b0, mu[7:0]});
  assign mu_high = $signed({1'b0, mu[15:8]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // Wrap of the step from pixel 0 to pixel 1, for the stream stage
  always_comb begin
    s2_m_u = '0;
    for (int c = 0; c < 3; c++) begin
      s2_m_u = s2_m_u | (m_u[c] & {32{s2_select[c]}});
    end
  end

  assign s2_stepped = s2_value + s2_m_u;

  always_ff @(posedge clk) begin
    s3_wrap[0] <= !s2_value[31] && !s2_m_u[31] && s2_stepped[31];
    s3_wrap[1] <= s2_value[31] && s2_m_u[31] && !s2_stepped[31];
    s3_const   <= s2_const;
    s3_axis    <= s2_axis;
    s3_low     <= 40'(mu_low) * 40'($signed(s2_value));
    s3_high    <= 40'(mu_high) * 40'($signed(s2_value));
  end

  // ==========================================================================
  // Stage 4: mu * dir into the slot
  // ==========================================================================
  logic [47:0] product;

  assign product = 48'(s3_low) + {s3_high[39:0], 8'd0};

  always_ff @(posedge clk) begin
    if (s3_valid && s3_const) begin
      mu_step[s3_axis] <= product;
    end
    if (s3_valid && !s3_const) begin
      slot_mu_dir[s3_axis] <= product;
      slot_wrap[s3_axis]   <= s3_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_ready <= 1'b0;
    end else if (frame_start) begin
      const_ready <= 1'b0;
    end else if (s3_valid && s3_const && s3_axis == 2'd2) begin
      const_ready <= 1'b1;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_full <= 1'b0;
    end else if (start_beat) begin
      slot_busy <= 1'b1;
    end else if (s3_valid && !s3_const && s3_axis == 2'd2) begin
      slot_busy <= 1'b0;
      slot_full <= 1'b1;
    end else if (slot_take) begin
      slot_full <= 1'b0;
    end
  end

  assign busy = issuing || s1_valid || s2_valid || s3_valid || slot_busy || slot_full;

endmodule
