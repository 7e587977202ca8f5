// ============================================================================
// vba_slice_tb.sv : self-checking testbench of vba_slice at its ports
// ============================================================================
module vba_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================
  localparam int STIM_DEPTH   = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int MAX_FRAMES   = 256;
  localparam int MAX_CYCLES   = 4000000;
  localparam int STALL_LIMIT  = 20000;

  localparam int JOB_CREDITS  = 2;
  localparam int KOUT_CREDITS = 4;
  localparam int KIN_CREDITS  = 8;
  localparam int REC_CREDITS  = 256;
  localparam int DRAIN_CYCLES = 16;

  // Timing of the Hendaye-VBA Interface, sections 8 and 12
  localparam int LANE_LATENCY = 18;
  localparam int CLEAR_CYCLES = 256;
  localparam int IDLE_FALL    = 2;

  // A lane counts as idle for the latency check only this long after the
  // last configuration write, so that the write of register 14 has settled.
  localparam int CONFIG_SETTLE = 20;

  localparam logic [31:0] PRIME_X = 32'h9E3779B1;
  localparam logic [31:0] PRIME_Y = 32'h85EBCA77;
  localparam logic [31:0] PRIME_Z = 32'hC2B2AE3D;

  localparam logic [1:0] HIT    = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] FULL   = 2'd2;

  // Stimulus commands
  localparam logic [3:0] SL_JOB    = 4'h0;
  localparam logic [3:0] SL_CFG    = 4'h1;
  localparam logic [3:0] SL_KEY    = 4'h2;
  localparam logic [3:0] SL_WAIT   = 4'h3;
  localparam logic [3:0] SL_CLOSE  = 4'h4;
  localparam logic [3:0] SL_RESET  = 4'h5;
  localparam logic [3:0] SL_STAMPS = 4'h6;
  localparam logic [3:0] SL_ROUND  = 4'h7;
  localparam logic [3:0] SL_QUIET  = 4'h8;
  localparam logic [3:0] SL_HOLD   = 4'h9;
  localparam logic [3:0] SL_END    = 4'hF;

  // Expected lines
  localparam logic [3:0] SX_FRAME = 4'h1;
  localparam logic [3:0] SX_OWN   = 4'h2;
  localparam logic [3:0] SX_KEY   = 4'h3;
  localparam logic [3:0] SX_END   = 4'hF;
  localparam logic [3:0] UNLOADED = 4'hE;

  localparam logic [1:0] HOLD_KOUT = 2'b01;
  localparam logic [1:0] HOLD_REC  = 2'b10;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         job_valid   = 1'b0;
  logic [149:0] job_data    = '0;
  logic         job_credit;
  logic         cfg_valid   = 1'b0;
  logic [3:0]   cfg_addr    = '0;
  logic [31:0]  cfg_data    = '0;
  logic         kout_valid;
  logic [39:0]  kout_data;
  logic         kout_credit = 1'b0;
  logic [3:0]   kin_valid   = '0;
  logic [143:0] kin_data    = '0;
  logic [3:0]   kin_credit;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_credit  = 1'b0;
  logic         idle;
  logic         band_drop;
  logic [3:0]   scan_out;

  vba_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out),
    .job_valid   (job_valid),
    .job_data    (job_data),
    .job_credit  (job_credit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit (kout_credit),
    .kin_valid   (kin_valid),
    .kin_data    (kin_data),
    .kin_credit  (kin_credit),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .idle        (idle),
    .band_drop   (band_drop)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name;
  int    seed;
  real   period_ns;
  int    credit_pct;
  int    errors;
  int    print_limit = 40;

  logic [159:0] stim_mem   [STIM_DEPTH];
  logic [127:0] expect_mem [EXPECT_DEPTH];
  int           frame_line [MAX_FRAMES];
  int           frame_count;

  task automatic fail(string message);
    errors++;
    if (errors <= print_limit) begin
      $display("%0t ERROR cycle %0d: %s", $time, cycle, message);
    end else if (errors == print_limit + 1) begin
      $display("%0t ERROR further errors are counted but not printed", $time);
    end
  endtask

  initial begin
    errors      = 0;
    frame_count = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "missing";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end

    // Credit returns: in the next cycle where throughput counts, at random
    // elsewhere
    credit_pct = 60;
    if (test_name == "workload" || test_name == "bucket" || test_name == "filter") begin
      credit_pct = 100;
    end
    if (test_name == "backpressure") begin
      credit_pct = 35;
    end
    void'($value$plusargs("credit_pct=%d", credit_pct));
    void'($value$plusargs("print_limit=%d", print_limit));
    load_case();
    $display("run %s seed %0d period %0.4f ns frames %0d credits %0d%%", test_name, seed, period_ns,
             frame_count, credit_pct);
  end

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
    bit ended;

    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim_mem[i] = {UNLOADED, 156'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = {UNLOADED, 124'h0};
    end
    $readmemh({"tests/cases/slice/", test_name, "_stim.hex"}, stim_mem);
    $readmemh({"tests/cases/slice/", test_name, "_expect.hex"}, expect_mem);
    if (stim_mem[0][159:156] == UNLOADED) begin
      fail({"no stimulus for run ", test_name});
    end

    // Index the frames
    line  = 0;
    ended = 1'b0;
    while (line < EXPECT_DEPTH && !ended) begin
      case (expect_mem[line][127:124])
        SX_FRAME: begin
          if (frame_count == MAX_FRAMES) begin
            fail("too many frames in the expected file");
            ended = 1'b1;
          end else begin
            frame_line[frame_count] = line;
            frame_count++;
            line += 1 + int'(expect_mem[line][111:96]) + int'(expect_mem[line][95:80]);
          end
        end
        SX_END: begin
          if (int'(expect_mem[line][31:0]) != frame_count) begin
            fail($sformatf("expected file lists %0d frames but holds %0d", expect_mem[line][31:0],
                           frame_count));
          end
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("expected file line %0d has kind %h", line, expect_mem[line][127:124]));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended) begin
      fail("expected file has no end line");
    end
  endtask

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
  longint cycle;
  int     frame_index;
  int     exp_own_line;
  int     exp_own_count;
  int     exp_drops;
  int     exp_inserts;
  int     exp_pool;
  bit     exp_exhausted;
  bit     exp_cut;
  logic [1:0]  exp_type [logic [35:0]];
  logic [15:0] exp_slot [logic [35:0]];

  int own_sent;
  int drops_seen;
  int inserts;
  bit listed_seen [logic [35:0]];
  int full_seen [logic [35:0]];
  logic [11:0] pool_buckets [$];

  // Slots held since the last reset or clear
  logic [15:0] slot_of_key [logic [35:0]];
  logic [35:0] key_of_slot [logic [15:0]];
  bit          pool_used [512];

  int frames_checked;
  int records_checked;
  int keys_checked;

  task automatic clear_map();
    slot_of_key.delete();
    key_of_slot.delete();
    for (int i = 0; i < 512; i++) begin
      pool_used[i] = 1'b0;
    end
  endtask

  task automatic load_frame(int index);
    int line;
    int keys;

    exp_type.delete();
    exp_slot.delete();
    listed_seen.delete();
    full_seen.delete();
    pool_buckets.delete();
    own_sent      = 0;
    drops_seen    = 0;
    inserts       = 0;
    exp_own_count = 0;
    exp_cut       = 1'b0;
    if (index >= frame_count) begin
      return;
    end
    line          = frame_line[index];
    exp_cut       = expect_mem[line][122];
    exp_exhausted = expect_mem[line][120];
    keys          = int'(expect_mem[line][111:96]);
    exp_own_count = int'(expect_mem[line][95:80]);
    exp_drops     = int'(expect_mem[line][79:64]);
    exp_inserts   = int'(expect_mem[line][63:48]);
    exp_pool      = int'(expect_mem[line][47:32]);
    exp_own_line  = line + 1;
    for (int k = 0; k < keys; k++) begin
      logic [127:0] entry;
      entry = expect_mem[line + 1 + exp_own_count + k];
      if (entry[127:124] != SX_KEY) begin
        fail($sformatf("frame %0d key line %0d is malformed", index, k));
      end
      exp_type[entry[35:0]] = entry[37:36];
      if (entry[38]) begin
        exp_slot[entry[35:0]] = entry[55:40];
      end
    end
  endtask

  function automatic string frame_tag();
    return $sformatf("run %s frame %0d", test_name, frame_index);
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  task automatic check_record(logic [63:0] record);
    logic [1:0]  kind;
    logic [35:0] key;
    logic [15:0] slot;
    logic [31:0] h;
    logic [1:0]  expected;
    bit          tracked;
    string       tag;

    kind = record[63:62];
    key  = record[35:0];
    slot = record[51:36];
    h    = key_hash(key);
    tag  = $sformatf("%s record %h", frame_tag(), record);
    records_checked++;

    if (record[61:52] != 10'h0) begin
      fail($sformatf("%s: bits [61:52] are not 0", tag));
    end
    if (h[31:30] != 2'd0) begin
      fail($sformatf("%s: key is homed in slice %0d", tag, h[31:30]));
      return;
    end
    if (!exp_type.exists(key)) begin
      fail($sformatf("%s: key not offered to this slice in the frame", tag));
      return;
    end
    expected = exp_type[key];
    tracked  = slot_of_key.exists(key);
    if (listed_seen.exists(key)) begin
      fail($sformatf("%s: key already listed in this frame", tag));
    end

    if (kind == HIT || kind == INSERT) begin
      if (slot[14:12] != 3'b000) begin
        fail($sformatf("%s: slot bits [14:12] are not 0", tag));
      end
      if (!slot[15] && (slot[11:10] != h[29:28] || slot[9:2] != h[27:20])) begin
        fail($sformatf("%s: slot is not in home sub-bank %0d bucket %0d", tag, h[29:28], h[27:20]));
      end
      if (slot[15] && slot[11:9] != 3'b000) begin
        fail($sformatf("%s: pool slot has bits [11:9] set", tag));
      end
      if (full_seen.exists(key)) begin
        fail($sformatf("%s: listed after a full record in the same frame", tag));
      end
      if (exp_slot.exists(key) && exp_slot[key] != slot) begin
        fail($sformatf("%s: slot %h, the pool's grant order gives %h", tag, slot, exp_slot[key]));
      end
      listed_seen[key] = 1'b1;
    end

    case (kind)
      HIT: begin
        if (!tracked) begin
          fail($sformatf("%s: hit for a key that holds no slot", tag));
        end else if (slot_of_key[key] != slot) begin
          fail($sformatf("%s: slot differs from the slot %h given before", tag, slot_of_key[key]));
        end
        if (!exp_exhausted && expected != HIT) begin
          fail($sformatf("%s: model expects type %0d", tag, expected));
        end
      end

      INSERT: begin
        if (tracked) begin
          fail($sformatf("%s: key already holds slot %h", tag, slot_of_key[key]));
        end else if (key_of_slot.exists(slot)) begin
          fail($sformatf("%s: slot already holds key %h", tag, key_of_slot[slot]));
        end else begin
          slot_of_key[key]  = slot;
          key_of_slot[slot] = key;
          if (slot[15]) begin
            pool_used[slot[8:0]] = 1'b1;
            pool_buckets.push_back(h[31:20]);
          end
        end
        if (!exp_exhausted && expected != INSERT) begin
          fail($sformatf("%s: model expects type %0d", tag, expected));
        end
        if (exp_exhausted && expected == HIT) begin
          fail($sformatf("%s: key was refused in an earlier frame, so it must be refused again", tag));
        end
        inserts++;
      end

      FULL: begin
        if (slot != 16'h0000) begin
          fail($sformatf("%s: full record carries a slot", tag));
        end
        if (tracked) begin
          fail($sformatf("%s: key holds slot %h", tag, slot_of_key[key]));
        end
        if (!exp_exhausted) begin
          fail($sformatf("%s: the slice's pool has not run out in the model", tag));
        end
        if (full_seen.exists(key)) begin
          full_seen[key]++;
        end else begin
          full_seen[key] = 1;
        end
      end

      default: begin
        fail($sformatf("%s: record type %0d", tag, kind));
      end
    endcase
  endtask

  // ==========================================================================
  // End of frame
  // ==========================================================================
  task automatic check_frame();
    int missing;
    int used;
    logic [15:0] base;
    string tag;

    tag = frame_tag();
    if (own_sent != exp_own_count) begin
      fail($sformatf("%s: lane sent %0d keys, model %0d", tag, own_sent, exp_own_count));
    end
    if (drops_seen != exp_drops) begin
      fail($sformatf("%s: %0d band_drop pulses, model drops %0d bands", tag, drops_seen, exp_drops));
    end
    if (inserts != exp_inserts) begin
      fail($sformatf("%s: %0d inserts, model %0d", tag, inserts, exp_inserts));
    end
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
    used = 0;
    for (int i = 0; i < 512; i++) begin
      if (pool_used[i]) begin
        used++;
      end
    end
    if (used != exp_pool) begin
      fail($sformatf("%s: %0d pool entries in use, model %0d", tag, used, exp_pool));
    end
    for (int i = 0; i < used; i++) begin
      if (!pool_used[i]) begin
        fail($sformatf("%s: pool indices are not consecutive from 0 (%0d unused)", tag, i));
        break;
      end
    end
    foreach (pool_buckets[i]) begin
      base = {4'h0, pool_buckets[i][9:8], pool_buckets[i][7:0], 2'b00};
      for (int way = 0; way < 4; way++) begin
        if (!key_of_slot.exists(base | 16'(way))) begin
          fail($sformatf("%s: pool entry used while way %0d of bucket slot %h is free", tag, way,
                         base));
        end
      end
    end
    keys_checked += exp_type.size();
    frames_checked++;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Credits held by the bench as sender, and owed by it as receiver
  int job_credits;
  int kin_credits [4];
  int kout_held;
  int rec_held;
  int kout_owed;
  int rec_owed;
  int hold_kout_left;
  int hold_rec_left;
  int min_job_credits;
  int min_kin_credits [4];
  int max_kout_held;
  int max_rec_held;

  // Keys on their way to the sub-banks
  logic [35:0] kin_queue [4][$];
  logic [63:0] pending [4][$];

  // Stimulus
  int  stim_ptr;
  int  wait_left;
  int  quiet_count;
  bit  finished;
  bit  done;
  bit  start_pending;
  int  stamps_left;
  logic [15:0] stamp_next;
  longint last_progress;

  // Reset
  int     reset_left;
  bit     in_reset;
  longint reset_edge;
  longint release_edge;

  // Writes and idle
  bit     quiet_required;
  bit     idle_prev;
  longint start_write;
  longint clear_write;
  longint last_config;

  // Latency
  bit     probe_wait;
  longint probe_cycle;
  logic [149:0] probe_job;
  longint first_job_cycle;
  longint last_record_cycle;
  int     latency_checks;

  initial begin
    cycle            = 0;
    stim_ptr         = 0;
    wait_left        = 0;
    quiet_count      = 0;
    finished         = 1'b0;
    done             = 1'b0;
    start_pending    = 1'b0;
    stamps_left      = 0;
    last_progress    = 0;
    reset_left       = 0;
    in_reset         = 1'b0;
    reset_edge       = -1;
    release_edge     = -1;
    quiet_required   = 1'b0;
    idle_prev        = 1'b0;
    start_write      = -100;
    clear_write      = -1000;
    last_config      = -1000;
    probe_wait       = 1'b0;
    first_job_cycle  = -1;
    last_record_cycle = -1;
    latency_checks   = 0;
    frame_index      = 0;
    frames_checked   = 0;
    records_checked  = 0;
    keys_checked     = 0;
    max_kout_held    = 0;
    max_rec_held     = 0;
    min_job_credits  = JOB_CREDITS;
    for (int j = 0; j < 4; j++) begin
      min_kin_credits[j] = KIN_CREDITS;
    end
    refill_credits();
    random_state = 32'h2545F491;
  end

  task automatic refill_credits();
    job_credits    = JOB_CREDITS;
    kout_held      = 0;
    rec_held       = 0;
    kout_owed      = 0;
    rec_owed       = 0;
    hold_kout_left = 0;
    hold_rec_left  = 0;
    for (int j = 0; j < 4; j++) begin
      kin_credits[j] = KIN_CREDITS;
      kin_queue[j].delete();
      pending[j].delete();
    end
  endtask

  function automatic bit credits_home();
    if (job_credits != JOB_CREDITS || kout_held != 0 || rec_held != 0) begin
      return 1'b0;
    end
    for (int j = 0; j < 4; j++) begin
      if (kin_credits[j] != KIN_CREDITS || kin_queue[j].size() != 0 || pending[j].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Reset (Hendaye-VBA Interface, section 12.6)
  // ==========================================================================
  // rst_n as sampled at this edge is the value driven one edge earlier. Edge
  // a is the first that samples it low and edge b the first later one that
  // samples it high. Outputs made at edges a+1 to b are seen here at edges
  // a+2 to b+1 and must be low.
  task automatic track_reset();
    if (!rst_n && !in_reset) begin
      in_reset   = 1'b1;
      reset_edge = cycle;
    end else if (rst_n && in_reset) begin
      in_reset     = 1'b0;
      release_edge = cycle;
      $display("%0t reset from edge %0d to edge %0d", $time, reset_edge, release_edge);
      refill_credits();
      clear_map();
      probe_wait     = 1'b0;
      clear_history();
      quiet_count    = 0;
      stamps_left    = 0;
      start_pending  = 1'b0;
      load_frame(frame_index);
    end
    if (cycle >= reset_edge + 2 && (in_reset || cycle <= release_edge + 1)) begin
      if ({job_credit, kout_valid, kin_credit, rec_valid, idle, band_drop} !== 9'h0) begin
        fail($sformatf("outputs in reset: job_credit %b kout_valid %b kin_credit %b rec_valid %b idle %b band_drop %b",
                       job_credit, kout_valid, kin_credit, rec_valid, idle, band_drop));
      end
    end

    // The table clear after reset holds idle low and the key credits back
    if (release_edge >= 0 && !in_reset && cycle > release_edge
        && cycle <= release_edge + CLEAR_CYCLES) begin
      if (idle !== 1'b0) begin
        fail($sformatf("idle high %0d cycles after reset, during the table clear",
                       cycle - release_edge));
      end
      if (kin_credit !== 4'h0) begin
        fail($sformatf("kin_credit %b %0d cycles after reset, during the table clear", kin_credit,
                       cycle - release_edge));
      end
    end
  endtask

  // Nothing is judged before the power-on reset has ended, since the
  // registers may start in any state.
  function automatic bit monitors_off();
    return release_edge < 0 || cycle >= reset_edge + 1 && (in_reset || cycle <= release_edge + 1);
  endfunction

  // ==========================================================================
  // What idle promises (Hendaye-VBA Interface, section 12.3)
  // ==========================================================================
  // Cycle n is the clock period that begins at edge n. An input offered in
  // cycle n is sampled at edge n + 1, and an output made at edge n shows in
  // cycle n. Both are read here at the edge that ends the cycle.
  localparam int HISTORY = 8;

  bit     hist_job   [HISTORY];
  bit     hist_kin   [HISTORY];
  bit     hist_input [HISTORY];
  bit     hist_rec   [HISTORY];
  longint sum_jobs      [HISTORY];
  longint sum_job_back  [HISTORY];
  longint sum_kin       [HISTORY][4];
  longint sum_kin_back  [HISTORY][4];
  longint sum_kout      [HISTORY];
  longint sum_kout_back [HISTORY];

  task automatic clear_history();
    for (int i = 0; i < HISTORY; i++) begin
      hist_job[i]      = 1'b0;
      hist_kin[i]      = 1'b0;
      hist_input[i]    = 1'b0;
      hist_rec[i]      = 1'b0;
      sum_jobs[i]      = 0;
      sum_job_back[i]  = 0;
      sum_kout[i]      = 0;
      sum_kout_back[i] = 0;
      for (int j = 0; j < 4; j++) begin
        sum_kin[i][j]      = 0;
        sum_kin_back[i][j] = 0;
      end
    end
    quiet_required = 1'b0;
  endtask

  function automatic int at(int back);
    return int'((cycle - 1 - longint'(back)) % HISTORY);
  endfunction

  task automatic check_idle();
    int         now;
    bit         lost;
    bit         jobs;
    logic [3:0] kins;
    bit         outputs_now;
    string      rule;

    // History of the cycle that ends at this edge. The accesses offered
    // in reset are lost and count as none.
    now   = at(0);
    lost  = cycle == release_edge;
    jobs  = job_valid && !lost;
    kins  = lost ? 4'h0 : kin_valid;
    hist_job[now]      = jobs;
    hist_kin[now]      = kins != 4'h0;
    hist_input[now]    = jobs || kins != 4'h0 || (cfg_valid && !lost);
    hist_rec[now]      = rec_valid === 1'b1;
    sum_jobs[now]      = sum_jobs[at(1)] + longint'(jobs);
    sum_job_back[now]  = sum_job_back[at(1)] + longint'(job_credit === 1'b1);
    sum_kout[now]      = sum_kout[at(1)] + longint'(kout_valid === 1'b1);
    sum_kout_back[now] = sum_kout_back[at(1)] + longint'(kout_credit && !lost);
    for (int j = 0; j < 4; j++) begin
      sum_kin[now][j]      = sum_kin[at(1)][j] + longint'(kins[j]);
      sum_kin_back[now][j] = sum_kin_back[at(1)][j] + longint'(kin_credit[j] === 1'b1);
    end
    if (monitors_off() || cycle <= release_edge + HISTORY) begin
      quiet_required = 1'b0;
      return;
    end

    outputs_now = kout_valid || rec_valid || kin_credit != 4'h0 || job_credit || band_drop;
    quiet_required = idle === 1'b1 || (quiet_required && !hist_input[at(2)]);
    if (quiet_required && outputs_now) begin
      fail($sformatf("idle: output while quiet (kout %b rec %b kin_credit %b job_credit %b band_drop %b)",
                     kout_valid, rec_valid, kin_credit, job_credit, band_drop));
    end
    if (hist_input[at(2)] && idle !== 1'b0) begin
      fail("idle high in the second cycle after an input");
    end
    if (idle === 1'b1) begin
      rule = "";
      if (hist_job[at(2)] || hist_job[at(3)]) begin
        rule = "job_valid in cycle t - 3 or t - 2";
      end else if (sum_job_back[at(1)] < sum_jobs[at(4)]) begin
        rule = "a job credit still out at cycle t - 1";
      end else if (hist_kin[at(2)]) begin
        rule = "kin_valid in cycle t - 2";
      end else if (sum_kout[now] != sum_kout_back[at(4)]) begin
        rule = "a key credit returned after cycle t - 4";
      end else if (hist_rec[now] || hist_rec[at(1)]) begin
        rule = "rec_valid in cycle t - 1 or t";
      end
      for (int j = 0; j < 4; j++) begin
        if (sum_kin_back[at(1)][j] < sum_kin[at(3)][j]) begin
          rule = $sformatf("a credit of sub-bank %0d still out at cycle t - 1", j);
        end
      end
      if (rule != "") begin
        fail({"idle high with ", rule});
      end
    end

    // idle is low two cycles after a write of register 14
    if (cycle == start_write + IDLE_FALL + 1 && idle !== 1'b0) begin
      fail("idle high two cycles after a write of register 14");
    end

    // A clear holds the key credits of its queues
    if (cycle > clear_write + 1 && cycle <= clear_write + CLEAR_CYCLES && kin_credit !== 4'h0) begin
      fail($sformatf("kin_credit %b %0d cycles into a clear", kin_credit, cycle - clear_write - 1));
    end
  endtask

  // ==========================================================================
  // Output ports
  // ==========================================================================
  task automatic monitor_outputs();
    if (monitors_off()) begin
      return;
    end
    if ($isunknown({job_credit, kout_valid, kin_credit, rec_valid, idle, band_drop})) begin
      fail("control output unknown");
      return;
    end

    if (job_credit) begin
      job_credits++;
      if (job_credits > JOB_CREDITS) begin
        fail("job_credit returned for a job not sent");
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (kin_credit[j]) begin
        kin_credits[j]++;
        if (kin_credits[j] > KIN_CREDITS) begin
          fail($sformatf("kin_credit[%0d] returned for a key not sent", j));
        end
      end
    end
    if (band_drop) begin
      drops_seen++;
    end

    if (kout_valid) begin
      monitor_key();
    end
    if (rec_valid) begin
      last_progress     = cycle;
      last_record_cycle = cycle;
      if (rec_held == REC_CREDITS) begin
        fail("rec_valid without a record credit");
      end
      rec_held++;
      rec_owed++;
      max_rec_held = rec_held > max_rec_held ? rec_held : max_rec_held;
      if ($isunknown(rec_data)) begin
        fail("record data unknown");
      end else begin
        check_record(rec_data);
      end
    end
  endtask

  task automatic monitor_key();
    logic [127:0] entry;
    logic [31:0]  h;

    last_progress = cycle;
    if (kout_held == KOUT_CREDITS) begin
      fail("kout_valid without a key credit");
    end
    kout_held++;
    kout_owed++;
    max_kout_held = kout_held > max_kout_held ? kout_held : max_kout_held;
    if (probe_wait) begin
      probe_wait = 1'b0;
      latency_checks++;
      if (cycle - 1 - probe_cycle != LANE_LATENCY) begin
        fail($sformatf("%s: first key %0d cycles after job_valid at an idle lane, expected %0d (job %h)",
                       frame_tag(), cycle - 1 - probe_cycle, LANE_LATENCY, probe_job));
      end
    end
    if ($isunknown(kout_data)) begin
      fail("kout_data unknown");
      return;
    end
    h = key_hash(kout_data[35:0]);
    if (kout_data[39:36] != h[31:28]) begin
      fail($sformatf("%s: key %h sent with home %h, hash gives %h", frame_tag(), kout_data[35:0],
                     kout_data[39:36], h[31:28]));
    end
    if (own_sent >= exp_own_count) begin
      fail($sformatf("%s: lane key %h beyond the model's %0d", frame_tag(), kout_data, exp_own_count));
    end else begin
      entry = expect_mem[exp_own_line + own_sent];
      if (entry[127:124] != SX_OWN || entry[39:0] != kout_data) begin
        fail($sformatf("%s: lane key %0d is %h, model %h", frame_tag(), own_sent, kout_data,
                       entry[39:0]));
      end
    end
    own_sent++;

    // Keys homed here go back to their sub-bank
    if (h[31:30] == 2'd0) begin
      kin_queue[h[29:28]].push_back(kout_data[35:0]);
    end
  endtask

  // ==========================================================================
  // Credit returns
  // ==========================================================================
  task automatic drive_credits();
    kout_credit <= 1'b0;
    rec_credit  <= 1'b0;
    if (hold_kout_left > 0) begin
      hold_kout_left--;
      last_progress = cycle;
    end else if (kout_owed > 0 && int'(next_random() % 100) < credit_pct) begin
      kout_credit <= 1'b1;
      kout_owed--;
      kout_held--;
    end
    if (hold_rec_left > 0) begin
      hold_rec_left--;
      last_progress = cycle;
    end else if (rec_owed > 0 && int'(next_random() % 100) < credit_pct) begin
      rec_credit <= 1'b1;
      rec_owed--;
      rec_held--;
    end
  endtask

  // ==========================================================================
  // Keys of the other lanes and of this one, to the sub-banks
  // ==========================================================================
  task automatic drive_keys();
    for (int lane = 0; lane < 4; lane++) begin
      while (pending[lane].size() != 0 && (int'(pending[lane][0][63:48]) <= own_sent
                                           || own_sent >= exp_own_count)) begin
        kin_queue[pending[lane][0][37:36]].push_back(pending[lane][0][35:0]);
        void'(pending[lane].pop_front());
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (kin_queue[j].size() != 0 && kin_credits[j] > 0) begin
        kin_valid[j] <= 1'b1;
        kin_data[36 * j +: 36] <= kin_queue[j].pop_front();
        kin_credits[j]--;
        min_kin_credits[j] = kin_credits[j] < min_kin_credits[j] ? kin_credits[j] : min_kin_credits[j];
        last_progress = cycle;
      end
    end
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  task automatic write_config(logic [3:0] address, logic [31:0] data, bit early);
    cfg_valid <= 1'b1;
    cfg_addr  <= address;
    cfg_data  <= data;
    last_config   = cycle;
    last_progress = cycle;
    if (address == 4'd14) begin
      start_write   = cycle;
      start_pending = 1'b1;
      if (!credits_home() && !early) begin
        fail("bench wrote register 14 with credits away");
      end
      if (data[16]) begin
        clear_write = cycle;
        clear_map();
      end
    end
  endtask

  task automatic offer_job(logic [159:0] line);
    assert (job_credits > 0) else fail("bench offered a job without a credit");
    job_valid <= 1'b1;
    job_data  <= line[149:0];
    job_credits--;
    min_job_credits = job_credits < min_job_credits ? job_credits : min_job_credits;
    last_progress = cycle;
    if (first_job_cycle < 0) begin
      first_job_cycle = cycle;
    end

    // The first key of pixel 0 leaves an idle lane after a fixed latency
    if (line[150] && idle === 1'b1 && idle_prev && job_credits == JOB_CREDITS - 1
        && kout_held == 0 && hold_kout_left == 0 && cycle > last_config + CONFIG_SETTLE
        && cycle > release_edge + 2) begin
      probe_wait  = 1'b1;
      probe_cycle = cycle;
      probe_job   = line[149:0];
    end
  endtask

  task automatic offer_round(logic [159:0] line);
    for (int j = 0; j < 4; j++) begin
      if (line[j]) begin
        if (kin_queue[j].size() != 0 || kin_credits[j] == 0) begin
          fail($sformatf("round key for sub-bank %0d cannot be offered at once", j));
        end
        kin_queue[j].push_back(line[8 + 36 * j +: 36]);
      end
    end
  endtask

  task automatic fetch();
    logic [159:0] line;
    bit config_sent;
    bit job_sent;

    config_sent = 1'b0;
    job_sent    = 1'b0;
    if (wait_left > 0) begin
      wait_left--;
      return;
    end

    // A write of register 14 waits until idle has risen after the last one
    if (start_pending && cycle > start_write + IDLE_FALL + 1 && idle === 1'b1) begin
      start_pending = 1'b0;
    end
    if (stamps_left > 0) begin
      if (!start_pending) begin
        write_config(4'd14, {16'h0, stamp_next}, 1'b0);
        stamp_next++;
        stamps_left--;
      end
      return;
    end

    while (!done) begin
      if (stim_ptr >= STIM_DEPTH) begin
        fail("stimulus has no end line");
        done = 1'b1;
        return;
      end
      line = stim_mem[stim_ptr];
      case (line[159:156])
        SL_JOB: begin
          if (job_sent || config_sent || job_credits == 0) begin
            return;
          end
          offer_job(line);
          job_sent = 1'b1;
          stim_ptr++;
        end
        SL_CFG: begin
          if (config_sent || line[35:32] == 4'd14 && start_pending) begin
            return;
          end
          write_config(line[35:32], line[31:0], line[40]);
          config_sent = 1'b1;
          stim_ptr++;
        end
        SL_KEY: begin
          pending[line[41:40]].push_back(line[63:0]);
          stim_ptr++;
        end
        SL_WAIT: begin
          stim_ptr++;
          if (line[31:0] != 0) begin
            wait_left = int'(line[31:0]) - 1;
            return;
          end
        end
        SL_CLOSE, SL_QUIET: begin
          if (!credits_home() || kout_owed != 0 || rec_owed != 0 || idle !== 1'b1) begin
            quiet_count = 0;
            return;
          end
          quiet_count++;
          if (quiet_count < (line[159:156] == SL_CLOSE ? DRAIN_CYCLES : int'(line[31:0]))) begin
            return;
          end
          quiet_count = 0;
          stim_ptr++;
          if (line[159:156] == SL_CLOSE) begin
            if (int'(line[31:0]) != frame_index) begin
              fail($sformatf("close of frame %0d while frame %0d is open", line[31:0], frame_index));
            end
            check_frame();
            if (line[63:32] != 0) begin
              $display("%s: %0d cycles, budget %0d", frame_tag(), cycle - start_write, line[63:32]);
              if (cycle - start_write > longint'(line[63:32])) begin
                fail($sformatf("%s: frame took %0d cycles from its start, budget %0d", frame_tag(),
                               cycle - start_write, line[63:32]));
              end
            end
            frame_index++;
            load_frame(frame_index);
          end
          return;
        end
        SL_RESET: begin
          rst_n      <= 1'b0;
          reset_left  = int'(line[31:0]) + 1;
          frame_index = int'(line[63:32]);
          stim_ptr++;
          drive_reset();
          return;
        end
        SL_STAMPS: begin
          stamps_left = int'(line[47:16]);
          stamp_next  = line[15:0];
          stim_ptr++;
          return;
        end
        SL_ROUND: begin
          offer_round(line);
          stim_ptr++;
          return;
        end
        SL_HOLD: begin
          if (line[0]) begin
            hold_kout_left = int'(line[47:16]);
          end
          if (line[1]) begin
            hold_rec_left = int'(line[47:16]);
          end
          stim_ptr++;
        end
        SL_END: begin
          done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("stimulus line %0d has kind %h", stim_ptr, line[159:156]));
          done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // Inputs sampled at edges a to b are lost, so the bench offers accesses
  // there that would show if they were taken.
  task automatic drive_reset();
    job_valid   <= 1'b1;
    job_data    <= {11'd3, 11'd8, {8{16'h0321}}};
    cfg_valid   <= 1'b1;
    cfg_addr    <= 4'd14;
    cfg_data    <= 32'h0001_7777;
    kin_valid   <= 4'hF;
    kin_data    <= {4{36'h0_0B0_0C0_0D}};
    kout_credit <= 1'b1;
    rec_credit  <= 1'b1;
    reset_left--;
    if (reset_left == 0) begin
      rst_n <= 1'b1;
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
        reset_left   = 8;
      end
      track_reset();
      check_idle();
      monitor_outputs();
      idle_prev = idle === 1'b1;

      job_valid <= 1'b0;
      cfg_valid <= 1'b0;
      kin_valid <= '0;
      if (reset_left > 0) begin
        drive_reset();
      end else if (!in_reset) begin
        drive_credits();
        fetch();
        if (reset_left == 0) begin
          drive_keys();
        end
      end

      if (cycle - last_progress > longint'(STALL_LIMIT)) begin
        fail($sformatf("run %s: no transfer for %0d cycles (frame %0d of %0d, stimulus line %0d)",
                       test_name, STALL_LIMIT, frame_index, frame_count, stim_ptr));
        fail($sformatf("credits: job %0d kin %0d %0d %0d %0d, keys held %0d, records held %0d, idle %b",
                       job_credits, kin_credits[0], kin_credits[1], kin_credits[2], kin_credits[3],
                       kout_held, rec_held, idle));
        finish_run();
      end else if (cycle > longint'(MAX_CYCLES)) begin
        fail($sformatf("run %s: still running after %0d cycles", test_name, MAX_CYCLES));
        finish_run();
      end else if (done) begin
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  task automatic finish_run();
    finished = 1'b1;
    if (frame_index != frame_count) begin
      fail($sformatf("run %s: %0d of %0d frames closed", test_name, frame_index, frame_count));
    end
    if (test_name == "backpressure") begin
      if (min_job_credits != 0 || max_kout_held != KOUT_CREDITS || max_rec_held != REC_CREDITS) begin
        fail($sformatf("run %s: credits not used up (job %0d left, kout %0d held, rec %0d held)",
                       test_name, min_job_credits, max_kout_held, max_rec_held));
      end
      for (int j = 0; j < 4; j++) begin
        if (min_kin_credits[j] != 0) begin
          fail($sformatf("run %s: kin queue %0d never filled (%0d credits left)", test_name, j,
                         min_kin_credits[j]));
        end
      end
    end
    if (test_name == "workload" && first_job_cycle >= 0) begin
      $display("FIGURE cycles %0d", last_record_cycle - first_job_cycle);
    end
    $display("FIGURE latency_checks %0d", latency_checks);
    $display("run %s: %0d frames checked, %0d keys, %0d records, %0d cycles, %0d errors", test_name,
             frames_checked, keys_checked, records_checked, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
