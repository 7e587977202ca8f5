// ============================================================================
// vba_intake.sv : stream slave, intake FIFO and packet parser
// ============================================================================
module vba_intake
  import vba_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Stream slave
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  // Head beat
  output logic [127:0] head_data,

  // Configuration beats
  output logic         cfg_beat_valid,
  output logic [2:0]   cfg_beat_index,
  output logic         cfg_accept,
  input  logic [7:0]   width_beats,
  input  logic [10:0]  height,
  input  logic         size_valid,
  input  logic         frame_start,

  // Depth beats
  output logic         depth_valid,
  input  logic         depth_ready,

  // Frame events
  output logic         frame_close,
  output logic         close_truncated,
  output logic         close_length_error,
  output logic [7:0]   close_discards,
  input  logic         eof_sent
);

  localparam int BEAT_W     = 130;
  localparam int FIFO_DEPTH = 256;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic              ready_q;
  logic              offered_q;
  logic              shown_ready_q;
  logic              in_valid;
  logic [127:0]      in_data;
  logic              in_last;
  logic              in_user;
  logic [BEAT_W-1:0] in_beat;

  // No beat completes while the intake is held in reset.
  assign s_axis_tready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
  end

  // The handshake is formed after both sides are registered, so
  // s_axis_tvalid meets no gate before its flip-flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered_q     <= 1'b0;
      shown_ready_q <= 1'b0;
    end else begin
      offered_q     <= s_axis_tvalid;
      shown_ready_q <= s_axis_tready;
    end
  end

  assign in_valid = offered_q && shown_ready_q;
  assign in_beat  = {in_user, in_last, in_data};

  // ==========================================================================
  // FIFO state
  // ==========================================================================
  // The staging and head buffers hold two beats each but have three entries,
  // used as rings. The entry under a write pointer is then always free, so a
  // beat is written there whether or not it is kept, and the wide registers
  // load without waiting for pop, which comes late from the parser and the
  // dispatch. Only pointers and counts wait for it.
  logic [BEAT_W-1:0] stage [3];
  logic [2:0]        stage_read;
  logic [2:0]        stage_write;
  logic [BEAT_W-1:0] stage_head;
  logic [1:0]        stage_count;
  logic [8:0]        sram_count;
  logic [7:0]        write_ptr;
  logic [7:0]        read_ptr;
  logic              op_ce;
  logic              op_we;
  logic [7:0]        op_addr;
  logic [127:0]      op_wdata;
  logic [1:0]        side_mem [FIFO_DEPTH];
  logic [1:0]        side_group [16];
  logic              read1_valid;
  logic              read2_valid;
  logic [1:0]        read2_side;
  logic [127:0]      sram_rdata;
  logic [BEAT_W-1:0] out_beat [3];
  logic [2:0]        out_read;
  logic [2:0]        out_write;
  logic [BEAT_W-1:0] out_head;
  logic [1:0]        out_count;
  logic [8:0]        fill;

  logic              pop;
  logic [1:0]        out_left;
  logic [1:0]        in_flight;
  logic              sram_empty;
  logic              bypass;
  logic              bypass_stage;
  logic              bypass_input;
  logic              write_urgent;
  logic              read_wanted;
  logic              do_read;
  logic              do_write;
  logic              stage_pop;
  logic              stage_push;
  logic              out_push;
  logic [BEAT_W-1:0] out_push_beat;
  logic [8:0]        fill_kept;
  logic              sram_mode;

  function automatic logic [2:0] next_entry(logic [2:0] entry);
    return {entry[1:0], entry[2]};
  endfunction

  function automatic logic [BEAT_W-1:0] entry_of(logic [BEAT_W-1:0] entries [3], logic [2:0] entry);
    return ({BEAT_W{entry[0]}} & entries[0]) | ({BEAT_W{entry[1]}} & entries[1])
         | ({BEAT_W{entry[2]}} & entries[2]);
  endfunction

  // ==========================================================================
  // FIFO control
  // ==========================================================================
  assign stage_head   = entry_of(stage, stage_read);
  assign out_head     = entry_of(out_beat, out_read);

  assign out_left     = out_count - {1'b0, pop};
  assign in_flight    = {1'b0, read1_valid} + {1'b0, read2_valid};
  assign sram_empty   = (sram_count == '0) && !read1_valid && !read2_valid;

  assign bypass       = sram_empty && (out_left != 2'd2) && ((stage_count != '0) || in_valid);
  assign bypass_stage = bypass && (stage_count != '0);
  assign bypass_input = bypass && (stage_count == '0);

  assign write_urgent = (stage_count == 2'd2);
  assign read_wanted  = (sram_count != '0) && (({1'b0, out_left} + {1'b0, in_flight}) < 3'd2);
  assign do_write     = (stage_count != '0) && !bypass_stage && (write_urgent || !read_wanted);
  assign do_read      = read_wanted && !do_write;

  assign stage_pop    = bypass_stage || do_write;
  assign stage_push   = in_valid && !bypass_input;

  assign out_push      = read2_valid || bypass;
  assign out_push_beat = read2_valid ? {read2_side, sram_rdata}
                       : (stage_count != '0) ? stage_head : in_beat;

  // Staging registers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (in_valid && stage_write[entry]) begin
        stage[entry] <= in_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_read  <= 3'b001;
      stage_write <= 3'b001;
    end else begin
      stage_count <= stage_count - {1'b0, stage_pop} + {1'b0, stage_push};
      if (stage_pop) begin
        stage_read <= next_entry(stage_read);
      end
      if (stage_push) begin
        stage_write <= next_entry(stage_write);
      end
    end
  end

  // SRAM access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce      <= 1'b0;
      op_we      <= 1'b0;
      sram_count <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
    end else begin
      op_ce      <= do_write || do_read;
      op_we      <= do_write;
      sram_count <= sram_count + {8'd0, do_write} - {8'd0, do_read};
      if (do_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (do_read) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_addr  <= do_write ? write_ptr : read_ptr;
    op_wdata <= stage_head[127:0];
  end

  // Packet marks beside the SRAM. The row under write_ptr is free whenever a
  // beat is staged, so it is written then, kept or not. A read picks one mark
  // of each group of 16 rows in its first cycle and the group in its second.
  always_ff @(posedge clk) begin
    if (stage_count != '0) begin
      side_mem[write_ptr] <= stage_head[129:128];
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      side_group[group] <= side_mem[{4'(group), read_ptr[3:0]}];
    end
    read2_side <= side_group[op_addr[7:4]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= do_read;
      read2_valid <= read1_valid;
    end
  end

  vba_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (op_ce),
    .we      (op_we),
    .addr    (op_addr),
    .wdata   (op_wdata),
    .rdata   (sram_rdata)
  );

  // Head registers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (out_write[entry]) begin
        out_beat[entry] <= out_push_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_read  <= 3'b001;
      out_write <= 3'b001;
    end else begin
      out_count <= out_left + {1'b0, out_push};
      if (pop) begin
        out_read <= next_entry(out_read);
      end
      if (out_push) begin
        out_write <= next_entry(out_write);
      end
    end
  end

  // Ready
  // The beat that may land in the next cycle is counted in advance, so the
  // port never needs to see an internal stall. While beats pass through the
  // SRAM, accepting at most every other cycle leaves it time for reads. Both
  // sums are formed before pop is known, which then only selects.
  assign fill_kept = fill + {8'd0, in_valid};
  assign sram_mode = (sram_count != '0) || (stage_count != '0) || read1_valid || read2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill    <= '0;
      ready_q <= 1'b0;
    end else begin
      fill    <= pop ? fill_kept - 9'd1 : fill_kept;
      ready_q <= (pop ? ({1'b0, fill_kept} + {9'd0, ready_q} <= 10'(FIFO_DEPTH))
                      : ({1'b0, fill_kept} + {9'd0, ready_q} <  10'(FIFO_DEPTH)))
                 && !(sram_mode && in_valid);
    end
  end

  // ==========================================================================
  // Packet parser
  // ==========================================================================
  localparam logic [1:0] MODE_CONFIG  = 2'd0;
  localparam logic [1:0] MODE_DEPTH   = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  logic        head_valid;
  logic        head_last;
  logic        head_user;
  logic        packet_start;
  logic [1:0]  mode;
  logic        frame_open;
  logic        frame_started;
  logic        frame_busy;
  logic        frame_error;
  logic [7:0]  frame_discards;
  logic [7:0]  pending_discards;
  logic        pending_error;
  logic [2:0]  cfg_count;
  logic [7:0]  column;
  logic [10:0] row;

  logic [1:0]  beat_mode;
  logic        start_config;
  logic        start_depth;
  logic        start_discard;
  logic        truncate;
  logic        config_beat;
  logic        depth_beat;
  logic        expected;
  logic        final_position;
  logic        row_end;
  logic        depth_end;
  logic        config_end;
  logic        config_good;

  assign head_valid = (out_count != '0);
  assign head_last  = out_head[128];
  assign head_user  = out_head[129];
  assign head_data  = out_head[127:0];

  // First beat of a packet
  assign truncate      = head_valid && packet_start && head_user && frame_open;
  assign start_config  = head_valid && packet_start && head_user && !frame_open && !frame_busy;
  assign start_depth   = head_valid && packet_start && !head_user && frame_open && frame_started;
  assign start_discard = head_valid && packet_start && !head_user && !frame_open;

  always_comb begin
    beat_mode = mode;
    if (start_config) begin
      beat_mode = MODE_CONFIG;
    end else if (start_depth) begin
      beat_mode = MODE_DEPTH;
    end else if (start_discard) begin
      beat_mode = MODE_DISCARD;
    end
  end

  // Beat routing
  assign config_beat    = head_valid && (start_config || (!packet_start && (mode == MODE_CONFIG)));
  assign depth_beat     = head_valid && (start_depth || (!packet_start && (mode == MODE_DEPTH)));
  assign row_end        = (column == width_beats - 8'd1);
  assign final_position = expected && row_end && (row == height - 11'd1);

  assign depth_valid = depth_beat && expected;

  always_comb begin
    pop = 1'b0;
    if (config_beat) begin
      pop = 1'b1;
    end else if (depth_beat) begin
      pop = depth_ready || !expected;
    end else if (start_discard || (head_valid && !packet_start && (mode == MODE_DISCARD))) begin
      pop = 1'b1;
    end
  end

  assign cfg_beat_valid = config_beat;
  assign cfg_beat_index = packet_start ? 3'd0 : cfg_count;
  assign config_end     = config_beat && head_last;
  assign config_good    = config_end && (cfg_beat_index == 3'd4);
  assign cfg_accept     = config_good;
  assign depth_end      = depth_beat && pop && head_last;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_start <= 1'b1;
      mode         <= MODE_DISCARD;
      cfg_count    <= '0;
    end else begin
      if (pop) begin
        packet_start <= head_last;
        mode         <= beat_mode;
      end
      // A packet whose first beat failed the size test counts on from 7, so
      // it ends as one of wrong length and its later beats load nothing.
      if (!packet_start && (cfg_count != 3'd0) && !size_valid) begin
        cfg_count <= 3'd7;
      end else if (config_beat && (cfg_beat_index != 3'd7)) begin
        cfg_count <= cfg_beat_index + 3'd1;
      end
    end
  end

  // Frame position
  // Whether the frame expects more beats is kept in a register, since pop
  // waits for it. It follows the next row and the height as it stands;
  // height changes only on the first beat of a configuration packet, at
  // least four cycles before the accept that starts a frame.
  logic [10:0] row_next;

  always_comb begin
    row_next = row;
    if (cfg_accept) begin
      row_next = '0;
    end else if (depth_beat && pop && expected && row_end) begin
      row_next = row + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else begin
      row <= row_next;
      if (cfg_accept) begin
        column <= '0;
      end else if (depth_beat && pop && expected) begin
        column <= row_end ? 8'd0 : column + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expected <= (rst_n ? row_next : 11'd0) != height;
  end

  // Frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      frame_started    <= 1'b0;
      frame_busy       <= 1'b0;
      frame_error      <= 1'b0;
      frame_discards   <= '0;
      pending_discards <= '0;
      pending_error    <= 1'b0;
    end else begin
      if (cfg_accept) begin
        frame_open       <= 1'b1;
        frame_started    <= 1'b0;
        frame_busy       <= 1'b1;
        frame_error      <= pending_error;
        frame_discards   <= pending_discards;
        pending_discards <= '0;
        pending_error    <= 1'b0;
      end else begin
        if (frame_start) begin
          frame_started <= 1'b1;
        end
        if (truncate || depth_end) begin
          frame_open    <= 1'b0;
          frame_started <= 1'b0;
        end
        if (eof_sent) begin
          frame_busy <= 1'b0;
        end
        if (depth_beat && pop && !(head_last && final_position) && (head_last || !expected)) begin
          frame_error <= 1'b1;
        end
        if (start_discard && pop && (pending_discards != 8'hff)) begin
          pending_discards <= pending_discards + 8'd1;
        end
        if (config_end && !config_good) begin
          pending_error <= 1'b1;
        end
      end
    end
  end

  // Close event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_close        <= 1'b0;
      close_truncated    <= 1'b0;
      close_length_error <= 1'b0;
      close_discards     <= '0;
    end else begin
      frame_close <= truncate || depth_end;
      if (truncate || depth_end) begin
        close_truncated    <= truncate;
        close_length_error <= frame_error || (depth_end && !final_position);
        close_discards     <= frame_discards;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks wait for a first reset, because a simulation may start from any
  // state and the reset input is itself a register.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The registered expected equals the compare it replaces whenever a depth
  // beat is at the head, height changes included.
  expected_current : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    depth_beat |-> (expected == (row != height))
  ) else $error("expected %0d with row %0d and height %0d", expected, row, height);
`endif

endmodule
