// ============================================================================
// tb_records.sv : record FIFOs, merge, field fill and end-of-frame record
// ============================================================================
module tb_records;
  import vba_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic [SLICES-1:0]            rec_valid = '0;
  logic [SLICES-1:0][REC_W-1:0] rec_data = '0;
  logic [SLICES-1:0]            rec_credit;
  logic [SLICES-1:0]            slice_idle = '1;
  logic [SLICES-1:0][LANES-1:0] band_drop = '0;
  logic [15:0]                  frame_number = '0;
  logic                         frame_close = 1'b0;
  logic                         close_truncated = 1'b0;
  logic                         close_length_error = 1'b0;
  logic [7:0]                   close_discards = '0;
  logic                         dispatch_empty = 1'b1;
  logic                         xbar_empty = 1'b1;
  logic                         config_busy = 1'b0;
  logic                         eof_sent;
  logic [REC_W-1:0]             m_axis_tdata;
  logic                         m_axis_tvalid;
  logic                         m_axis_tready = 1'b0;
  logic                         m_axis_tlast;

  always #5 clk = ~clk;

  vba_records dut (.*);

  int          errors = 0;
  int          credits [SLICES];
  int          to_send [SLICES];
  int          send_percent = 50;
  int          ready_percent = 50;
  logic [63:0] expected [SLICES][$];
  int          listed;
  int          full;
  int          bands;
  int          records_out = 0;
  int          eofs = 0;
  bit          eof_seen;
  bit          hold_busy = 0;

  // Port outputs just before m_axis_tready changes, to show that they
  // depend on registers only
  logic [REC_W+1:0] port_before;

  // Slices: records and band drops on the falling edge
  always @(negedge clk) begin
    rec_valid = '0;
    band_drop = '0;
    port_before = {m_axis_tvalid, m_axis_tlast, m_axis_tdata};
    m_axis_tready = $urandom_range(99, 0) < ready_percent;
    if (rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (to_send[slice] > 0 && credits[slice] > 0 && $urandom_range(99, 0) < send_percent) begin
          logic [63:0] record;
          logic [63:0] filled;
          logic [1:0]  kind;
          kind = 2'($urandom_range(2, 0));
          record = {kind, 2'b00, 8'd0, 2'b0, 2'b0, 12'($urandom), 36'({$urandom, $urandom})};
          if (kind == REC_FULL) begin
            record[51:36] = '0;
          end
          filled = record;
          filled[59:52] = frame_number[7:0];
          if (kind != REC_FULL) begin
            filled[49:48] = 2'(slice);
            listed++;
          end else begin
            full++;
          end
          expected[slice].push_back(filled);
          rec_valid[slice] = 1'b1;
          rec_data[slice] = record;
          credits[slice]--;
          to_send[slice]--;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (to_send[slice] > 0 && $urandom_range(99, 0) < 2) begin
            band_drop[slice][lane] = 1'b1;
            bands++;
          end
        end
        slice_idle[slice] = (to_send[slice] == 0) && !(hold_busy && slice == 2);
      end
    end
  end

  // Stream rules: tvalid low in reset, a record once shown is held until
  // taken, and the outputs do not follow tready within a cycle
  logic [REC_W+1:0] port_held;
  bit               port_waiting = 0;
  bit               rst_n_before;

  always @(posedge clk) begin
    if (!rst_n && m_axis_tvalid) begin
      $error("m_axis_tvalid high while the record unit is in reset");
      errors++;
    end
    if (rst_n && rst_n_before && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== port_before) begin
      $error("record port changed with m_axis_tready in one cycle");
      errors++;
    end
    if (rst_n && port_waiting && {m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== port_held) begin
      $error("record %h withdrawn or changed before it was taken", port_held[REC_W-1:0]);
      errors++;
    end
    port_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
    port_held    = {m_axis_tvalid, m_axis_tlast, m_axis_tdata};
  end

  always @(negedge clk) begin
    rst_n_before = rst_n;
    if (!rst_n && m_axis_tvalid) begin
      $error("m_axis_tvalid high while the record unit is in reset");
      errors++;
    end
  end

  // Output and credit monitor
  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (rec_credit[slice]) begin
          credits[slice]++;
          if (credits[slice] > REC_FIFO_DEPTH) begin
            $error("slice %0d credit above the FIFO depth", slice);
            errors++;
          end
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tlast) begin
          logic [63:0] eof;
          eof = {REC_EOF, close_truncated, close_length_error, frame_number,
                 16'(listed), 12'(full), 8'(bands > 255 ? 255 : bands), close_discards};
          for (int slice = 0; slice < SLICES; slice++) begin
            if (expected[slice].size() != 0) begin
              $error("end of frame before %0d records of slice %0d", expected[slice].size(), slice);
              errors++;
            end
          end
          if (m_axis_tdata !== eof) begin
            $error("end of frame %h, expected %h", m_axis_tdata, eof);
            errors++;
          end
          eof_seen = 1;
          eofs++;
        end else begin
          int slice;
          slice = -1;
          for (int s = 0; s < SLICES; s++) begin
            if (expected[s].size() != 0 && expected[s][0] === m_axis_tdata) begin
              slice = s;
            end
          end
          if (slice < 0) begin
            $error("record %h matches no slice's next record", m_axis_tdata);
            errors++;
          end else begin
            void'(expected[slice].pop_front());
          end
          records_out++;
        end
      end
    end
  end

  task automatic frame(int records_per_slice, bit truncated, bit length_error, int discards,
                       bit measure = 0);
    int wait_cycles;
    listed = 0;
    full = 0;
    bands = 0;
    eof_seen = 0;
    frame_number = 16'($urandom);
    for (int slice = 0; slice < SLICES; slice++) begin
      to_send[slice] = records_per_slice + $urandom_range(records_per_slice, 0);
    end
    if (measure) begin
      int ready_before;
      int records_before;
      ready_before  = ready_percent;
      ready_percent = 0;
      wait_cycles   = 0;
      while (to_send[0] + to_send[1] + to_send[2] + to_send[3] != 0 && wait_cycles < 2000) begin
        @(posedge clk);
        wait_cycles++;
      end
      repeat (30) @(posedge clk);
      ready_percent  = 100;
      records_before = records_out;
      repeat (400) @(posedge clk);
      if (records_out - records_before < 398) begin
        $error("%0d records in 400 cycles with tready held high", records_out - records_before);
        errors++;
      end
      ready_percent = ready_before;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    frame_close        = 1'b1;
    close_truncated    = truncated;
    close_length_error = length_error;
    close_discards     = 8'(discards);
    @(negedge clk);
    frame_close = 1'b0;
    wait_cycles = 0;
    while (!eof_seen && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!eof_seen) begin
      $error("no end of frame");
      errors++;
    end
    @(posedge clk);
    @(posedge clk);
  endtask

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      credits[slice] = REC_FIFO_DEPTH;
      to_send[slice] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    frame(10, 0, 0, 0);
    frame(300, 1, 0, 7);
    send_percent = 100;
    ready_percent = 15;
    frame(700, 0, 1, 255);
    send_percent = 30;
    ready_percent = 100;
    frame(200, 1, 1, 3);
    frame(0, 0, 0, 0);

    // The end of frame waits for each drain condition in turn
    for (int condition = 0; condition < 4; condition++) begin
      @(negedge clk);
      dispatch_empty = (condition != 0);
      xbar_empty     = (condition != 1);
      config_busy    = (condition == 2);
      hold_busy      = (condition == 3);
      frame_close    = 1'b1;
      @(negedge clk);
      frame_close = 1'b0;
      repeat (100) @(posedge clk);
      if (eofs != 5 + condition) begin
        $error("end of frame sent while drain condition %0d was unmet", condition);
        errors++;
      end
      @(negedge clk);
      dispatch_empty = 1'b1;
      xbar_empty     = 1'b1;
      config_busy    = 1'b0;
      hold_busy      = 1'b0;
      repeat (40) @(posedge clk);
      if (eofs != 6 + condition) begin
        $error("end of frame missing after the drain");
        errors++;
      end
    end

    // One record per cycle from full FIFOs
    frame(120, 0, 0, 1, 1);

    // Reset with records in the FIFOs and the output buffer and the port
    // stalled. Nothing shown before the reset may leave after it.
    for (int pulse = 0; pulse < 3; pulse++) begin
      int length;
      int eofs_before;
      length        = (pulse == 0) ? 1 : (pulse == 1) ? 2 : 20;
      send_percent  = 100;
      ready_percent = 0;
      frame_number  = 16'($urandom);
      for (int slice = 0; slice < SLICES; slice++) begin
        to_send[slice] = 30;
      end
      repeat (60) @(posedge clk);
      if (!m_axis_tvalid) begin
        $error("no record waiting before the reset");
        errors++;
      end
      @(negedge clk);
      frame_close = 1'b1;
      @(negedge clk);
      frame_close = 1'b0;
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        to_send[slice] = 0;
      end
      repeat (length) @(posedge clk);
      #1;
      rst_n = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        expected[slice].delete();
        credits[slice] = REC_FIFO_DEPTH;
      end
      ready_percent = 100;
      eofs_before   = eofs;
      repeat (100) @(posedge clk);
      if (eofs != eofs_before) begin
        $error("end of frame of a frame closed before the reset");
        errors++;
      end
      frame(20, 0, 0, 0);
    end

    // An end of frame shown but not taken when the reset comes
    begin
      int wait_cycles;
      ready_percent = 0;
      listed        = 0;
      full          = 0;
      bands         = 0;
      @(negedge clk);
      frame_close = 1'b1;
      @(negedge clk);
      frame_close = 1'b0;
      wait_cycles = 0;
      while (!(m_axis_tvalid && m_axis_tlast) && wait_cycles < 200) begin
        @(posedge clk);
        wait_cycles++;
      end
      if (!(m_axis_tvalid && m_axis_tlast)) begin
        $error("end of frame not shown");
        errors++;
      end
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (10) begin
        @(posedge clk);
        if (m_axis_tvalid || m_axis_tlast) begin
          $error("m_axis_tvalid %0d, m_axis_tlast %0d after the reset", m_axis_tvalid, m_axis_tlast);
          errors++;
        end
      end
      ready_percent = 100;
      frame(20, 0, 0, 0);
    end

    $display("records %0d, end-of-frame records %0d", records_out, eofs);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_records: %0d errors", errors);
    end
    $display("PASS tb_records");
    $finish;
  end

  // Every end of frame leaves with eof_sent a cycle later
  always @(posedge clk) begin
    if (rst_n && eof_sent && !$past(m_axis_tvalid && m_axis_tready && m_axis_tlast)) begin
      $error("eof_sent without an end-of-frame transfer");
      errors++;
    end
  end

endmodule
