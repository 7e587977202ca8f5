// ============================================================================
// vba_records.sv : record FIFOs, merge and end-of-frame record
// ============================================================================
module vba_records
  import vba_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Slice records
  input  logic [SLICES-1:0]            rec_valid,
  input  logic [SLICES-1:0][REC_W-1:0] rec_data,
  output logic [SLICES-1:0]            rec_credit,
  input  logic [SLICES-1:0]            slice_idle,
  input  logic [SLICES-1:0][LANES-1:0] band_drop,

  // Frame
  input  logic [15:0]                  frame_number,
  input  logic                         frame_close,
  input  logic                         close_truncated,
  input  logic                         close_length_error,
  input  logic [7:0]                   close_discards,
  input  logic                         dispatch_empty,
  input  logic                         xbar_empty,
  input  logic                         config_busy,
  output logic                         eof_sent,

  // Stream master
  output logic [REC_W-1:0]             m_axis_tdata,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready,
  output logic                         m_axis_tlast
);

  localparam int QUIET_CYCLES = 16;

  logic [SLICES-1:0]            head_valid;
  logic [REC_W-1:0]             head_record [SLICES];
  logic [SLICES-1:0]            pop;
  logic [SLICES-1:0]            fifo_empty;

  // ==========================================================================
  // Record FIFOs
  // ==========================================================================
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo

    // Landing register
    logic             land_valid;
    logic [REC_W-1:0] land_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        land_valid <= 1'b0;
      end else begin
        land_valid <= rec_valid[slice];
      end
    end

    always_ff @(posedge clk) begin
      land_data <= rec_data[slice];
    end

    // FIFO state
    logic [REC_W-1:0] stage [2];
    logic [1:0]       stage_count;
    logic [8:0]       sram_count;
    logic [7:0]       write_ptr;
    logic [7:0]       read_ptr;
    logic             op_ce;
    logic             op_we;
    logic [7:0]       op_addr;
    logic [REC_W-1:0] op_wdata;
    logic             read1_valid;
    logic             read2_valid;
    logic [REC_W-1:0] sram_rdata;
    logic [REC_W-1:0] out_record [2];
    logic [1:0]       out_count;

    logic [1:0]       out_left;
    logic [1:0]       in_flight;
    logic             sram_empty;
    logic             bypass;
    logic             bypass_stage;
    logic             bypass_input;
    logic [REC_W-1:0] bypass_record;
    logic             write_urgent;
    logic             read_wanted;
    logic             do_read;
    logic             do_write;
    logic             stage_pop;
    logic             stage_push;
    logic [1:0]       stage_push_index;
    logic             out_push;
    logic [REC_W-1:0] out_push_record;
    logic             active;
    logic             gclk;

    // FIFO control
    assign out_left      = out_count - {1'b0, pop[slice]};
    assign in_flight     = {1'b0, read1_valid} + {1'b0, read2_valid};
    assign sram_empty    = (sram_count == '0) && !read1_valid && !read2_valid;

    assign bypass        = sram_empty && (out_left != 2'd2) && ((stage_count != '0) || land_valid);
    assign bypass_stage  = bypass && (stage_count != '0);
    assign bypass_input  = bypass && (stage_count == '0);
    assign bypass_record = bypass_stage ? stage[0] : land_data;

    assign write_urgent  = (stage_count == 2'd2);
    assign read_wanted   = (sram_count != '0) && (({1'b0, out_left} + {1'b0, in_flight}) < 3'd2);
    assign do_write      = (stage_count != '0) && !bypass_stage && (write_urgent || !read_wanted);
    assign do_read       = read_wanted && !do_write;

    assign stage_pop        = bypass_stage || do_write;
    assign stage_push       = land_valid && !bypass_input;
    assign stage_push_index = stage_count - {1'b0, stage_pop};

    assign out_push        = read2_valid || bypass;
    assign out_push_record = read2_valid ? sram_rdata : bypass_record;

    // The FIFO registers see a clock edge only while they hold or receive
    // a record, and always while the unit is in reset.
    assign active = land_valid || (stage_count != '0) || !sram_empty || (out_count != '0) || op_ce;

    vba_clock_gate u_gate (
      .clk     (clk),
      .enable  (active || !rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // Staging registers
    always_ff @(posedge gclk) begin
      if (stage_pop) begin
        stage[0] <= stage[1];
      end
      if (stage_push) begin
        stage[stage_push_index[0]] <= land_data;
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        stage_count <= '0;
      end else begin
        stage_count <= stage_push_index + {1'b0, stage_push};
      end
    end

    // SRAM access register
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        op_ce       <= 1'b0;
        op_we       <= 1'b0;
        sram_count  <= '0;
        write_ptr   <= '0;
        read_ptr    <= '0;
        read1_valid <= 1'b0;
        read2_valid <= 1'b0;
      end else begin
        op_ce       <= do_write || do_read;
        op_we       <= do_write;
        sram_count  <= sram_count + {8'd0, do_write} - {8'd0, do_read};
        read1_valid <= do_read;
        read2_valid <= read1_valid;
        if (do_write) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (do_read) begin
          read_ptr <= read_ptr + 1'b1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      op_addr  <= do_write ? write_ptr : read_ptr;
      op_wdata <= stage[0];
    end

    vba_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (op_ce),
      .we      (op_we),
      .addr    (op_addr),
      .wdata   (op_wdata),
      .rdata   (sram_rdata)
    );

    // Head registers
    always_ff @(posedge gclk) begin
      if (pop[slice]) begin
        out_record[0] <= out_record[1];
      end
      if (out_push) begin
        out_record[out_left[0]] <= out_push_record;
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        out_count <= '0;
      end else begin
        out_count <= out_left + {1'b0, out_push};
      end
    end

    assign head_valid[slice]  = (out_count != '0);
    assign head_record[slice] = out_record[0];
    assign fifo_empty[slice]  = !active;

`ifndef SYNTHESIS
    // Checks wait for a first reset, because a simulation may start from any
    // state and the reset input is itself a register.
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    stage_bound : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      stage_push |-> (stage_push_index < 2'd2)
    );
`endif

  end

  // One credit back for every record taken from a FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_credit <= '0;
    end else begin
      rec_credit <= pop;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // m_axis_tready is seen only through ready_q, so a record shown in one
  // cycle is known to have left only in the next. The buffer holds two
  // records, and the port shows the head left after that late pop.
  logic             ready_q;
  logic             shown_q;
  logic [1:0]       buffer_count;
  logic             buffer_head;
  logic [REC_W-1:0] buffer_data [2];
  logic [1:0]       buffer_last;
  logic             taken;
  logic             head_now;
  logic [1:0]       count_now;
  logic             write_index;
  logic             space;
  logic             push;
  logic [REC_W-1:0] push_data;
  logic             push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= m_axis_tready;
      shown_q <= m_axis_tvalid;
    end
  end

  assign taken       = ready_q && shown_q;
  assign head_now    = buffer_head ^ taken;
  assign count_now   = buffer_count - {1'b0, taken};
  assign write_index = head_now ^ count_now[0];
  assign space       = !buffer_count[1] || taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_head  <= 1'b0;
      buffer_last  <= '0;
    end else begin
      buffer_count <= count_now + {1'b0, push};
      buffer_head  <= head_now;
      if (push) begin
        buffer_last[write_index] <= push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_index] <= push_data;
    end
  end

  // No record leaves while the unit is held in reset.
  assign m_axis_tvalid = (count_now != '0) && rst_n;
  assign m_axis_tdata  = buffer_data[head_now];
  assign m_axis_tlast  = buffer_last[head_now];

  // The record that left is the one shown last cycle, at the old head.
  assign eof_sent = taken && buffer_last[buffer_head];

  // ==========================================================================
  // Merge
  // ==========================================================================
  logic [1:0]  last_slice;
  logic [1:0]  chosen;
  logic        found;
  logic [1:0]  candidate;
  logic        eof_push;
  logic [63:0] eof_record;
  logic [63:0] merged;
  logic [1:0]  merged_type;

  always_comb begin
    found     = 1'b0;
    chosen    = '0;
    candidate = '0;
    for (int offset = 1; offset <= SLICES; offset++) begin
      candidate = last_slice + 2'(offset);
      if (!found && head_valid[candidate]) begin
        found  = 1'b1;
        chosen = candidate;
      end
    end
  end

  always_comb begin
    pop = '0;
    if (found && space) begin
      pop[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'(SLICES - 1);
    end else if (found && space) begin
      last_slice <= chosen;
    end
  end

  // Slice number in slot bits [13:12] (record bits [49:48]), frame number in every record
  assign merged_type = head_record[chosen][63:62];

  always_comb begin
    merged        = head_record[chosen];
    merged[59:52] = frame_number[7:0];
    if ((merged_type == REC_HIT) || (merged_type == REC_INSERT)) begin
      merged[49:48] = chosen;
    end
  end

  assign push      = (found && space) || eof_push;
  assign push_data = eof_push ? eof_record : merged;
  assign push_last = eof_push;

  // ==========================================================================
  // Frame counts
  // ==========================================================================
  logic [15:0]             listed_count;
  logic [11:0]             full_count;
  logic [7:0]              band_count;
  logic [SLICES-1:0][LANES-1:0] band_landed;
  logic [SLICES-1:0]       idle_landed;
  logic [$clog2(SLICES*LANES+1)-1:0] band_sum;
  logic [8:0]              band_total;
  logic                    count_listed;
  logic                    count_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_landed <= '0;
      idle_landed <= '0;
    end else begin
      band_landed <= band_drop;
      idle_landed <= slice_idle;
    end
  end

  always_comb begin
    band_sum = '0;
    for (int bit_index = 0; bit_index < SLICES * LANES; bit_index++) begin
      band_sum = band_sum + $bits(band_sum)'(band_landed[bit_index / LANES][bit_index % LANES]);
    end
  end

  assign band_total   = {1'b0, band_count} + 9'(band_sum);
  assign count_listed = found && space && ((merged_type == REC_HIT) || (merged_type == REC_INSERT));
  assign count_full   = found && space && (merged_type == REC_FULL);

  always_ff @(posedge clk) begin
    if (!rst_n || eof_push) begin
      listed_count <= '0;
      full_count   <= '0;
      band_count   <= '0;
    end else begin
      if (count_listed && (listed_count != 16'hffff)) begin
        listed_count <= listed_count + 16'd1;
      end
      if (count_full && (full_count != 12'hfff)) begin
        full_count <= full_count + 12'd1;
      end
      band_count <= band_total[8] ? 8'hff : band_total[7:0];
    end
  end

  // ==========================================================================
  // End of frame
  // ==========================================================================
  // A closed frame is drained after 16 consecutive cycles in which every
  // slice is idle, every top queue is empty and every credit is home.
  logic       eof_pending;
  logic       eof_truncated;
  logic       eof_length_error;
  logic [7:0] eof_discards;
  logic       quiet;
  logic [4:0] quiet_count;

  assign quiet = (&idle_landed) && dispatch_empty && xbar_empty && !config_busy
              && (&fifo_empty) && (rec_credit == '0) && (band_landed == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eof_pending      <= 1'b0;
      eof_truncated    <= 1'b0;
      eof_length_error <= 1'b0;
      eof_discards     <= '0;
    end else if (frame_close) begin
      eof_pending      <= 1'b1;
      eof_truncated    <= close_truncated;
      eof_length_error <= close_length_error;
      eof_discards     <= close_discards;
    end else if (eof_push) begin
      eof_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !eof_pending || !quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != 5'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  assign eof_push   = eof_pending && (quiet_count == 5'(QUIET_CYCLES)) && space && !found;
  assign eof_record = {REC_EOF, eof_truncated, eof_length_error, frame_number,
                       listed_count, full_count, band_count, eof_discards};

endmodule
