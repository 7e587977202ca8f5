// ============================================================================
// vba_walker_ray.sv : pixel stream and band end points
// ============================================================================
module vba_walker_ray
  import vba_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             slot_full,
  input  logic [2:0][31:0] slot_dir,
  input  logic [2:0][47:0] slot_mu_dir,
  input  logic [2:0][1:0]  slot_wrap,
  input  logic [127:0]     head_pixels,
  input  logic [2:0][31:0] m_u,
  input  logic [2:0][47:0] mu_step,
  input  logic [15:0]      mu,
  input  logic [2:0][31:0] origin,
  output logic             slot_take,
  output logic             out_valid,
  output logic [2:0][25:0] out_q_near,
  output logic [2:0][25:0] out_q_far,
  output logic             busy
);

  // ==========================================================================
  // Pixel stream
  // ==========================================================================
  logic             stream_valid;
  logic [2:0]       stream_index;
  logic [127:0]     stream_pixels;
  logic [2:0][31:0] stream_dir;
  logic [2:0][47:0] stream_mu_dir;
  logic             stream_last;

  assign stream_last = (stream_index == 3'd7);
  assign slot_take   = slot_full && (!stream_valid || (advance && stream_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (slot_take) begin
      stream_valid <= 1'b1;
    end else if (advance && stream_last) begin
      stream_valid <= 1'b0;
    end
  end

  // Direction stepping
  // A wrap of the 32-bit direction is mirrored in mu * dir by -/+ mu * 2^32,
  // so the stepped product stays mu times the wrapped direction. The wrap of
  // the coming step is found one step ahead from dir + 2 M[c][0] and kept in
  // stream_wrap (bit 0 upwards, bit 1 downwards), which keeps the 32-bit add
  // out of the 48-bit one.
  logic [2:0][1:0]  stream_wrap;
  logic [2:0][31:0] next_dir;
  logic [2:0][31:0] after_next_dir;
  logic [2:0][1:0]  next_wrap;
  logic [2:0][47:0] next_mu_dir;
  logic [2:0][15:0] wrap_high;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      next_dir[c]       = stream_dir[c] + m_u[c];
      after_next_dir[c] = stream_dir[c] + {m_u[c][30:0], 1'b0};
      next_wrap[c][0]   = !next_dir[c][31] && !m_u[c][31] && after_next_dir[c][31];
      next_wrap[c][1]   = next_dir[c][31] && m_u[c][31] && !after_next_dir[c][31];
      if (stream_wrap[c][0]) begin
        wrap_high[c] = -mu;
      end else if (stream_wrap[c][1]) begin
        wrap_high[c] = mu;
      end else begin
        wrap_high[c] = 16'd0;
      end
      next_mu_dir[c] = stream_mu_dir[c] + mu_step[c] + {wrap_high[c], 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      stream_index  <= 3'd0;
      stream_pixels <= head_pixels;
      stream_dir    <= slot_dir;
      stream_mu_dir <= slot_mu_dir;
      stream_wrap   <= slot_wrap;
    end else if (advance && stream_valid) begin
      stream_index  <= stream_index + 3'd1;
      stream_pixels <= {16'd0, stream_pixels[127:16]};
      stream_dir    <= next_dir;
      stream_mu_dir <= next_mu_dir;
      stream_wrap   <= next_wrap;
    end
  end

  // ==========================================================================
  // Stage 1: d * dir by 4-bit slices of d, and the near and far bases
  // ==========================================================================
  // Four-bit slices keep each product to four rows within the period at the
  // slow corner. The bases o * 2^16 -/+ mu * dir are formed here, beside the
  // products, so that stage 2 adds five terms. The origin is only written
  // between frames, while the lane holds no job, so reading it one stage
  // earlier gives the same value.
  logic [15:0]            depth;
  logic [3:0][4:0]        depth_slice;

  assign depth = stream_pixels[15:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      depth_slice[k] = {1'b0, depth[4 * k +: 4]};
    end
  end

  logic                   p1_valid;
  logic [2:0][3:0][35:0]  p1_product;
  logic [2:0][49:0]       p1_base_near;
  logic [2:0][49:0]       p1_base_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= stream_valid && (depth != 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 4; k++) begin
          p1_product[c][k] <= 36'($signed(depth_slice[k])) * 36'($signed(stream_dir[c]));
        end
        p1_base_near[c] <= {34'($signed(origin[c])), 16'd0} - 50'($signed(stream_mu_dir[c]));
        p1_base_far[c]  <= {34'($signed(origin[c])), 16'd0} + 50'($signed(stream_mu_dir[c]));
      end
    end
  end

  // ==========================================================================
  // Stage 2: near and far in units of 2^-8 block
  // ==========================================================================
  // o * 2^16 + d*dir -/+ mu*dir is exact in 50 bits. Its bits [49:24] are
  // q = (o + ((d*dir -/+ mu*dir) >>> 16)) >>> 8.
  logic [2:0][49:0] sum_near;
  logic [2:0][49:0] sum_far;
  logic [2:0][49:0] depth_dir;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      depth_dir[c] = 50'($signed(p1_product[c][0]))
                   + {46'($signed(p1_product[c][1])), 4'd0}
                   + {42'($signed(p1_product[c][2])), 8'd0}
                   + {38'($signed(p1_product[c][3])), 12'd0};
      sum_near[c]  = p1_base_near[c] + depth_dir[c];
      sum_far[c]   = p1_base_far[c] + depth_dir[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < 3; c++) begin
        out_q_near[c] <= sum_near[c][49:24];
        out_q_far[c]  <= sum_far[c][49:24];
      end
    end
  end

  assign busy = stream_valid || p1_valid || out_valid;

endmodule
