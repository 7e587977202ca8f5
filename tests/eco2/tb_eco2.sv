// ============================================================================
// tb_eco2.sv : directed bench of ECO 2, refused configuration packets
// ============================================================================
// Drives vba_top at its ports only (s_axis in, m_axis out, clk, rst_n,
// scan_en = 0, scan_in = 0) and checks the release 1.6 rule of the
// Hendaye-VBA Interface, sections 3.2 and 3.3, and of the Hendaye-VBA
// Specification, section 9.3: a configuration packet whose W is 0 or not a
// multiple of 8, or whose H is 0, is handled as a configuration packet of
// wrong length. Each case starts with a reset and ends with a quiet window.
//
// Plusargs: +data=FILE (written by eco2_data.py, default eco2_data.hex),
// +case=NAME (run one case), +seed=N, +gap_pct=P (s_axis gaps, default 15),
// +ready_low_pct=P (m_axis_tready low, default 15), +period_ns=P, and for
// the bench's own fault tests +inject=FAULT and +inject_at=N.
// Ends with "N passed, N failed" and "ECO2 PASS", or "ECO2 FAIL" and $fatal.
module tb_eco2;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, limits and formats
  // ==========================================================================
  localparam int DATA_DEPTH    = 8192;
  localparam int MAX_CAMERAS   = 8;
  localparam int RESET_CYCLES  = 16;    // rst_n low at each case start
  localparam int ASSERT_AFTER  = 6;     // cycles of reset before the design's assertions count
  localparam int RELEASE_LIMIT = 200;   // cycles from rst_n high to s_axis_tready
  localparam int STALL_LIMIT   = 3000;  // cycles with no transfer on either port while waiting
  localparam int HOLD_CYCLES   = 600;   // cycles that case eof_waits keeps the record waiting
  localparam int QUIET_CYCLES  = 1000;  // cycles at a case end in which no record may appear
  localparam int PRINT_LIMIT   = 20;    // errors printed per case
  localparam int CLEAR_WINDOW  = 200;   // cycles after reset inside the 256-cycle table clear

  localparam logic [1:0] HIT    = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] FULL   = 2'd2;
  localparam logic [1:0] EOF    = 2'd3;

  localparam int KEEP     = -1;  // keep the camera's W or H
  localparam int NOMINAL  = -1;  // depth packet of H*W/8 beats
  localparam int NO_DEPTH = 255; // frame without a depth packet

  // Cameras of the data file
  localparam int CAM_BASE  = 0;  // 32x4
  localparam int CAM_W8H1  = 1;  // 8x1
  localparam int CAM_W2040 = 2;  // 2040x1
  localparam int CAM_H2047 = 3;  // 8x2047

  // Frame numbers: accepted frames have low bytes 0x01 to 0x7F, refused
  // packets carry 0xBA80 and up, so a record of a refused packet is known by
  // its number alone.
  localparam logic [15:0] REFUSED_BASE = 16'hBA80;

  // Expected key types of a frame
  localparam bit ALL_INSERT = 1'b0;
  localparam bit ALL_HIT    = 1'b1;

  typedef struct packed {
    logic [15:0] number;
    logic        truncated;
    logic        length_error;
    logic [7:0]  discarded;
    logic        clear;       // the frame's own configuration clears the map
    logic        kind;        // ALL_INSERT or ALL_HIT
    logic [7:0]  camera;      // walked image, NO_DEPTH for none
  } frame_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk      = 1'b0;
  logic         rst_n    = 1'b0;
  logic [127:0] s_tdata  = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tlast  = 1'b0;
  logic         s_tuser  = 1'b0;
  logic         s_tready_dut;
  logic [63:0]  m_tdata_dut;
  logic         m_tvalid_dut;
  logic         m_tlast_dut;
  logic         m_tready_dut;
  logic [15:0]  scan_out;

  // The bench's view of the ports, equal to the design's unless +inject
  // names a fault (section "Fault injection" below)
  logic         s_tready;
  logic [63:0]  m_tdata;
  logic         m_tvalid;
  logic         m_tlast;
  logic         m_tready;

  vba_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_tdata),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready_dut),
    .s_axis_tlast  (s_tlast),
    .s_axis_tuser  (s_tuser),
    .m_axis_tdata  (m_tdata_dut),
    .m_axis_tvalid (m_tvalid_dut),
    .m_axis_tready (m_tready_dut),
    .m_axis_tlast  (m_tlast_dut),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options and data
  // ==========================================================================
  string  data_file;
  string  only_case;
  string  inject;
  int     inject_at;
  int     seed;
  int     gap_pct;
  int     ready_low_pct;
  real    period_ns;

  logic [127:0] data_mem [DATA_DEPTH];
  int           camera_count;
  int           cfg_at     [MAX_CAMERAS];
  int           depth_at   [MAX_CAMERAS];
  int           depth_len  [MAX_CAMERAS];
  int           key_count  [MAX_CAMERAS];
  bit           key_set    [logic [39:0]];   // {camera, key}

  function automatic void read_options();
    if (!$value$plusargs("data=%s", data_file)) data_file = "eco2_data.hex";
    if (!$value$plusargs("case=%s", only_case)) only_case = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gap_pct=%d", gap_pct)) gap_pct = 15;
    if (!$value$plusargs("ready_low_pct=%d", ready_low_pct)) ready_low_pct = 15;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("inject_at=%d", inject_at)) inject_at = 20;
  endfunction

  // The clock starts after the options are read at time 0
  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  task automatic load_data();
    logic [127:0] entry;
    for (int i = 0; i < DATA_DEPTH; i++) data_mem[i] = 'x;
    $readmemh(data_file, data_mem);
    if (data_mem[0][127:96] !== 32'hEC020001) begin
      $fatal(1, "ECO2 FAIL: data file %s is missing or not an ECO 2 data file", data_file);
    end
    camera_count = int'(data_mem[0][7:0]);
    if (camera_count < 4 || camera_count > MAX_CAMERAS) begin
      $fatal(1, "ECO2 FAIL: data file %s has %0d cameras", data_file, camera_count);
    end
    for (int c = 0; c < camera_count; c++) begin
      entry        = data_mem[1 + c];
      cfg_at[c]    = int'(entry[23:0]);
      depth_at[c]  = int'(entry[47:24]);
      depth_len[c] = int'(entry[71:48]);
      key_count[c] = int'(entry[119:96]);
      for (int k = 0; k < key_count[c]; k++) begin
        key_set[{4'(c), data_mem[int'(entry[95:72]) + k][35:0]}] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Random numbers: one xorshift for the s_axis gaps, one for m_axis_tready,
  // so that every simulator draws the same sequences
  // ==========================================================================
  logic [31:0] gap_state   = 32'h2545F491;
  logic [31:0] ready_state = 32'h9E3779B9;

  function automatic int unsigned next_gap();
    gap_state ^= gap_state << 13;
    gap_state ^= gap_state >> 17;
    gap_state ^= gap_state << 5;
    return gap_state;
  endfunction

  function automatic int unsigned next_ready();
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return ready_state;
  endfunction

  // ==========================================================================
  // Case bookkeeping
  // ==========================================================================
  string  case_name = "none";
  int     case_errors;
  int     case_printed;
  bit     aborted;
  int     cases_passed;
  int     hold_beats;
  int     start_beats;
  longint release_cycle;
  int     cases_failed;
  string  failed_names;
  longint cycle = 0;
  longint last_progress = 0;

  function automatic void fail(string message);
    case_errors++;
    case_printed++;
    if (case_printed <= PRINT_LIMIT) begin
      $display("ERROR [%s] cycle %0d: %s", case_name, cycle, message);
    end else if (case_printed == PRINT_LIMIT + 1) begin
      $display("ERROR [%s] further errors of this case are counted, not printed", case_name);
    end
  endfunction

  // An error that can repeat for every key record of a frame is printed
  // once a frame and counted every time; the frame's end prints the count.
  int repeats [string];

  function automatic void fail_each(string kind, string message);
    if (!repeats.exists(kind)) begin
      repeats[kind] = 0;
      fail(message);
    end else begin
      repeats[kind]++;
      case_errors++;
    end
  endfunction

  function automatic void report_repeats();
    foreach (repeats[kind]) begin
      if (repeats[kind] != 0) begin
        $display("ERROR [%s] cycle %0d: %0d more key records of this frame: %s", case_name, cycle,
                 repeats[kind], kind);
      end
    end
    repeats.delete();
  endfunction

  function automatic string describe(logic [64:0] rec);
    logic [63:0] d;
    d = rec[63:0];
    if (d[63:62] == EOF) begin
      return $sformatf("end-of-frame frame 0x%04h truncated %0d length_error %0d listed %0d full %0d bands %0d discarded %0d tlast %0d",
                       d[59:44], d[61], d[60], d[43:28], d[27:16], d[15:8], d[7:0], rec[64]);
    end
    return $sformatf("%s frame byte 0x%02h slot 0x%04h key 0x%09h tlast %0d",
                     d[63:62] == HIT ? "hit" : d[63:62] == INSERT ? "insert" : "full",
                     d[59:52], d[51:36], d[35:0], rec[64]);
  endfunction

  // ==========================================================================
  // Intake driver: beats {tuser, tlast, data}, held until taken
  // ==========================================================================
  logic [129:0] tx_q [$];
  int           beats_taken = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      s_tvalid <= 1'b0;
    end else begin
      if (s_tvalid && s_tready === 1'b1) begin
        beats_taken++;
        last_progress = cycle;
      end
      if (!s_tvalid || s_tready === 1'b1) begin
        if (tx_q.size() != 0 && !(gap_pct > 0 && int'(next_gap() % 100) < gap_pct)) begin
          logic [129:0] beat;
          beat = tx_q.pop_front();
          s_tvalid <= 1'b1;
          s_tuser  <= beat[129];
          s_tlast  <= beat[128];
          s_tdata  <= beat[127:0];
        end else begin
          s_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic bit intake_idle();
    return tx_q.size() == 0 && !s_tvalid;
  endfunction

  // ==========================================================================
  // Record port: back-pressure, hand-shake rule and record checker
  // ==========================================================================
  logic ready_q  = 1'b0;
  bit   eof_hold = 1'b0;   // keep an end-of-frame record waiting on m_axis

  always @(posedge clk) begin
    ready_q <= ready_low_pct == 0 || int'(next_ready() % 100) >= ready_low_pct;
  end

  frame_t       exp_q [$];
  bit           monitor_on = 1'b0;
  bit           shown_wait = 1'b0;
  logic [64:0]  shown_word;

  // Per frame
  bit           frame_started;
  bit           keys_seen [logic [35:0]];
  int           key_records;
  int           hit_records;
  int           insert_records;
  int           stray_records;

  // Slots since the last reset or clear
  logic [15:0]  slot_of_key [logic [35:0]];
  logic [35:0]  key_of_slot [logic [15:0]];

  function automatic void forget_slots();
    slot_of_key.delete();
    key_of_slot.delete();
  endfunction

  function automatic void new_frame_state();
    frame_started  = 1'b0;
    keys_seen.delete();
    key_records    = 0;
    hit_records    = 0;
    insert_records = 0;
    stray_records  = 0;
  endfunction

  function automatic bit refused_number(logic [15:0] number);
    return number[15:8] == REFUSED_BASE[15:8] && number[7];
  endfunction

  function automatic void check_key(frame_t f, logic [64:0] rec);
    logic [63:0] d;
    logic [35:0] key;
    logic [15:0] slot;
    d    = rec[63:0];
    key  = d[35:0];
    slot = d[51:36];
    if (rec[64]) fail($sformatf("frame 0x%04h: tlast on a key record: %s", f.number, describe(rec)));
    if (d[61:60] != 2'b00) fail($sformatf("frame 0x%04h: bits [61:60] not 0: %s", f.number, describe(rec)));
    if (d[59:52] != f.number[7:0]) begin
      stray_records++;
      if (d[59]) begin
        fail_each("frame byte of a refused packet", $sformatf(
                  "key record of a refused packet's frame number (expected frame 0x%04h): %s", f.number,
                  describe(rec)));
      end else begin
        fail_each("frame byte of another frame", $sformatf(
                  "key record with frame byte 0x%02h, expected frame 0x%04h: %s", d[59:52], f.number,
                  describe(rec)));
      end
      return;
    end
    if (d[63:62] == FULL) begin
      fail_each("full record", $sformatf("frame 0x%04h: full record, no bucket can be full here: %s",
                f.number, describe(rec)));
      return;
    end
    key_records++;
    if (f.camera == 8'(NO_DEPTH) || !key_set.exists({4'(f.camera), key})) begin
      fail_each("key not walked", $sformatf("frame 0x%04h: key not walked by the frame's image: %s",
                f.number, describe(rec)));
    end
    if (keys_seen.exists(key)) begin
      fail_each("key listed twice", $sformatf("frame 0x%04h: key listed twice in the frame: %s", f.number,
                describe(rec)));
    end
    keys_seen[key] = 1'b1;
    if (d[63:62] == INSERT) begin
      insert_records++;
      if (f.kind == ALL_HIT) begin
        fail_each("insert instead of hit", $sformatf("frame 0x%04h: insert where the key must hit: %s",
                  f.number, describe(rec)));
      end
      if (slot_of_key.exists(key)) begin
        fail_each("insert of a key with a slot", $sformatf(
                  "frame 0x%04h: insert of a key that has had slot 0x%04h since the last reset or clear: %s",
                  f.number, slot_of_key[key], describe(rec)));
      end else if (key_of_slot.exists(slot)) begin
        fail_each("slot held by another key", $sformatf("frame 0x%04h: slot already held by key 0x%09h: %s",
                  f.number, key_of_slot[slot], describe(rec)));
      end else begin
        slot_of_key[key]  = slot;
        key_of_slot[slot] = key;
      end
    end else begin
      hit_records++;
      if (f.kind == ALL_INSERT) begin
        fail_each("hit instead of insert", $sformatf("frame 0x%04h: hit where the key must be inserted: %s",
                  f.number, describe(rec)));
      end
      if (!slot_of_key.exists(key)) begin
        fail_each("hit without a slot", $sformatf(
                  "frame 0x%04h: hit for a key with no slot since the last reset or clear: %s", f.number,
                  describe(rec)));
      end else if (slot_of_key[key] != slot) begin
        fail_each("key moved", $sformatf("frame 0x%04h: key moved from slot 0x%04h: %s", f.number,
                  slot_of_key[key], describe(rec)));
      end
    end
  endfunction

  function automatic void check_eof(frame_t f, logic [64:0] rec);
    logic [63:0] d;
    int expected_listed;
    int missing;
    d = rec[63:0];
    expected_listed = f.camera == 8'(NO_DEPTH) ? 0 : key_count[f.camera];
    $display("  [%s] record: %s (%0d key records: %0d insert, %0d hit, %0d of other frames)", case_name,
             describe(rec), key_records, insert_records, hit_records, stray_records);
    if (!rec[64]) fail($sformatf("frame 0x%04h: end-of-frame record without tlast", f.number));
    if (d[61] != f.truncated) begin
      fail($sformatf("frame 0x%04h: truncated bit %0d, expected %0d", f.number, d[61], f.truncated));
    end
    if (d[60] != f.length_error) begin
      fail($sformatf("frame 0x%04h: length error bit %0d, expected %0d", f.number, d[60], f.length_error));
    end
    if (d[59:44] != f.number) begin
      fail($sformatf("end-of-frame record carries frame number 0x%04h, expected 0x%04h", d[59:44], f.number));
    end
    if (int'(d[43:28]) != key_records) begin
      fail($sformatf("frame 0x%04h: listed field %0d, but %0d hit and insert records were seen", f.number,
                     d[43:28], key_records));
    end
    if (int'(d[43:28]) != expected_listed) begin
      fail($sformatf("frame 0x%04h: listed field %0d, the image walks %0d keys", f.number, d[43:28],
                     expected_listed));
    end
    if (d[27:16] != 12'd0) fail($sformatf("frame 0x%04h: full field %0d, expected 0", f.number, d[27:16]));
    if (d[15:8] != 8'd0) fail($sformatf("frame 0x%04h: bands dropped %0d, expected 0", f.number, d[15:8]));
    if (d[7:0] != f.discarded) begin
      fail($sformatf("frame 0x%04h: discarded field %0d, expected %0d", f.number, d[7:0], f.discarded));
    end
    missing = 0;
    if (f.camera != 8'(NO_DEPTH)) begin
      foreach (key_set[entry]) begin
        if (entry[39:36] == 4'(f.camera) && !keys_seen.exists(entry[35:0])) missing++;
      end
    end
    if (missing != 0) fail($sformatf("frame 0x%04h: %0d walked keys had no record", f.number, missing));
  endfunction

  function automatic void check_record(logic [64:0] rec);
    frame_t f;
    if (exp_q.size() == 0) begin
      fail_each("record while no frame is expected", $sformatf("record while no frame is expected: %s",
                describe(rec)));
      if (rec[63:62] == EOF) begin
        $display("  [%s] record: %s (no frame expected)", case_name, describe(rec));
        report_repeats();
      end
      return;
    end
    f = exp_q[0];
    if (!frame_started) begin
      frame_started = 1'b1;
      if (f.clear) forget_slots();
    end
    if (rec[63:62] != EOF) begin
      check_key(f, rec);
    end else if (rec[59:44] != f.number && refused_number(rec[59:44])) begin
      // A frame opened by a refused packet: report it and go on waiting
      fail($sformatf("end-of-frame record of a refused packet (expected frame 0x%04h next): %s", f.number,
                     describe(rec)));
      $display("  [%s] record: %s (refused packet's frame, %0d key records before it)", case_name,
               describe(rec), key_records + stray_records);
      report_repeats();
      new_frame_state();
      frame_started = 1'b1;
    end else begin
      check_eof(f, rec);
      report_repeats();
      void'(exp_q.pop_front());
      new_frame_state();
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      shown_wait <= 1'b0;
    end else if (monitor_on) begin
      if (m_tvalid !== 1'b0 && m_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid is %b", m_tvalid));
      end else begin
        if (shown_wait) begin
          if (m_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell before the shown record was taken");
          end else if ({m_tlast, m_tdata} !== shown_word) begin
            fail($sformatf("shown record changed before it was taken: %s, then %s", describe(shown_word),
                           describe({m_tlast, m_tdata})));
          end
        end
        if (m_tvalid === 1'b1 && $isunknown({m_tlast, m_tdata})) begin
          fail($sformatf("record with unknown bits: last %b data %h", m_tlast, m_tdata));
        end
        if (m_tvalid === 1'b1 && m_tready) begin
          last_progress = cycle;
          shown_wait   <= 1'b0;
          check_record({m_tlast, m_tdata});
        end else begin
          shown_wait <= m_tvalid === 1'b1;
          shown_word <= {m_tlast, m_tdata};
        end
      end
    end
  end

  // ==========================================================================
  // Fault injection
  // ==========================================================================
  // +inject=NAME alters the ports as the bench sees them, so that each check
  // can be seen to fail on a bad input (make selftest). Key faults hit the
  // key record with index +inject_at in the case (default 20), record faults
  // the case's first end-of-frame record. Without +inject the bench sees the
  // design's ports unchanged.
  localparam int INJ_NONE         = 0;
  localparam int INJ_KEY_TLAST    = 1;   // tlast on a key record
  localparam int INJ_KEY_BITS     = 2;   // bit 60 of a key record set
  localparam int INJ_KEY_FRAME    = 3;   // frame byte of another frame
  localparam int INJ_KEY_FULL     = 4;   // key record turned into a full record
  localparam int INJ_KEY_DUP      = 5;   // the previous key record again
  localparam int INJ_KEY_UNKNOWN  = 6;   // a key that the image does not walk
  localparam int INJ_TYPE_HIT     = 7;   // insert shown as hit
  localparam int INJ_TYPE_INSERT  = 8;   // hit shown as insert
  localparam int INJ_KEY_MOVED    = 9;   // slot of a key changed
  localparam int INJ_SLOT_CLASH   = 10;  // slot of the previous key record
  localparam int INJ_EOF_TLAST    = 11;  // end-of-frame record without tlast
  localparam int INJ_EOF_NUMBER   = 12;  // other frame number
  localparam int INJ_EOF_TRUNC    = 13;  // truncated bit flipped
  localparam int INJ_EOF_LENERR   = 14;  // length error bit flipped
  localparam int INJ_EOF_LISTED   = 15;  // listed field plus one
  localparam int INJ_EOF_FULL     = 16;  // full field 1
  localparam int INJ_EOF_BANDS    = 17;  // bands dropped field 1
  localparam int INJ_EOF_DISC     = 18;  // discarded field flipped in bit 0
  localparam int INJ_EXTRA_RECORD = 19;  // a record in the quiet window
  localparam int INJ_SHOWN_CHANGE = 20;  // waiting record changes for a cycle
  localparam int INJ_SHOWN_DROP   = 21;  // m_axis_tvalid drops for a cycle
  localparam int INJ_NO_RELEASE   = 22;  // s_axis_tready never rises
  localparam int INJ_M_HOLD       = 23;  // m_axis_tready low after 10 records
  localparam int INJ_HELD_NUMBER  = 24;  // waiting end-of-frame record of another frame
  localparam int INJ_NO_HOLD      = 25;  // the bench does not hold the record
  localparam int INJ_X_DATA       = 26;  // unknown bit in a key record (four-state only)
  localparam int INJ_X_VALID      = 27;  // unknown m_axis_tvalid (four-state only)

  int          inject_code = INJ_NONE;
  int          case_records;      // records taken in the case
  bit          eof_taken;         // an end-of-frame record was taken in the case
  bit          extra_done;
  bit          extra_arm;         // the case is in its quiet window
  logic [63:0] prev_key_record;
  int          hold_count;        // cycles that the held record has waited

  function automatic int inject_code_of(string name);
    case (name)
      "":               return INJ_NONE;
      "key_tlast":      return INJ_KEY_TLAST;
      "key_bits":       return INJ_KEY_BITS;
      "key_frame":      return INJ_KEY_FRAME;
      "key_full":       return INJ_KEY_FULL;
      "key_dup":        return INJ_KEY_DUP;
      "key_unknown":    return INJ_KEY_UNKNOWN;
      "type_hit":       return INJ_TYPE_HIT;
      "type_insert":    return INJ_TYPE_INSERT;
      "key_moved":      return INJ_KEY_MOVED;
      "slot_clash":     return INJ_SLOT_CLASH;
      "eof_tlast":      return INJ_EOF_TLAST;
      "eof_number":     return INJ_EOF_NUMBER;
      "eof_trunc":      return INJ_EOF_TRUNC;
      "eof_lenerr":     return INJ_EOF_LENERR;
      "eof_listed":     return INJ_EOF_LISTED;
      "eof_full":       return INJ_EOF_FULL;
      "eof_bands":      return INJ_EOF_BANDS;
      "eof_disc":       return INJ_EOF_DISC;
      "extra_record":   return INJ_EXTRA_RECORD;
      "shown_change":   return INJ_SHOWN_CHANGE;
      "shown_drop":     return INJ_SHOWN_DROP;
      "no_release":     return INJ_NO_RELEASE;
      "m_hold":         return INJ_M_HOLD;
      "held_number":    return INJ_HELD_NUMBER;
      "no_hold":        return INJ_NO_HOLD;
      "x_data":         return INJ_X_DATA;
      "x_valid":        return INJ_X_VALID;
      default:          return -1;
    endcase
  endfunction

  // m_axis_tready: random back-pressure, and low while an end-of-frame
  // record is to be held
  assign m_tready = ready_q && !(eof_hold && inject_code != INJ_NO_HOLD && m_tvalid === 1'b1
                                 && m_tlast === 1'b1)
                    && !(inject_code == INJ_M_HOLD && case_records >= 10);
  assign m_tready_dut = m_tready;

  always_comb begin
    logic key_hit;
    logic eof_hit;
    s_tready     = s_tready_dut;
    m_tdata      = m_tdata_dut;
    m_tvalid     = m_tvalid_dut;
    m_tlast      = m_tlast_dut;
    key_hit = m_tvalid_dut === 1'b1 && m_tdata_dut[63:62] != EOF && case_records == inject_at;
    eof_hit = m_tvalid_dut === 1'b1 && m_tdata_dut[63:62] == EOF && !eof_taken;
    case (inject_code)
      INJ_KEY_TLAST:   if (key_hit) m_tlast = 1'b1;
      INJ_KEY_BITS:    if (key_hit) m_tdata[60] = 1'b1;
      INJ_KEY_FRAME:   if (key_hit) m_tdata[59:52] = m_tdata_dut[59:52] ^ 8'h40;
      INJ_KEY_FULL:    if (key_hit) m_tdata[63:62] = FULL;
      INJ_KEY_DUP:     if (key_hit) m_tdata[51:0] = prev_key_record[51:0];
      INJ_KEY_UNKNOWN: if (key_hit) m_tdata[35:0] = m_tdata_dut[35:0] ^ 36'h800800800;
      INJ_TYPE_HIT:    if (key_hit) m_tdata[63:62] = HIT;
      INJ_TYPE_INSERT: if (key_hit) m_tdata[63:62] = INSERT;
      INJ_KEY_MOVED:   if (key_hit) m_tdata[37:36] = m_tdata_dut[37:36] ^ 2'b01;
      INJ_SLOT_CLASH:  if (key_hit) m_tdata[51:36] = prev_key_record[51:36];
      INJ_EOF_TLAST:   if (eof_hit) m_tlast = 1'b0;
      INJ_EOF_NUMBER:  if (eof_hit) m_tdata[59:44] = m_tdata_dut[59:44] ^ 16'h0100;
      INJ_EOF_TRUNC:   if (eof_hit) m_tdata[61] = ~m_tdata_dut[61];
      INJ_EOF_LENERR:  if (eof_hit) m_tdata[60] = ~m_tdata_dut[60];
      INJ_EOF_LISTED:  if (eof_hit) m_tdata[43:28] = m_tdata_dut[43:28] + 16'd1;
      INJ_EOF_FULL:    if (eof_hit) m_tdata[27:16] = 12'd1;
      INJ_EOF_BANDS:   if (eof_hit) m_tdata[15:8] = 8'd1;
      INJ_EOF_DISC:    if (eof_hit) m_tdata[0] = ~m_tdata_dut[0];
      INJ_EXTRA_RECORD: begin
        if (extra_arm && !extra_done && m_tvalid_dut !== 1'b1) begin
          m_tvalid = 1'b1;
          m_tlast  = 1'b1;
          m_tdata  = {EOF, 2'b00, 16'h0077, 44'h0};
        end
      end
      INJ_SHOWN_CHANGE: if (hold_count == 100) m_tdata[0] = ~m_tdata_dut[0];
      INJ_SHOWN_DROP:   if (hold_count == 100) m_tvalid = 1'b0;
      INJ_NO_RELEASE:   s_tready = 1'b0;
      INJ_HELD_NUMBER:  if (eof_hold && m_tvalid_dut === 1'b1 && m_tdata_dut[63:62] == EOF)
                          m_tdata[59:44] = m_tdata_dut[59:44] ^ 16'h0100;
      INJ_X_DATA:       if (key_hit) m_tdata[0] = 1'bx;
      INJ_X_VALID:      if (key_hit) m_tvalid = 1'bx;
      default: ;
    endcase
  end

  // Record counts of the fault injection, kept at each transfer
  always @(posedge clk) begin
    if (m_tvalid === 1'b1 && m_tready && monitor_on && rst_n) begin
      case_records <= case_records + 1;
      if (m_tdata[63:62] == EOF) begin
        eof_taken <= 1'b1;
      end else begin
        prev_key_record <= m_tdata;
      end
      if (inject_code == INJ_EXTRA_RECORD && m_tvalid_dut !== 1'b1) extra_done <= 1'b1;
    end
    extra_arm  <= case_records != 0 && exp_q.size() == 0 && intake_idle();
    hold_count <= (eof_hold && m_tvalid_dut === 1'b1 && m_tlast_dut === 1'b1) ? hold_count + 1 : 0;
  end

  // ==========================================================================
  // Stimulus of the cases (called at the falling edge)
  // ==========================================================================
  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  bit asserts_on = 1'b0;

  task automatic dut_reset();
    monitor_on = 1'b0;
    eof_hold   = 1'b0;
    rst_n      = 1'b0;
    tx_q.delete();
    exp_q.delete();
    for (int i = 0; i < RESET_CYCLES; i++) begin
      tick();
      if (i == ASSERT_AFTER && !asserts_on) begin
        asserts_on = 1'b1;
        $asserton;
      end
    end
    rst_n = 1'b1;
    forget_slots();
    new_frame_state();
    for (int i = 0; i < RELEASE_LIMIT && s_tready !== 1'b1; i++) tick();
    if (s_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready did not rise within %0d cycles of the reset's end", RELEASE_LIMIT));
      aborted = 1'b1;
    end
    release_cycle = cycle;
    monitor_on    = 1'b1;
    last_progress = cycle;
  endtask

  task automatic push_packet(logic [127:0] beats [$], bit is_config);
    for (int i = 0; i < beats.size(); i++) begin
      tx_q.push_back({is_config && i == 0, i == beats.size() - 1, beats[i]});
    end
  endtask

  // Configuration packet of a camera, with W or H replaced where given
  // unused_ones sets the unused bits [15:11] and [31:27] of word 1
  task automatic send_config(int camera, logic [15:0] number, bit clear, int width = KEEP,
                             int height = KEEP, int beats = 5, bit unused_ones = 1'b0);
    logic [127:0] packet [$];
    logic [127:0] beat;
    for (int i = 0; i < beats; i++) begin
      beat = i < 5 ? data_mem[cfg_at[camera] + i] : 128'h0;
      if (i == 0) begin
        beat[16:0] = {clear, number};
        if (width != KEEP) beat[42:32] = 11'(width);
        if (height != KEEP) beat[58:48] = 11'(height);
        if (unused_ones) begin
          beat[47:43] = 5'h1F;
          beat[63:59] = 5'h1F;
        end
      end
      packet.push_back(beat);
    end
    push_packet(packet, 1'b1);
  endtask

  // A configuration packet that release 1.6 refuses, built on the base camera
  int refused_sent;

  task automatic send_refused(bit clear, int width, int height, int beats = 5, bit unused_ones = 1'b0);
    logic [15:0] number;
    number = REFUSED_BASE + 16'(refused_sent % 128);
    refused_sent++;
    send_config(CAM_BASE, number, clear, width, height, beats, unused_ones);
  endtask

  task automatic send_depth(int camera, int beats = NOMINAL);
    logic [127:0] packet [$];
    int count;
    count = beats == NOMINAL ? depth_len[camera] : beats;
    for (int i = 0; i < count; i++) begin
      packet.push_back(i < depth_len[camera] ? data_mem[depth_at[camera] + i] : 128'h0);
    end
    push_packet(packet, 1'b0);
  endtask

  task automatic expect_frame(logic [15:0] number, bit truncated, bit length_error, int discarded,
                              int camera, bit kind, bit clear = 1'b0);
    frame_t f;
    f.number       = number;
    f.truncated    = truncated;
    f.length_error = length_error;
    f.discarded    = 8'(discarded);
    f.clear        = clear;
    f.kind         = kind;
    f.camera       = 8'(camera);
    exp_q.push_back(f);
  endtask

  // An accepted frame of a camera: configuration, depth packet, expectation
  task automatic frame(int camera, logic [15:0] number, bit length_error, int discarded, bit kind,
                       bit clear = 1'b0);
    expect_frame(number, 1'b0, length_error, discarded, camera, kind, clear);
    send_config(camera, number, clear);
    send_depth(camera);
  endtask

  task automatic stall(string what);
    fail($sformatf("stall: no transfer for %0d cycles while %s (%0d beats not taken, s_axis_tready %b, m_axis_tvalid %b, m_axis_tready %b, %0d frames still expected)",
                   STALL_LIMIT, what, tx_q.size() + int'(s_tvalid), s_tready, m_tvalid, m_tready, exp_q.size()));
    aborted = 1'b1;
  endtask

  // Every expected record has been taken
  task automatic wait_frames();
    if (aborted) return;
    while (exp_q.size() != 0 || !intake_idle()) begin
      tick();
      if (cycle - last_progress > STALL_LIMIT) begin
        stall($sformatf("waiting for the end-of-frame record of frame 0x%04h",
                        exp_q.size() != 0 ? exp_q[0].number : 16'h0));
        return;
      end
    end
  endtask

  // Every beat has been taken
  task automatic wait_sent();
    if (aborted) return;
    while (!intake_idle()) begin
      tick();
      if (cycle - last_progress > STALL_LIMIT) begin
        stall("waiting for s_axis to take the stimulus");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  function automatic bit selected(string name);
    return only_case == "" || only_case == name;
  endfunction

  task automatic begin_case(string name);
    case_name    = name;
    case_errors  = 0;
    case_printed = 0;
    aborted      = 1'b0;
    refused_sent = 0;
    case_records = 0;
    eof_taken    = 1'b0;
    extra_done   = 1'b0;
    $display("CASE %s: start at cycle %0d", name, cycle);
    dut_reset();
  endtask

  task automatic end_case();
    string how;
    wait_frames();
    if (!aborted) begin
      // No record may follow: a refused packet has none of its own
      tick(QUIET_CYCLES);
    end
    if (case_errors == 0) begin
      cases_passed++;
      $display("CASE %s: PASS", case_name);
    end else begin
      cases_failed++;
      failed_names = {failed_names, " ", case_name};
      how = aborted ? ", ended by the watchdog" : "";
      $display("CASE %s: FAIL (%0d errors%s)", case_name, case_errors, how);
    end
  endtask

  // Accepted frame, one refused packet, then two accepted frames. The
  // first accepted frame after the refusal carries the length error bit and
  // finds the first frame's slots; the one after it has no error.
  task automatic refusal_reason(string name, int width, int height);
    if (!selected(name)) return;
    begin_case(name);
    frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
    send_refused(1'b0, width, height);
    frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_HIT);
    frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
    end_case();
  endtask

  // One depth packet after a refused packet, counted as discarded
  task automatic depth_after_refused(string name, int width, int height);
    if (!selected(name)) return;
    begin_case(name);
    frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
    send_refused(1'b0, width, height);
    send_depth(CAM_BASE);
    frame(CAM_BASE, 16'h0002, 1'b1, 1, ALL_HIT);
    frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
    end_case();
  endtask

  // An accepted boundary size: the frame lists its image without error, and
  // so does the base frame after it
  task automatic accepted_bound(string name, int camera);
    if (!selected(name)) return;
    begin_case(name);
    frame(camera, 16'h0001, 1'b0, 0, ALL_INSERT);
    frame(CAM_BASE, 16'h0002, 1'b0, 0, ALL_INSERT);
    frame(camera, 16'h0003, 1'b0, 0, ALL_HIT);
    end_case();
  endtask

  initial begin
    $assertoff;
    read_options();
    cases_passed = 0;
    cases_failed = 0;
    failed_names = "";
    gap_state   = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    ready_state = 32'h6C8E9CF5 ^ (32'(seed) * 32'h85EBCA77);
    if (gap_state == 0) gap_state = 1;
    if (ready_state == 0) ready_state = 1;
    load_data();
    inject_code = inject_code_of(inject);
    if (inject_code < 0) $fatal(1, "ECO2 FAIL: unknown fault +inject=%s", inject);
    if (inject_code != INJ_NONE) $display("ECO2 bench: fault injected: %s (record %0d)", inject, inject_at);
    $display("ECO2 bench: data %s, seed %0d, gaps %0d%%, ready low %0d%%, period %0.3f ns", data_file, seed,
             gap_pct, ready_low_pct, period_ns);

    // 1. A refused packet while the previous frame's end-of-frame record
    // waits on m_axis: that record leaves unchanged, the refused packet has
    // no record, and the next frame has the length error bit.
    if (selected("eof_waits")) begin
      begin_case("eof_waits");
      expect_frame(16'h0001, 1'b0, 1'b0, 0, CAM_BASE, ALL_INSERT);
      send_config(CAM_BASE, 16'h0001, 1'b0);
      send_depth(CAM_BASE);
      eof_hold = 1'b1;
      while (!aborted && !(m_tvalid === 1'b1 && m_tlast === 1'b1)) begin
        tick();
        if (cycle - last_progress > STALL_LIMIT) stall("waiting for the end-of-frame record of frame 0x0001");
      end
      if (!aborted) begin
        if (m_tdata[63:62] != EOF || m_tdata[59:44] != 16'h0001) begin
          fail($sformatf("the waiting record is not the end-of-frame record of frame 0x0001: %s",
                         describe({m_tlast, m_tdata})));
        end
        hold_beats = beats_taken;
        $display("  [eof_waits] end-of-frame record of frame 0x0001 waits on m_axis from cycle %0d", cycle);
        expect_frame(16'h0002, 1'b0, 1'b1, 0, CAM_BASE, ALL_HIT);
        send_refused(1'b0, 12, KEEP);
        send_config(CAM_BASE, 16'h0002, 1'b0);
        send_depth(CAM_BASE);
        // The intake keeps taking beats into its FIFO while the record waits
        wait_sent();
        tick(HOLD_CYCLES);
        if (exp_q.size() != 2 || exp_q[0].number != 16'h0001) begin
          fail("the end-of-frame record of frame 0x0001 left during the hold");
        end
        $display("  [eof_waits] end-of-frame record of frame 0x0001 held on m_axis until cycle %0d; %0d beats taken meanwhile",
                 cycle, beats_taken - hold_beats);
        eof_hold = 1'b0;
      end
      end_case();
    end

    // 2. Two refused packets in a row count as one
    if (selected("two_refused")) begin
      begin_case("two_refused");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_refused(1'b0, 0, KEEP);
      send_refused(1'b0, KEEP, 0);
      frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_HIT);
      frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // 3. A refused packet first after reset: the next frame has the length
    // error bit and starts from the empty map
    if (selected("first_after_reset")) begin
      begin_case("first_after_reset");
      start_beats = beats_taken;
      send_refused(1'b0, 4, KEEP);
      // It is meant to meet the 256-cycle table clear that follows reset
      while (!aborted && beats_taken - start_beats < 5) begin
        tick();
        if (cycle - last_progress > STALL_LIMIT) stall("waiting for s_axis to take the refused packet");
      end
      $display("  [first_after_reset] refused packet taken by cycle %0d, %0d cycles after s_axis_tready rose",
               cycle, cycle - release_cycle);
      if (cycle - release_cycle > CLEAR_WINDOW) begin
        fail($sformatf("the refused packet was taken %0d cycles after the reset's end, after the clear",
                       cycle - release_cycle));
      end
      frame(CAM_BASE, 16'h0001, 1'b1, 0, ALL_INSERT);
      frame(CAM_BASE, 16'h0002, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // 4. A refused packet with the clear bit clears nothing; an accepted
    // frame with its own clear bit after another refused clear inserts anew
    if (selected("refused_clear")) begin
      begin_case("refused_clear");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_refused(1'b1, KEEP, 0);
      frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_HIT);
      send_refused(1'b1, 2044, KEEP);
      frame(CAM_BASE, 16'h0003, 1'b1, 0, ALL_INSERT, 1'b1);
      frame(CAM_BASE, 16'h0004, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // 5. Refused packets that are also of the wrong length: short, long,
    // of one beat and of seven beats
    if (selected("wrong_length")) begin
      begin_case("wrong_length");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_refused(1'b0, 0, KEEP, 4);
      frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_HIT);
      send_refused(1'b0, 12, 0, 6);
      frame(CAM_BASE, 16'h0003, 1'b1, 0, ALL_HIT);
      send_refused(1'b0, 20, KEEP, 1);
      frame(CAM_BASE, 16'h0004, 1'b1, 0, ALL_HIT);
      send_refused(1'b0, 4, KEEP, 7);
      frame(CAM_BASE, 16'h0005, 1'b1, 0, ALL_HIT);
      frame(CAM_BASE, 16'h0006, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // 6. Depth packets after a refused packet are discarded and counted in
    // the next frame
    if (selected("depth_after_refused")) begin
      begin_case("depth_after_refused");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_refused(1'b0, 2047, KEEP);
      send_depth(CAM_BASE);
      send_depth(CAM_BASE, 1);
      frame(CAM_BASE, 16'h0002, 1'b1, 2, ALL_HIT);
      frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // ... and one depth packet after a refusal for W = 0 and for H = 0, the
    // sizes that give no beat at all where the packet is not refused
    depth_after_refused("depth_after_refused_w0", 0, KEEP);
    depth_after_refused("depth_after_refused_h0", KEEP, 0);

    // 7. A refused packet with a frame open truncates that frame
    if (selected("frame_open")) begin
      begin_case("frame_open");
      expect_frame(16'h0001, 1'b1, 1'b0, 0, NO_DEPTH, ALL_INSERT);
      send_config(CAM_BASE, 16'h0001, 1'b0);
      send_refused(1'b0, 1, KEEP);
      frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_INSERT);
      frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // Depth packets before and after a refused packet both count: the
    // discarded count is cleared only by an accepted configuration and by
    // reset (Hendaye-VBA Interface, section 3.3)
    if (selected("depth_around_refused")) begin
      begin_case("depth_around_refused");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_depth(CAM_BASE);
      send_refused(1'b0, KEEP, 0);
      send_depth(CAM_BASE, 3);
      frame(CAM_BASE, 16'h0002, 1'b1, 2, ALL_HIT);
      frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // A reset between a refused packet and the next configuration clears
    // the pending length error and the discarded count
    if (selected("refused_then_reset")) begin
      begin_case("refused_then_reset");
      frame(CAM_BASE, 16'h0001, 1'b0, 0, ALL_INSERT);
      send_refused(1'b0, 12, KEEP);
      send_depth(CAM_BASE);
      wait_frames();
      // Time for the intake to take the refused and the depth packet from
      // its FIFO head; no record may appear meanwhile
      tick(QUIET_CYCLES);
      if (!aborted) dut_reset();
      frame(CAM_BASE, 16'h0002, 1'b0, 0, ALL_INSERT);
      frame(CAM_BASE, 16'h0003, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // The unused bits [15:11] and [31:27] of word 1 are ignored: set, they
    // neither refuse a good size nor save a refused one
    if (selected("unused_bits")) begin
      begin_case("unused_bits");
      expect_frame(16'h0001, 1'b0, 1'b0, 0, CAM_BASE, ALL_INSERT);
      send_config(CAM_BASE, 16'h0001, 1'b0, KEEP, KEEP, 5, 1'b1);
      send_depth(CAM_BASE);
      send_refused(1'b0, 0, KEEP, 5, 1'b1);
      frame(CAM_BASE, 16'h0002, 1'b1, 0, ALL_HIT);
      send_refused(1'b0, KEEP, 0, 5, 1'b1);
      frame(CAM_BASE, 16'h0003, 1'b1, 0, ALL_HIT);
      frame(CAM_BASE, 16'h0004, 1'b0, 0, ALL_HIT);
      end_case();
    end

    // 8. Each reason alone
    refusal_reason("reason_w0", 0, KEEP);
    refusal_reason("reason_w1", 1, KEEP);
    refusal_reason("reason_w2", 2, KEEP);
    refusal_reason("reason_w4", 4, KEEP);
    refusal_reason("reason_w7", 7, KEEP);
    refusal_reason("reason_w12", 12, KEEP);
    refusal_reason("reason_w1028", 1028, KEEP);
    refusal_reason("reason_w2044", 2044, KEEP);
    refusal_reason("reason_w2047", 2047, KEEP);
    refusal_reason("reason_h0", KEEP, 0);
    refusal_reason("reason_h0_w2040", 2040, 0);
    refusal_reason("reason_w0_h0", 0, 0);

    // ... and the accepted boundaries
    accepted_bound("bound_w8_h1", CAM_W8H1);
    accepted_bound("bound_w2040_h1", CAM_W2040);
    accepted_bound("bound_w8_h2047", CAM_H2047);

    $display("ECO2 summary: %0d cases, %0d passed, %0d failed%s%s", cases_passed + cases_failed, cases_passed,
             cases_failed, cases_failed != 0 ? ":" : "", failed_names);
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_passed + cases_failed == 0) begin
      $fatal(1, "ECO2 FAIL: no case matches +case=%s", only_case);
    end else if (cases_failed != 0) begin
      $display("ECO2 FAIL");
      $fatal(1, "ECO2 FAIL: %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    end else begin
      $display("ECO2 PASS");
      $finish;
    end
  end

endmodule
