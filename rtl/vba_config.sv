// ============================================================================
// vba_config.sv : camera set-up arithmetic and slice broadcast
// ============================================================================
module vba_config
  import vba_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Configuration beats
  input  logic                             beat_valid,
  input  logic [2:0]                       beat_index,
  input  logic [127:0]                     beat_data,
  input  logic                             accept,

  // Frame parameters
  output logic [7:0]                       width_beats,
  output logic [10:0]                      height,
  output logic                             size_valid,
  output logic [15:0]                      frame_number,
  output logic                             frame_start,
  output logic                             busy,

  // Broadcast to the slices
  output logic [SLICES-1:0]                cfg_valid,
  output logic [SLICES-1:0][CFG_ADDR_W-1:0] cfg_addr,
  output logic [SLICES-1:0][31:0]          cfg_data
);

  localparam logic [2:0] STATE_IDLE      = 3'd0;
  localparam logic [2:0] STATE_DIVIDE    = 3'd1;
  localparam logic [2:0] STATE_LOAD      = 3'd2;
  localparam logic [2:0] STATE_MULTIPLY  = 3'd3;
  localparam logic [2:0] STATE_STORE     = 3'd4;
  localparam logic [2:0] STATE_BROADCAST = 3'd5;

  // ==========================================================================
  // Configuration words
  // ==========================================================================
  logic [15:0] number_word;
  logic        clear_word;
  logic [10:0] width_word;
  logic [10:0] height_word;
  logic [15:0] mu_word;
  logic [15:0] fx_word;
  logic [15:0] fy_word;
  logic [15:0] cx_word;
  logic [15:0] cy_word;
  logic [31:0] matrix [9];
  logic [31:0] origin [3];
  logic [15:0] stamp;

  logic [2:0]  state;
  logic [1:0]  part;
  logic [3:0]  column_index;
  logic [3:0]  constant_index;
  logic [31:0] scaled_term;
  logic [31:0] offset_term;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (beat_index)
        3'd0: begin
          number_word <= beat_data[15:0];
          clear_word  <= beat_data[16];
          width_word  <= beat_data[42:32];
          height_word <= beat_data[58:48];
          mu_word     <= beat_data[79:64];
          fx_word     <= beat_data[111:96];
          fy_word     <= beat_data[127:112];
        end
        3'd1: begin
          cx_word   <= beat_data[15:0];
          cy_word   <= beat_data[31:16];
          matrix[0] <= beat_data[63:32];
          matrix[1] <= beat_data[95:64];
          matrix[2] <= beat_data[127:96];
        end
        3'd2: begin
          matrix[3] <= beat_data[31:0];
          matrix[4] <= beat_data[63:32];
          matrix[5] <= beat_data[95:64];
          matrix[6] <= beat_data[127:96];
        end
        3'd3: begin
          matrix[7] <= beat_data[31:0];
          matrix[8] <= beat_data[63:32];
          origin[0] <= beat_data[95:64];
          origin[1] <= beat_data[127:96];
        end
        3'd4: begin
          origin[2] <= beat_data[31:0];
        end
        default: begin
        end
      endcase
    end else if (state == STATE_STORE) begin
      // M replaces Rs in place, column terms first
      if (part[1]) begin
        matrix[constant_index] <= matrix[constant_index] - offset_term;
      end else begin
        matrix[column_index] <= scaled_term;
      end
    end
  end

  assign width_beats  = width_word[10:3];
  assign size_valid   = (width_word[2:0] == 3'd0) && (width_word[10:3] != 8'd0) && (height_word != 11'd0);
  assign height       = height_word;
  assign frame_number = number_word;

  // Frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (accept) begin
      stamp <= stamp + 16'd1;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [4:0]  step_count;
  logic [1:0]  axis;
  logic [3:0]  address;

  logic        step_last;
  logic        product_last;

  // Division: 29 quotient bits of 2^28, of which the top four are zero
  assign step_last = (step_count == 5'd28);

  // Multiplication: 25 steps by an inverse, 16 by a principal point
  assign product_last = part[1] ? (step_count == 5'd15) : (step_count == 5'd24);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      step_count <= '0;
      axis       <= '0;
      part       <= '0;
      address    <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          step_count <= '0;
          axis       <= '0;
          part       <= '0;
          address    <= '0;
          if (accept) begin
            state <= STATE_DIVIDE;
          end
        end
        STATE_DIVIDE: begin
          step_count <= step_count + 5'd1;
          if (step_last) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          step_count <= '0;
          state      <= STATE_MULTIPLY;
        end
        STATE_MULTIPLY: begin
          step_count <= step_count + 5'd1;
          if (product_last) begin
            state <= STATE_STORE;
          end
        end
        STATE_STORE: begin
          part <= part + 2'd1;
          if (part == 2'd3) begin
            axis <= axis + 2'd1;
          end
          if ((part == 2'd3) && (axis == 2'd2)) begin
            state <= STATE_BROADCAST;
          end else begin
            state <= STATE_LOAD;
          end
        end
        STATE_BROADCAST: begin
          address <= address + 4'd1;
          if (address == CFG_START) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Inverse focal lengths
  // ==========================================================================
  logic [15:0] divisor_x;
  logic [15:0] divisor_y;
  logic [15:0] remainder_x;
  logic [15:0] remainder_y;
  logic [24:0] inverse_x;
  logic [24:0] inverse_y;
  logic [16:0] trial_x;
  logic [16:0] trial_y;
  logic        fits_x;
  logic        fits_y;

  assign divisor_x = (fx_word < 16'd16) ? 16'd16 : fx_word;
  assign divisor_y = (fy_word < 16'd16) ? 16'd16 : fy_word;
  assign trial_x   = {remainder_x, (step_count == 5'd0)};
  assign trial_y   = {remainder_y, (step_count == 5'd0)};
  assign fits_x    = (trial_x >= {1'b0, divisor_x});
  assign fits_y    = (trial_y >= {1'b0, divisor_y});

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      remainder_x <= '0;
      remainder_y <= '0;
      inverse_x   <= '0;
      inverse_y   <= '0;
    end else if (state == STATE_DIVIDE) begin
      remainder_x <= 16'(fits_x ? (trial_x - {1'b0, divisor_x}) : trial_x);
      remainder_y <= 16'(fits_y ? (trial_y - {1'b0, divisor_y}) : trial_y);
      inverse_x   <= {inverse_x[23:0], fits_x};
      inverse_y   <= {inverse_y[23:0], fits_y};
    end
  end

  // ==========================================================================
  // Camera matrix
  // ==========================================================================
  logic [31:0] multiplicand;
  logic [24:0] multiplier;
  logic [31:0] product_high;
  logic [11:0] product_low;
  logic [16:0] addend_high;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [16:0] high_sum_carry;
  logic [32:0] partial_sum;

  assign column_index   = 4'(3 * axis) + {3'd0, part[0]};
  assign constant_index = 4'(3 * axis) + 4'd2;

  // Shift and add, multiplier low bit first. The sum is split at bit 16,
  // and the high half is formed for both carries and picked by the low
  // half's, since one 33-bit carry chain missed the period.
  assign addend_high    = multiplier[0] ? {multiplicand[31], multiplicand[31:16]} : 17'd0;
  assign low_sum        = {1'b0, product_high[15:0]} + (multiplier[0] ? {1'b0, multiplicand[15:0]} : 17'd0);
  assign high_sum       = {product_high[31], product_high[31:16]} + addend_high;
  assign high_sum_carry = {product_high[31], product_high[31:16]} + addend_high + 17'd1;
  assign partial_sum    = {low_sum[16] ? high_sum_carry : high_sum, low_sum[15:0]};

  always_ff @(posedge clk) begin
    if (state == STATE_LOAD) begin
      multiplicand <= matrix[column_index];
      product_high <= '0;
      product_low  <= '0;
      case (part)
        2'd0: multiplier <= inverse_x;
        2'd1: multiplier <= inverse_y;
        2'd2: multiplier <= {9'd0, cx_word};
        default: multiplier <= {9'd0, cy_word};
      endcase
    end else if (state == STATE_MULTIPLY) begin
      product_high <= partial_sum[32:1];
      product_low  <= {partial_sum[0], product_low[11:1]};
      multiplier   <= {1'b0, multiplier[24:1]};
    end
  end

  // Product bits [55:24] after 25 steps and [35:4] after 16. Only the low
  // product bits that reach a result are kept.
  assign scaled_term = {product_high[30:0], product_low[11]};
  assign offset_term = {product_high[19:0], product_low};

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  logic [31:0] register_value;

  always_comb begin
    if (address < CFG_ORIGIN) begin
      register_value = matrix[address];
    end else if (address < CFG_MU) begin
      register_value = origin[2'(address - CFG_ORIGIN)];
    end else if (address == CFG_MU) begin
      register_value = {16'd0, mu_word};
    end else if (address == CFG_SIZE) begin
      register_value = {5'd0, height_word, 5'd0, width_word};
    end else begin
      register_value = {15'd0, clear_word, stamp};
    end
  end

  // A write takes two registered steps to the slices: a stage register by
  // the sequencer, then one register set per slice by that slice's pins, so
  // the step into each slice is wire and buffers only. frame_start leaves
  // with the write of register 14 from the slice registers.
  logic                  stage_valid;
  logic [CFG_ADDR_W-1:0] stage_addr;
  logic [31:0]           stage_data;
  logic                  stage_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      cfg_valid   <= '0;
      frame_start <= 1'b0;
    end else begin
      stage_valid <= (state == STATE_BROADCAST);
      stage_start <= (state == STATE_BROADCAST) && (address == CFG_START);
      cfg_valid   <= {SLICES{stage_valid}};
      frame_start <= stage_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_addr <= '0;
      stage_data <= '0;
      cfg_addr   <= '0;
      cfg_data   <= '0;
    end else begin
      stage_addr <= address;
      stage_data <= register_value;
      for (int slice = 0; slice < SLICES; slice++) begin
        cfg_addr[slice] <= stage_addr;
        cfg_data[slice] <= stage_data;
      end
    end
  end

  assign busy = (state != STATE_IDLE) || stage_valid;

endmodule
