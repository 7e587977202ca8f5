// ============================================================================
// tb_intake.sv : intake FIFO, packet parsing, length and ordering rules
// ============================================================================
module tb_intake;
  import vba_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic [127:0] head_data;
  logic         cfg_beat_valid;
  logic [2:0]   cfg_beat_index;
  logic         cfg_accept;
  logic [7:0]   width_beats = 8'd1;
  logic [10:0]  height = 11'd1;
  logic [2:0]   width_low = 3'd0;
  logic         size_valid;
  logic         frame_start = 1'b0;
  logic         depth_valid;
  logic         depth_ready = 1'b0;
  logic         frame_close;
  logic         close_truncated;
  logic         close_length_error;
  logic [7:0]   close_discards;
  logic         eof_sent = 1'b0;

  always #5 clk = ~clk;

  // The configuration unit's size test, on the sizes that this bench stores
  assign size_valid = (width_low == 3'd0) && (width_beats != 8'd0) && (height != 11'd0);

  vba_intake dut (.*);

  // ==========================================================================
  // Stimulus and reference
  // ==========================================================================
  typedef struct {
    bit          is_config;
    int          beats;
  } packet_t;

  typedef struct {
    bit          truncated;
    bit          length_error;
    int          discards;
  } close_t;

  logic [129:0] stream [$];
  logic [127:0] expect_depth [$];
  close_t       expect_close [$];
  int           expect_accepts = 0;
  int           errors = 0;
  int           seed;
  int           packets;
  int           stall_percent;
  int           ready_percent;

  // Reference state
  bit  model_open = 0;
  int  model_width = 1;
  int  model_height = 1;
  int  pending_discards = 0;
  bit  pending_error = 0;
  bit  frame_error = 0;
  int  frame_discards = 0;

  function automatic logic [127:0] config_beat(int packet, int index, int width_beats_value, int height_value);
    logic [127:0] beat;
    beat = {$urandom, $urandom, $urandom, $urandom};
    if (index == 0) begin
      beat[31:0]  = 32'(packet);
      beat[63:32] = {5'd0, 11'(height_value), 5'd0, 11'(width_beats_value * 8)};
    end
    return beat;
  endfunction

  function automatic void add_packet(packet_t p, int packet, int force_width = 0, int force_height = 0);
    int w;
    int h;
    w = (force_width != 0) ? force_width : 1 + $urandom_range(3, 0);
    h = (force_height != 0) ? force_height : 1 + $urandom_range(3, 0);
    if ($test$plusargs("verbose")) begin
      $display("packet %0d: config=%0d beats=%0d open=%0d size=%0dx%0d", packet, p.is_config, p.beats, model_open, model_width, model_height);
    end
    for (int i = 0; i < p.beats; i++) begin
      logic [127:0] data;
      if (p.is_config) begin
        data = config_beat(packet, i, w, h);
      end else begin
        data = {32'hdeadbeef, 32'(packet), 32'(i), $urandom};
      end
      stream.push_back({(i == 0) ? p.is_config : 1'($urandom), (i == p.beats - 1), data});
      if (!p.is_config && model_open && i < model_width * model_height) begin
        expect_depth.push_back(data);
      end
    end
    if (p.is_config) begin
      if (model_open) begin
        expect_close.push_back('{1, frame_error, frame_discards});
        if ($test$plusargs("verbose")) begin
          $display("  expect close t=1 e=%0d d=%0d", frame_error, frame_discards);
        end
        model_open = 0;
      end
      if (p.beats == 5) begin
        model_open       = 1;
        model_width      = w;
        model_height     = h;
        frame_error      = pending_error;
        frame_discards   = pending_discards;
        pending_error    = 0;
        pending_discards = 0;
        expect_accepts++;
      end else begin
        pending_error = 1;
      end
    end else if (model_open) begin
      expect_close.push_back('{0, frame_error || (p.beats != model_width * model_height), frame_discards});
      model_open = 0;
    end else if (pending_discards < 255) begin
      pending_discards++;
    end
  endfunction

  // ==========================================================================
  // Configuration and record side models
  // ==========================================================================
  int  accepts_seen = 0;
  bit  frame_pending = 0;
  bit  closed_waiting = 0;
  int  start_delay = -1;
  int  eof_delay = -1;

  always @(posedge clk) begin
    frame_start <= 1'b0;
    eof_sent    <= 1'b0;
    if (rst_n) begin
      if (cfg_beat_valid && frame_pending) begin
        $error("configuration beat taken before the previous end of frame was sent");
        errors++;
      end
      if (cfg_beat_valid && cfg_beat_index == 3'd0) begin
        width_beats <= head_data[42:35];
        width_low   <= head_data[34:32];
        height      <= head_data[58:48];
      end
      if (cfg_accept) begin
        accepts_seen++;
        frame_pending <= 1'b1;
        start_delay   = 2 + $urandom_range(39, 0);
      end
      if (start_delay == 0) begin
        frame_start <= 1'b1;
      end
      if (start_delay >= 0) begin
        start_delay--;
      end
      if (frame_close) begin
        close_t c;
        if (expect_close.size() == 0) begin
          $error("unexpected frame close");
          errors++;
        end else begin
          c = expect_close.pop_front();
          if (c.truncated != close_truncated || c.length_error != close_length_error || 8'(c.discards) != close_discards) begin
            $error("close flags: got t=%0d e=%0d d=%0d expected t=%0d e=%0d d=%0d",
                   close_truncated, close_length_error, close_discards, c.truncated, c.length_error, c.discards);
            errors++;
          end
        end
        eof_delay = 1 + $urandom_range(29, 0);
      end
      if (eof_delay == 0) begin
        eof_sent      <= 1'b1;
        frame_pending <= 1'b0;
      end
      if (eof_delay >= 0) begin
        eof_delay--;
      end
    end
  end

  // Depth side
  int depth_seen = 0;

  always @(posedge clk) begin
    if (rst_n && depth_valid && depth_ready) begin
      if (expect_depth.size() == 0) begin
        $error("unexpected depth beat %h", head_data);
        errors++;
      end else begin
        logic [127:0] e;
        e = expect_depth.pop_front();
        if (e !== head_data) begin
          $error("depth beat %0d: got %h expected %h", depth_seen, head_data, e);
          errors++;
        end
      end
      depth_seen++;
    end
    depth_ready <= $urandom_range(99, 0) < ready_percent;
  end

  always @(posedge clk) begin
    if ($test$plusargs("trace") && rst_n) begin
      if (cfg_accept) $display("%0t accept", $time);
      if (cfg_beat_valid) $display("%0t cfg beat %0d last=%0d", $time, cfg_beat_index, dut.head_last);
      if (frame_close) $display("%0t close t=%0d e=%0d d=%0d", $time, close_truncated, close_length_error, close_discards);
      if (dut.pop && dut.packet_start) $display("%0t packet start user=%0d last=%0d open=%0d pend=%0d", $time, dut.head_user, dut.head_last, dut.frame_open, dut.pending_discards);
    end
  end

  always @(posedge clk) begin
    if ($test$plusargs("trace2")) $display("%0t rst_n=%0d ready_q=%0d tready=%0d", $time, rst_n, dut.ready_q, s_axis_tready);
  end

  // Reset gating of the port
  always @(posedge clk) begin
    if (!rst_n && s_axis_tready) begin
      $error("tready high in reset");
      errors++;
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================
  task automatic drive_stream();
    while (stream.size() > 0) begin
      logic [129:0] beat;
      beat = stream.pop_front();
      // Inputs change on the falling edge; tready is sampled there, as it
      // only changes on the rising edge.
      @(negedge clk);
      while ($urandom_range(99, 0) < stall_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = beat[129];
      s_axis_tlast  = beat[128];
      s_axis_tdata  = beat[127:0];
      while (!s_axis_tready) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  int accepted_beats = 0;
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accepted_beats++;
    end
  end

  // Throughput with a free consumer and an always-valid source
  task automatic throughput_check();
    int start_cycle;
    int cycles;
    int first_seen;
    packet_t p;
    stall_percent = 0;
    ready_percent = 100;
    // Through the bypass: the frame has started before the first beat
    p = '{1, 5};
    add_packet(p, 9000, 4, 128);
    drive_stream();
    wait (frame_start);
    repeat (2) @(posedge clk);
    p = '{0, 512};
    add_packet(p, 9001);
    first_seen = depth_seen;
    fork
      drive_stream();
    join_none
    wait (depth_seen == first_seen + 1);
    start_cycle = $time;
    wait (depth_seen == first_seen + 512);
    cycles = ($time - start_cycle) / 10;
    $display("bypass throughput: 511 beats in %0d cycles", cycles);
    if (cycles > 520) begin
      $error("bypass throughput too low");
      errors++;
    end
    wait (eof_sent);
    @(posedge clk);

    // Through the SRAM: the beats queue while the set-up runs
    p = '{1, 5};
    add_packet(p, 9002, 4, 128);
    p = '{0, 512};
    add_packet(p, 9003);
    first_seen = depth_seen;
    start_cycle = $time;
    fork
      drive_stream();
    join_none
    wait (depth_seen == first_seen + 512);
    cycles = ($time - start_cycle) / 10;
    $display("queued throughput: 517 beats in %0d cycles", cycles);
    if (cycles > 1100) begin
      $error("queued throughput below one beat in two cycles");
      errors++;
    end
    wait (eof_sent);
    @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("packets=%d", packets)) begin
      packets = 400;
    end
    stall_percent = 30;
    ready_percent = 20;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Random packet mix
    for (int n = 0; n < packets; n++) begin
      packet_t p;
      int kind;
      kind = $urandom_range(9, 0);
      if (kind < 4) begin
        p = '{1, 5};
      end else if (kind == 4) begin
        p = '{1, 1 + $urandom_range(7, 0)};
      end else if (kind < 8) begin
        p = '{0, model_open ? model_width * model_height : 1 + $urandom_range(5, 0)};
      end else begin
        p = '{0, 1 + $urandom_range(19, 0)};
      end
      add_packet(p, n);
    end
    drive_stream();
    repeat (3000) @(posedge clk);
    if (expect_depth.size() != 0 || expect_close.size() != 0 || accepts_seen != expect_accepts) begin
      $error("left over: %0d depth beats, %0d closes; accepts %0d of %0d",
             expect_depth.size(), expect_close.size(), accepts_seen, expect_accepts);
      errors++;
    end

    // Close any frame left open, then measure bypass throughput
    if (model_open) begin
      packet_t p;
      p = '{0, model_width * model_height};
      add_packet(p, 8999);
      drive_stream();
      wait (eof_sent);
    end
    throughput_check();

    // Reset in mid-burst with tvalid held
    stall_percent = 0;
    ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      stream.push_back({1'b0, 1'b0, 128'(i)});
    end
    fork
      drive_stream();
    join_none
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    if (s_axis_tready) begin
      $error("tready high in the first cycle after reset (ready_q=%0d rst_n=%0d t=%0t)", dut.ready_q, rst_n, $time);
      errors++;
    end
    disable fork;
    s_axis_tvalid = 1'b0;
    repeat (5) @(posedge clk);

    $display("accepted beats %0d, depth beats checked %0d, accepts %0d", accepted_beats, depth_seen, accepts_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_intake: %0d errors", errors);
    end
    $display("PASS tb_intake");
    $finish;
  end

endmodule
