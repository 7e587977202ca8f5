// ============================================================================
// vba_tb.sv : self-checking testbench of vba_top
// ============================================================================
module vba_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================
  localparam int LANES_PER_SLICE = vba_pkg::LANES;
  localparam int LANE_GROUPS     = 4 * LANES_PER_SLICE;

  localparam int STIM_DEPTH    = 16384;
  localparam int EXPECT_DEPTH  = 65536;
  localparam int MAX_FRAMES    = 256;
  localparam int INITIAL_RESET = 24;
  localparam int MAX_CYCLES    = 2000000;
  localparam int STALL_LIMIT   = 20000;
  localparam int TAIL_CYCLES   = 300;

  // Counted from the first edge that samples rst_n low, the units are in
  // reset from edge 4 on, which the bench sees one edge later. A beat of the
  // next segment is offered no earlier than RESET_HOLD cycles after the fall,
  // because a beat taken before the reset acts is lost with it.
  localparam int RESET_REACH = 5;
  localparam int RESET_HOLD  = 12;

  // Cycles from the rise of rst_n to the first s_axis_tready. The power-on
  // reset measures it and every later reset must match it exactly. It can be
  // no less than the two synchronizer stages, the 16-cycle stretch and the
  // two cycles from the end of reset to s_axis_tready.
  localparam int RELEASE_MIN = 20;

  // Cycles from the taking of a lone depth beat to its first record, with
  // the design idle and its non-zero pixel in position 0. Each later
  // position adds one cycle, since a lane takes one pixel per cycle.
  localparam int LONE_BEAT_LATENCY = 38;

  // Hash constants of the specification
  localparam logic [31:0] PRIME_X = 32'h9E3779B1;
  localparam logic [31:0] PRIME_Y = 32'h85EBCA77;
  localparam logic [31:0] PRIME_Z = 32'hC2B2AE3D;

  // Record types
  localparam logic [1:0] HIT    = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] FULL   = 2'd2;
  localparam logic [1:0] EOF    = 2'd3;

  // Stimulus and expected line kinds
  localparam logic [3:0] STIM_BEAT     = 4'h0;
  localparam logic [3:0] STIM_WAIT     = 4'h1;
  localparam logic [3:0] STIM_RESET    = 4'h2;
  localparam logic [3:0] STIM_PROBE    = 4'h3;
  localparam logic [3:0] STIM_END      = 4'hF;
  localparam logic [3:0] EXPECT_FRAME  = 4'h1;
  localparam logic [3:0] EXPECT_TOTALS = 4'h2;
  localparam logic [3:0] EXPECT_KEY    = 4'h3;
  localparam logic [3:0] EXPECT_FIGURE = 4'h4;
  localparam logic [3:0] EXPECT_END    = 4'hF;
  localparam logic [3:0] UNLOADED      = 4'hE;

  // Model figures
  localparam int FIGURE_PIXELS      = 0;
  localparam int FIGURE_WALKED_KEYS = 1;
  localparam int FIGURE_BANDS       = 2;
  localparam int FIGURE_LISTED      = 3;
  localparam int FIGURE_SENT_L1     = 4;
  localparam int FIGURE_COUNT       = 7;

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic [127:0] s_tdata  = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tlast  = 1'b0;
  logic         s_tuser  = 1'b0;
  logic         s_tready;
  logic [63:0]  m_tdata;
  logic         m_tvalid;
  logic         m_tready = 1'b0;
  logic         m_tlast;
  logic [15:0]  scan_out;
  logic         armed    = 1'b0;
  logic         reset_window = 1'b1;

  vba_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .s_axis_tlast  (s_tlast),
    .s_axis_tuser  (s_tuser),
    .m_axis_tdata  (m_tdata),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready),
    .m_axis_tlast  (m_tlast),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Stream rules
  int intake_rule_errors;
  int record_rule_errors;

  vba_tb_stream_check u_intake_rules (
    .clk       (clk),
    .quiet     (reset_window),
    .armed     (armed),
    .is_master (1'b0),
    .valid     (s_tvalid),
    .ready     (s_tready),
    .payload   ({s_tuser, s_tlast, s_tdata}),
    .errors    (intake_rule_errors)
  );

  vba_tb_stream_check u_record_rules (
    .clk       (clk),
    .quiet     (reset_window),
    .armed     (armed),
    .is_master (1'b1),
    .valid     (m_tvalid),
    .ready     (m_tready),
    .payload   ({1'b0, m_tlast, 64'h0, m_tdata}),
    .errors    (record_rule_errors)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name;
  int    seed;
  int    gap_pct;
  int    ready_low_pct;
  bit    long_stalls;
  real   period_ns;

  logic [143:0] stim_mem   [STIM_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];

  int        frame_line [MAX_FRAMES];
  int        frame_count;
  longint    model_figure [FIGURE_COUNT];
  int        errors;

  int print_limit = 60;

  task automatic fail(string message);
    errors++;
    if (errors <= print_limit) begin
      $display("%0t ERROR %s", $time, message);
    end else if (errors == print_limit + 1) begin
      $display("%0t ERROR further errors are counted but not printed", $time);
    end
  endtask

  initial begin
    errors = 0;
    frame_count = 0;
    for (int i = 0; i < FIGURE_COUNT; i++) begin
      model_figure[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "missing";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end

    // Defaults per run
    gap_pct       = 25;
    ready_low_pct = 30;
    long_stalls   = 1'b0;
    if (test_name == "workload") begin
      gap_pct       = 0;
      ready_low_pct = 0;
    end
    if (test_name == "backpressure") begin
      gap_pct       = 40;
      ready_low_pct = 50;
      long_stalls   = 1'b1;
    end
    void'($value$plusargs("gap_pct=%d", gap_pct));
    void'($value$plusargs("print_limit=%d", print_limit));
    void'($value$plusargs("ready_low_pct=%d", ready_low_pct));
    load_case();
    $display("run %s seed %0d period %0.4f ns frames %0d gaps %0d%% ready low %0d%%", test_name, seed,
             period_ns, frame_count, gap_pct, ready_low_pct);
  end

  // Clock
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  task automatic load_case();
    int line;
    logic [3:0] kind;
    bit ended;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {UNLOADED, 140'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = {UNLOADED, 124'h0};
    end
    $readmemh({"tests/cases/", test_name, "_stim.hex"}, stim_mem);
    $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_mem);
    if (stim_mem[0][143:140] == UNLOADED) begin
      fail({"no stimulus for run ", test_name});
    end

    // Index the frames
    line = 0;
    ended = 1'b0;
    while (line < EXPECT_DEPTH && !ended) begin
      kind = expect_mem[line][127:124];
      case (kind)
        EXPECT_FIGURE: begin
          if (int'(expect_mem[line][123:116]) < FIGURE_COUNT) begin
            model_figure[int'(expect_mem[line][123:116])] = longint'(expect_mem[line][63:0]);
          end
          line++;
        end
        EXPECT_FRAME: begin
          if (frame_count == MAX_FRAMES) begin
            fail("too many frames in the expected file");
            ended = 1'b1;
          end else begin
            frame_line[frame_count] = line;
            frame_count++;
            line += 2 + int'(expect_mem[line][111:96]);
          end
        end
        EXPECT_END: begin
          if (int'(expect_mem[line][63:0]) != frame_count) begin
            fail($sformatf("expected file lists %0d frames but holds %0d", expect_mem[line][63:0],
                           frame_count));
          end
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("expected file line %0d has kind %h", line, kind));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended) begin
      fail("expected file has no end line");
    end
    if (frame_count == 0) begin
      fail({"no expected frames for run ", test_name});
    end
  endtask

  // ==========================================================================
  // Hash and home
  // ==========================================================================
  function automatic logic [31:0] key_hash(logic [35:0] key);
    logic [31:0] ux;
    logic [31:0] uy;
    logic [31:0] uz;
    ux = {20'h0, key[35:24] ^ 12'h800};
    uy = {20'h0, key[23:12] ^ 12'h800};
    uz = {20'h0, key[11:0] ^ 12'h800};
    return (ux * PRIME_X) ^ (uy * PRIME_Y) ^ (uz * PRIME_Z);
  endfunction

  // ==========================================================================
  // Expected frame
  // ==========================================================================
  int           frame_index;
  logic [63:0]  exp_end;
  logic [3:0]   exp_exhausted;
  logic [15:0]  exp_inserts [4];
  logic [9:0]   exp_pool [4];
  logic [1:0]   exp_type [logic [35:0]];
  int           exp_arrivals [logic [35:0]];
  longint       exp_budget;
  int           exp_lead;
  int           exp_group [logic [35:0]];
  longint       frame_begin;
  logic [1:0]   prev_type [logic [35:0]];

  bit           listed_seen [logic [35:0]];
  int           full_seen [logic [35:0]];
  int           listed_records;
  int           full_records;
  int           inserts [4];
  int           group_total [16][LANE_GROUPS];
  int           group_seen [16][LANE_GROUPS];
  int           lead_seen;
  bit           lead_failed;
  logic [11:0]  pool_buckets [$];

  // Slots held since the last reset or clear
  logic [15:0]  slot_of_key [logic [35:0]];
  logic [35:0]  key_of_slot [logic [15:0]];
  bit           pool_used [4][512];

  int           frames_checked;
  int           records_checked;

  task automatic clear_map();
    slot_of_key.delete();
    key_of_slot.delete();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 512; i++) begin
        pool_used[s][i] = 1'b0;
      end
    end
  endtask

  task automatic load_frame(int index);
    int line;
    int keys;
    logic [127:0] totals;

    exp_type.delete();
    exp_arrivals.delete();
    exp_budget = 0;
    exp_lead = 0;
    exp_group.delete();
    lead_seen = 0;
    lead_failed = 1'b0;
    for (int home = 0; home < 16; home++) begin
      for (int group = 0; group < LANE_GROUPS; group++) begin
        group_total[home][group] = 0;
        group_seen[home][group]  = 0;
      end
    end
    listed_seen.delete();
    full_seen.delete();
    pool_buckets.delete();
    listed_records = 0;
    full_records   = 0;
    for (int s = 0; s < 4; s++) begin
      inserts[s] = 0;
    end
    if (index >= frame_count) begin
      return;
    end

    line          = frame_line[index];
    exp_end       = expect_mem[line][63:0];
    exp_exhausted = expect_mem[line][123:120];
    keys          = int'(expect_mem[line][111:96]);
    exp_budget    = longint'(expect_mem[line][95:64]);
    exp_lead      = int'(expect_mem[line][118:112]);
    if (expect_mem[line][119]) begin
      clear_map();
    end
    totals = expect_mem[line + 1];
    if (totals[127:124] != EXPECT_TOTALS) begin
      fail($sformatf("frame %0d has no totals line", index));
    end
    for (int s = 0; s < 4; s++) begin
      exp_inserts[s] = totals[16 * s +: 16];
      exp_pool[s]    = totals[64 + 10 * s +: 10];
    end
    for (int k = 0; k < keys; k++) begin
      if (expect_mem[line + 2 + k][127:124] != EXPECT_KEY) begin
        fail($sformatf("frame %0d key line %0d is malformed", index, k));
      end
      exp_type[expect_mem[line + 2 + k][35:0]] = expect_mem[line + 2 + k][37:36];
      if (expect_mem[line + 2 + k][63:48] != 16'h0) begin
        exp_arrivals[expect_mem[line + 2 + k][35:0]] = int'(expect_mem[line + 2 + k][63:48]);
      end
      if (expect_mem[line + 2 + k][71:64] != 8'h0) begin
        add_group(expect_mem[line + 2 + k][35:0], int'(expect_mem[line + 2 + k][71:64]) - 1);
      end
    end
  endtask

  task automatic add_group(logic [35:0] key, int group);
    logic [31:0] h;
    h = key_hash(key);
    if (group >= LANE_GROUPS) begin
      fail($sformatf("frame %0d: key %h has lane group %0d", frame_index, key, group));
      return;
    end
    exp_group[key] = group;
    group_total[h[31:28]][group]++;
  endtask

  function automatic string frame_tag();
    return $sformatf("run %s frame %0d (number %0d)", test_name, frame_index, exp_end[59:44]);
  endfunction

  // ==========================================================================
  // Key records
  // ==========================================================================
  task automatic check_key_record(logic [63:0] record);
    logic [1:0]  kind;
    logic [35:0] key;
    logic [15:0] slot;
    logic [31:0] h;
    logic [1:0]  home_slice;
    logic [1:0]  expected;
    bit          exhausted;
    bit          tracked;
    string       tag;

    kind = record[63:62];
    key  = record[35:0];
    slot = record[51:36];
    h    = key_hash(key);
    home_slice = h[31:30];
    tag  = $sformatf("%s key %h (%s)", frame_tag(), key, kind == HIT ? "hit" : kind == INSERT ?
                     "insert" : "full");

    if (record[61:60] != 2'b00) begin
      fail($sformatf("%s: bits [61:60] are %b", tag, record[61:60]));
    end
    if (record[59:52] != exp_end[51:44]) begin
      fail($sformatf("%s: frame number field %0d, expected %0d", tag, record[59:52], exp_end[51:44]));
    end
    if (!exp_type.exists(key)) begin
      if (prev_type.exists(key)) begin
        fail($sformatf("%s: record of the previous frame after its end-of-frame record", tag));
      end else begin
        fail($sformatf("%s: key not walked in this frame", tag));
      end
      return;
    end
    expected  = exp_type[key];
    exhausted = exp_exhausted[home_slice];
    tracked   = slot_of_key.exists(key);
    if (listed_seen.exists(key)) begin
      fail($sformatf("%s: key already listed in this frame", tag));
    end else if (kind != FULL && exp_group.exists(key)) begin
      check_rotation(key, h[31:28], tag);
    end

    // Slot form
    if (kind != FULL) begin
      if (slot[14] != 1'b0 || slot[13:12] != home_slice) begin
        fail($sformatf("%s: slot %h is not in home slice %0d", tag, slot, home_slice));
      end
      if (!slot[15] && (slot[11:10] != h[29:28] || slot[9:2] != h[27:20])) begin
        fail($sformatf("%s: slot %h is not in home sub-bank %0d bucket %0d", tag, slot, h[29:28],
                       h[27:20]));
      end
      if (slot[15] && slot[11:9] != 3'b000) begin
        fail($sformatf("%s: pool slot %h has bits [11:9] set", tag, slot));
      end
      if (full_seen.exists(key)) begin
        fail($sformatf("%s: listed after a full record in the same frame", tag));
      end
    end

    case (kind)
      HIT: begin
        if (!tracked) begin
          fail($sformatf("%s: hit for a key that holds no slot", tag));
        end else if (slot_of_key[key] != slot) begin
          fail($sformatf("%s: slot %h differs from the slot %h given before", tag, slot,
                         slot_of_key[key]));
        end
        if (!exhausted && expected != HIT) begin
          fail($sformatf("%s: model expects type %0d", tag, expected));
        end
        listed_seen[key] = 1'b1;
        listed_records++;
      end

      INSERT: begin
        if (tracked) begin
          fail($sformatf("%s: key already holds slot %h", tag, slot_of_key[key]));
        end else if (key_of_slot.exists(slot)) begin
          fail($sformatf("%s: slot %h already holds key %h", tag, slot, key_of_slot[slot]));
        end else begin
          slot_of_key[key]  = slot;
          key_of_slot[slot] = key;
          if (slot[15]) begin
            pool_used[home_slice][slot[8:0]] = 1'b1;
            pool_buckets.push_back(h[31:20]);
          end
        end
        if (!exhausted && expected != INSERT) begin
          fail($sformatf("%s: model expects type %0d", tag, expected));
        end
        if (exhausted && expected == HIT) begin
          fail($sformatf("%s: key was refused in an earlier frame, so it must be refused again", tag));
        end
        inserts[home_slice]++;
        listed_seen[key] = 1'b1;
        listed_records++;
      end

      FULL: begin
        if (slot != 16'h0000) begin
          fail($sformatf("%s: full record carries slot %h", tag, slot));
        end
        if (tracked) begin
          fail($sformatf("%s: key holds slot %h", tag, slot_of_key[key]));
        end
        if (!exhausted) begin
          fail($sformatf("%s: pool of slice %0d has not run out in the model", tag, home_slice));
        end
        if (full_seen.exists(key)) begin
          full_seen[key]++;
        end else begin
          full_seen[key] = 1;
        end
        full_records++;
      end

      default: begin
        fail($sformatf("%s: record type %0d", tag, kind));
      end
    endcase
  endtask

  // A lane's records on one sub-bank may lead those of a lane that still has
  // keys to come by at most exp_lead (Hendaye-VBA Interface, section 9.1).
  task automatic check_rotation(logic [35:0] key, logic [3:0] home, string tag);
    int group;
    int lead;
    group = exp_group[key];
    group_seen[home][group]++;
    for (int other = 0; other < LANE_GROUPS; other++) begin
      if (group_seen[home][other] < group_total[home][other]) begin
        lead = group_seen[home][group] - group_seen[home][other];
        if (lead > lead_seen) begin
          lead_seen = lead;
        end
        if (lead > exp_lead && !lead_failed) begin
          lead_failed = 1'b1;
          fail($sformatf("%s: lane group %0d leads group %0d by %0d records on sub-bank %0d, bound %0d",
                         tag, group, other, lead, home, exp_lead));
        end
      end
    end
  endtask

  // ==========================================================================
  // End-of-frame record
  // ==========================================================================
  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  task automatic check_end_record(logic [63:0] record);
    string tag;
    int    missing;
    int    used;
    logic [15:0] base;

    tag = $sformatf("%s end of frame %h", frame_tag(), record);
    if (record[61] != exp_end[61]) begin
      fail($sformatf("%s: truncated %b, expected %b", tag, record[61], exp_end[61]));
    end
    if (record[60] != exp_end[60]) begin
      fail($sformatf("%s: length error %b, expected %b", tag, record[60], exp_end[60]));
    end
    if (record[59:44] != exp_end[59:44]) begin
      fail($sformatf("%s: frame number %0d, expected %0d", tag, record[59:44], exp_end[59:44]));
    end
    if (int'(record[43:28]) != saturate(listed_records, 65535)) begin
      fail($sformatf("%s: listed count %0d, records seen %0d", tag, record[43:28], listed_records));
    end
    if (exp_exhausted == 4'h0 && record[43:28] != exp_end[43:28]) begin
      fail($sformatf("%s: listed count %0d, model %0d", tag, record[43:28], exp_end[43:28]));
    end
    if (int'(record[27:16]) != saturate(full_records, 4095)) begin
      fail($sformatf("%s: full count %0d, records seen %0d", tag, record[27:16], full_records));
    end
    if (record[15:8] != exp_end[15:8]) begin
      fail($sformatf("%s: bands out of range %0d, expected %0d", tag, record[15:8], exp_end[15:8]));
    end
    if (record[7:0] != exp_end[7:0]) begin
      fail($sformatf("%s: discarded packets %0d, expected %0d", tag, record[7:0], exp_end[7:0]));
    end

    // A refused key gives one full record per arrival at its sub-bank
    foreach (exp_arrivals[key]) begin
      if (full_seen.exists(key) && full_seen[key] != exp_arrivals[key]) begin
        fail($sformatf("%s: %0d full records for key %h, which arrives %0d times", tag,
                       full_seen[key], key, exp_arrivals[key]));
      end
    end

    if (exp_lead != 0) begin
      $display("%s: lane lead %0d, bound %0d", frame_tag(), lead_seen, exp_lead);
    end

    // Cycle budget from the previous end-of-frame record
    if (exp_budget != 0 && frame_begin >= 0) begin
      $display("%s: %0d cycles, budget %0d", frame_tag(), cycle - frame_begin, exp_budget);
    end
    if (exp_budget != 0 && frame_begin >= 0 && cycle - frame_begin > exp_budget) begin
      fail($sformatf("%s: frame took %0d cycles, budget %0d", tag, cycle - frame_begin,
                     exp_budget));
    end

    // Every walked key gives a record
    missing = 0;
    foreach (exp_type[key]) begin
      if (!listed_seen.exists(key) && !full_seen.exists(key)) begin
        if (missing < 4) begin
          fail($sformatf("%s: no record for key %h (model type %0d)", tag, key, exp_type[key]));
        end
        missing++;
      end
    end
    if (missing > 4) begin
      fail($sformatf("%s: %0d keys without a record in all", tag, missing));
    end

    // Slot invariants
    for (int s = 0; s < 4; s++) begin
      if (inserts[s] != int'(exp_inserts[s])) begin
        fail($sformatf("%s: slice %0d inserted %0d keys, expected %0d", tag, s, inserts[s],
                       exp_inserts[s]));
      end
      used = 0;
      for (int i = 0; i < 512; i++) begin
        if (pool_used[s][i]) begin
          used++;
        end
      end
      if (used != int'(exp_pool[s])) begin
        fail($sformatf("%s: slice %0d holds %0d pool entries, expected %0d", tag, s, used,
                       exp_pool[s]));
      end
      for (int i = 0; i < used; i++) begin
        if (!pool_used[s][i]) begin
          fail($sformatf("%s: slice %0d pool entries are not consecutive from 0 (%0d unused)", tag,
                         s, i));
          break;
        end
      end
    end
    foreach (pool_buckets[i]) begin
      base = {2'b00, pool_buckets[i][11:10], pool_buckets[i][9:8], pool_buckets[i][7:0], 2'b00};
      for (int way = 0; way < 4; way++) begin
        if (!key_of_slot.exists(base | 16'(way))) begin
          fail($sformatf("%s: pool entry used while way %0d of bucket slot %h is free", tag, way,
                         base));
        end
      end
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  longint cycle;
  int     stim_ptr;
  int     drive_reset_count;
  int     drive_hold_count;
  int     resume_frame;
  int     wait_idle;
  bit     drive_done;
  bit     pulse_active;
  int     since_fall;
  int     stall_left;
  int     stall_frame;
  longint last_progress;
  bit     in_packet;
  bit     packet_is_depth;
  longint depth_beats;
  longint first_depth_cycle;
  longint last_record_cycle;
  bit     probe_armed;
  bit     latency_wait;
  longint probe_cycle;
  int     probe_pixel;
  longint first_record_latency;
  bit     offer_at_release;
  bit     release_wait;
  bit     release_pending;
  longint rise_cycle;
  int     release_cycles;
  int     tail;
  bit     finished;
  bit     design_asserts;

  initial begin
    cycle                = 0;
    stim_ptr             = 0;
    drive_reset_count    = INITIAL_RESET;
    drive_hold_count     = INITIAL_RESET;
    resume_frame         = 0;
    wait_idle            = 0;
    drive_done           = 1'b0;
    pulse_active         = 1'b0;
    since_fall           = 0;
    stall_left           = 0;
    stall_frame          = -1;
    last_progress        = 0;
    in_packet            = 1'b0;
    packet_is_depth      = 1'b0;
    depth_beats          = 0;
    first_depth_cycle    = -1;
    last_record_cycle    = -1;
    probe_armed          = 1'b0;
    latency_wait         = 1'b0;
    probe_cycle          = 0;
    first_record_latency = -1;
    offer_at_release     = 1'b0;
    release_wait         = 1'b0;
    release_pending      = 1'b0;
    rise_cycle           = -1;
    release_cycles       = -1;
    tail                 = 0;
    finished             = 1'b0;
    design_asserts       = 1'b0;
    frame_index          = 0;
    frame_begin          = -1;
    frames_checked       = 0;
    records_checked      = 0;
    random_state         = 32'h2545F491;
    $assertoff;
  end

  // ==========================================================================
  // Reset tracking and hand-over to the next segment
  // ==========================================================================
  task automatic track_reset();
    bit hold;

    if (!rst_n && !pulse_active) begin
      pulse_active = 1'b1;
      since_fall   = 0;
    end else if (pulse_active) begin
      since_fall++;
    end
    hold = pulse_active && since_fall >= RESET_REACH;

    // The design's assertions are held off from the start until every unit
    // is in reset. Each waits for a first reset of its own, but registers
    // that start in random states can give a unit a one-cycle reset pulse,
    // and the edge that ends it still samples the state from before it.
    if (hold && !design_asserts) begin
      design_asserts = 1'b1;
      $asserton;
    end
    if (hold) begin
      if (s_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b %0d cycles after rst_n fell", s_tready, since_fall));
      end
      if (m_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b %0d cycles after rst_n fell", m_tvalid, since_fall));
      end
    end
    if (release_wait && rst_n && !pulse_active) begin
      if (s_tready === 1'b1) begin
        release_wait = 1'b0;
        if (release_cycles < 0) begin
          release_cycles = int'(cycle - rise_cycle);
          if (release_cycles < RELEASE_MIN) begin
            fail($sformatf("s_axis_tready rose %0d cycles after rst_n", release_cycles));
          end
        end else if (cycle - rise_cycle != longint'(release_cycles)) begin
          fail($sformatf("s_axis_tready rose %0d cycles after rst_n, %0d after power-on",
                         cycle - rise_cycle, release_cycles));
        end
      end else if (m_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b before s_axis_tready rose", m_tvalid));
      end
    end
    if (pulse_active && rst_n && since_fall >= RESET_REACH) begin
      pulse_active  = 1'b0;
      armed        <= 1'b1;
      frame_index   = resume_frame;
      frame_begin   = -1;
      in_packet     = 1'b0;
      prev_type.delete();
      clear_map();
      load_frame(frame_index);
    end
  endtask

  // ==========================================================================
  // Record port
  // ==========================================================================
  task automatic monitor_records();
    if (!armed) begin
      return;
    end
    if ($isunknown(m_tvalid) || (m_tvalid && $isunknown({m_tlast, m_tdata}))) begin
      fail($sformatf("record port unknown: valid %b last %b data %h", m_tvalid, m_tlast, m_tdata));
      return;
    end
    if (latency_wait && m_tvalid) begin
      first_record_latency = cycle - probe_cycle;
      latency_wait = 1'b0;
      if (first_record_latency != longint'(LONE_BEAT_LATENCY + probe_pixel)) begin
        fail($sformatf("%s: lone beat gave its first record after %0d cycles, expected %0d",
                       frame_tag(), first_record_latency, LONE_BEAT_LATENCY + probe_pixel));
      end
    end
    if (!(m_tvalid && m_tready)) begin
      return;
    end

    last_progress     = cycle;
    last_record_cycle = cycle;
    records_checked++;
    if (frame_index >= frame_count) begin
      fail($sformatf("run %s: record %h after the last expected frame", test_name, m_tdata));
      return;
    end
    if (m_tdata[63:62] == EOF) begin
      if (!m_tlast) begin
        fail($sformatf("%s: end-of-frame record without tlast", frame_tag()));
      end
      check_end_record(m_tdata);
      frames_checked++;
      frame_index++;
      frame_begin = cycle;
      prev_type = exp_type;
      load_frame(frame_index);
    end else begin
      if (m_tlast) begin
        fail($sformatf("%s: tlast on key record %h", frame_tag(), m_tdata));
      end
      check_key_record(m_tdata);
    end
  endtask

  // ==========================================================================
  // Intake port accounting
  // ==========================================================================
  task automatic monitor_intake();
    if (!(s_tvalid && s_tready === 1'b1)) begin
      return;
    end
    last_progress = cycle;
    if (!in_packet) begin
      packet_is_depth = !s_tuser;
    end
    if (packet_is_depth) begin
      depth_beats++;
      if (first_depth_cycle < 0) begin
        first_depth_cycle = cycle;
      end
    end
    in_packet = !s_tlast;
    if (probe_armed) begin
      probe_armed  = 1'b0;
      latency_wait = 1'b1;
      probe_cycle  = cycle;
      probe_pixel  = 0;
      while (probe_pixel < 7 && s_tdata[16 * probe_pixel +: 16] == 16'h0) begin
        probe_pixel++;
      end
    end
  endtask

  // ==========================================================================
  // Intake driver
  // ==========================================================================
  task automatic fetch(bit no_gap);
    logic [143:0] line;
    forever begin
      if (stim_ptr >= STIM_DEPTH) begin
        fail("stimulus has no end line");
        drive_done = 1'b1;
        return;
      end
      line = stim_mem[stim_ptr];
      case (line[143:140])
        STIM_BEAT: begin
          if (!no_gap && gap_pct > 0 && int'(next_random() % 100) < gap_pct) begin
            return;
          end
          s_tvalid <= 1'b1;
          s_tdata  <= line[127:0];
          s_tlast  <= line[128];
          s_tuser  <= line[129];
          stim_ptr++;
          return;
        end
        STIM_WAIT: begin
          if (frame_index < int'(line[63:32])) begin
            return;
          end
          if (wait_idle < int'(line[31:0])) begin
            wait_idle++;
            return;
          end
          wait_idle = 0;
          stim_ptr++;
        end
        STIM_RESET: begin
          rst_n             <= 1'b0;
          s_tvalid          <= 1'b1;
          s_tdata           <= {4{32'hDEADBEEF}};
          s_tlast           <= 1'b0;
          s_tuser           <= 1'b1;
          drive_reset_count  = int'(line[31:0]);
          drive_hold_count   = drive_reset_count > RESET_HOLD ? drive_reset_count : RESET_HOLD;
          resume_frame       = int'(line[63:32]);
          offer_at_release   = line[64];
          stim_ptr++;
          return;
        end
        STIM_PROBE: begin
          probe_armed = 1'b1;
          stim_ptr++;
        end
        STIM_END: begin
          drive_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("stimulus line %0d has kind %h", stim_ptr, line[143:140]));
          drive_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  task automatic drive_intake();
    if (drive_reset_count > 0) begin
      drive_reset_count--;
      if (drive_reset_count == 0) begin
        rst_n       <= 1'b1;
        rise_cycle   = cycle;
        release_wait = 1'b1;
      end
    end
    if (drive_hold_count > 0) begin
      drive_hold_count--;
      if (drive_hold_count == 0) begin
        s_tvalid <= 1'b0;
        if (offer_at_release) begin
          release_pending = 1'b1;
        end else begin
          fetch(1'b1);
        end
      end
      return;
    end

    // The next beat rises with the first cycle after the units leave reset,
    // two cycles before s_axis_tready.
    if (release_pending) begin
      if (release_cycles < 0 || cycle < rise_cycle + longint'(release_cycles) - 2) begin
        return;
      end
      release_pending = 1'b0;
      fetch(1'b1);
      return;
    end
    if (s_tvalid && s_tready !== 1'b1) begin
      return;
    end
    s_tvalid <= 1'b0;
    if (!drive_done) begin
      fetch(1'b0);
    end
  endtask

  // ==========================================================================
  // Record port back-pressure
  // ==========================================================================
  task automatic drive_ready();
    // Long spells start at the first record of every other frame, so that
    // they always meet traffic.
    if (long_stalls && m_tvalid === 1'b1 && frame_index % 2 == 0 && frame_index != stall_frame) begin
      stall_frame = frame_index;
      stall_left  = 1500 + int'(next_random() % 1500);
    end
    if (stall_left > 0) begin
      stall_left--;
      last_progress = cycle;
      m_tready <= 1'b0;
    end else if (ready_low_pct > 0) begin
      m_tready <= int'(next_random() % 100) >= ready_low_pct;
    end else begin
      m_tready <= 1'b1;
    end
  endtask

  // ==========================================================================
  // Main loop
  // ==========================================================================
  always @(posedge clk) begin
    if (!finished) begin
      cycle++;
      if (cycle == 1) begin
        random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
        if (random_state == 0) begin
          random_state = 1;
        end
      end
      track_reset();
      reset_window <= pulse_active || !rst_n;
      monitor_records();
      monitor_intake();
      drive_intake();
      drive_ready();

      // Watchdogs
      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("run %s: no transfer for %0d cycles (frame %0d of %0d, stimulus line %0d)",
                       test_name, STALL_LIMIT, frame_index, frame_count, stim_ptr));
        finish_run();
      end else if (cycle > longint'(MAX_CYCLES)) begin
        fail($sformatf("run %s: still running after %0d cycles", test_name, MAX_CYCLES));
        finish_run();
      end else if (drive_done && frame_index >= frame_count && armed) begin
        tail++;
        if (tail > TAIL_CYCLES) begin
          finish_run();
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  task automatic finish_run();
    longint span;
    int total;

    finished = 1'b1;
    if (test_name == "workload" && first_depth_cycle >= 0 && last_record_cycle > first_depth_cycle) begin
      span = last_record_cycle - first_depth_cycle;
      if (depth_beats * 8 != model_figure[FIGURE_PIXELS]) begin
        fail($sformatf("run %s: %0d depth pixels taken, model walked %0d", test_name, depth_beats * 8,
                       model_figure[FIGURE_PIXELS]));
      end
      $display("FIGURE cycles %0d", span);
      $display("FIGURE pixels_per_kcycle %0d", depth_beats * 8 * 1000 / span);
      $display("FIGURE lanes_per_slice %0d", LANES_PER_SLICE);
      if (model_figure[FIGURE_BANDS] > 0) begin
        $display("FIGURE blocks_per_kband %0d",
                 model_figure[FIGURE_WALKED_KEYS] * 1000 / model_figure[FIGURE_BANDS]);
      end
      if (LANES_PER_SLICE >= 1 && LANES_PER_SLICE <= 3) begin
        $display("FIGURE model_sent_keys_per_lane_kcycle %0d",
                 model_figure[FIGURE_SENT_L1 + LANES_PER_SLICE - 1] * 1000
                 / (4 * LANES_PER_SLICE * span));
        $display("FIGURE model_walked_keys_per_lane_kcycle %0d",
                 model_figure[FIGURE_WALKED_KEYS] * 1000 / (4 * LANES_PER_SLICE * span));
      end
      if (model_figure[FIGURE_WALKED_KEYS] > 0) begin
        $display("FIGURE model_listed_per_kkey %0d",
                 model_figure[FIGURE_LISTED] * 1000 / model_figure[FIGURE_WALKED_KEYS]);
      end
    end
    if (first_record_latency >= 0) begin
      $display("FIGURE first_record_latency %0d", first_record_latency - probe_pixel);
    end
    if (latency_wait || probe_armed) begin
      fail($sformatf("run %s: a lone beat gave no record", test_name));
    end
    if (release_cycles >= 0) begin
      $display("FIGURE reset_release_cycles %0d", release_cycles);
    end
    if (frame_index < frame_count) begin
      fail($sformatf("run %s: %0d of %0d frames finished", test_name, frame_index, frame_count));
    end
    total = errors + intake_rule_errors + record_rule_errors;
    $display("run %s: %0d frames checked, %0d records, %0d cycles, %0d errors", test_name,
             frames_checked, records_checked, cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, total);
      $finish;
    end
  endtask

endmodule
