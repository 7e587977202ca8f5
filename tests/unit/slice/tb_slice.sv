// ============================================================================
// tb_slice.sv : slice unit testbench, keys in, records against a golden table
// ============================================================================
module tb_slice;

  import vba_pkg::*;

  // ==========================================================================
  // Clock, ports and DUT
  // ==========================================================================
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                      rst_n;
  logic [LANES-1:0]          job_valid;
  logic [JOB_W-1:0]          job_data;
  logic [LANES-1:0]          job_credit;
  logic                      cfg_valid;
  logic [CFG_ADDR_W-1:0]     cfg_addr;
  logic [31:0]               cfg_data;
  logic [LANES-1:0]          kout_valid;
  logic [KOUT_W*LANES-1:0]   kout_data;
  logic [LANES-1:0]          kout_credit;
  logic [SUBBANKS-1:0]       kin_valid;
  logic [KEY_W*SUBBANKS-1:0] kin_data;
  logic [SUBBANKS-1:0]       kin_credit;
  logic                      rec_valid;
  logic [REC_W-1:0]          rec_data;
  logic                      rec_credit;
  logic                      idle;
  logic [LANES-1:0]          band_drop;
  logic [3:0]                scan_out;

  vba_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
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
  // Hash and slots
  // ==========================================================================
  function automatic logic [31:0] key_hash(logic [35:0] key);
    logic [31:0] ux;
    logic [31:0] uy;
    logic [31:0] uz;
    ux = {20'd0, key[35:24] ^ 12'h800};
    uy = {20'd0, key[23:12] ^ 12'h800};
    uz = {20'd0, key[11:0] ^ 12'h800};
    return (ux * 32'h9E3779B1) ^ (uy * 32'h85EBCA77) ^ (uz * 32'hC2B2AE3D);
  endfunction

  function automatic int home_subbank(logic [35:0] key);
    logic [31:0] h;
    h = key_hash(key);
    return int'(h[29:28]);
  endfunction

  function automatic int home_bucket(logic [35:0] key);
    logic [31:0] h;
    h = key_hash(key);
    return int'(h[27:20]);
  endfunction

  function automatic logic [15:0] way_slot(int subbank, int bucket, int way);
    return {4'b0000, 2'(subbank), 8'(bucket), 2'(way)};
  endfunction

  function automatic logic [15:0] pool_slot(int index);
    return {1'b1, 6'd0, 9'(index)};
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    logic [1:0]  kind;
    logic [15:0] slot;
    logic [35:0] key;
  } record_t;

  int          errors = 0;
  int          cycle = 0;
  logic        tb_rst_q = 1'b0;
  int          kin_credits [SUBBANKS];
  logic [35:0] to_send [SUBBANKS][$];
  logic [35:0] sent [SUBBANKS][$];
  record_t     records [$];
  int          rec_outstanding = 0;
  int          rec_max_outstanding = 0;
  int          rec_to_return = 0;
  bit          hold_credits = 0;
  int          send_percent = 100;
  int          credit_percent = 100;
  int          filter_drops = 0;
  bit          cfg_pending = 0;
  logic [31:0] cfg_value;

  always @(posedge clk) begin
    tb_rst_q <= rst_n;
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Driver and monitor, at the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    cycle++;
    cfg_valid  <= 1'b0;
    kin_valid  <= '0;
    rec_credit <= 1'b0;

    filter_drops += int'(dut.gen_subbank[0].u_subbank.fr_dropped) + int'(dut.gen_subbank[1].u_subbank.fr_dropped)
                  + int'(dut.gen_subbank[2].u_subbank.fr_dropped) + int'(dut.gen_subbank[3].u_subbank.fr_dropped);

    // Every clock gate is open while the slice is in reset.
    if (!dut.rst_q) begin
      check(dut.gen_subbank[0].enable && dut.gen_subbank[1].enable && dut.gen_subbank[2].enable
            && dut.gen_subbank[3].enable && dut.rec_enable && (&dut.lane_enable),
            "clock gate closed during reset");
    end

    if (!tb_rst_q) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        kin_credits[j] = KIN_DEPTH;
      end
      rec_outstanding = 0;
      rec_to_return   = 0;
    end else begin
      // Credits and records
      for (int j = 0; j < SUBBANKS; j++) begin
        if (kin_credit[j]) begin
          kin_credits[j]++;
          check(kin_credits[j] <= KIN_DEPTH, $sformatf("kin credit overflow on sub-bank %0d", j));
        end
      end
      if (rec_valid) begin
        records.push_back('{rec_data[63:62], rec_data[51:36], rec_data[35:0]});
        check(rec_data[61:52] == 10'd0, "record bits 61:52 not zero");
        check(rec_data[50:48] == 3'd0, "record slot bits 14:12 not zero");
        rec_outstanding++;
        rec_to_return++;
        if (rec_outstanding > rec_max_outstanding) begin
          rec_max_outstanding = rec_outstanding;
        end
        check(rec_outstanding <= REC_FIFO_DEPTH, "record credit overflow");
      end

      // Keys
      for (int j = 0; j < SUBBANKS; j++) begin
        if ((to_send[j].size() != 0) && (kin_credits[j] > 0) && ($urandom_range(99) < send_percent)) begin
          kin_valid[j]                 <= 1'b1;
          kin_data[KEY_W*j +: KEY_W]   <= to_send[j].pop_front();
          kin_credits[j]--;
        end
      end

      // Record credits back
      if (!hold_credits && (rec_to_return > 0) && ($urandom_range(99) < credit_percent)) begin
        rec_credit <= 1'b1;
        rec_to_return--;
        rec_outstanding--;
      end

      // Configuration
      if (cfg_pending) begin
        cfg_valid   <= 1'b1;
        cfg_addr    <= CFG_START;
        cfg_data    <= cfg_value;
        cfg_pending = 0;
      end
    end
  end

  // ==========================================================================
  // Golden table
  // ==========================================================================
  bit          g_valid [SUBBANKS][256][4];
  logic [35:0] g_key   [SUBBANKS][256][4];
  logic [15:0] g_stamp [SUBBANKS][256][4];
  int          g_chain [SUBBANKS][256][$];
  bit          p_valid [POOL_ENTRIES];
  logic [35:0] p_key   [POOL_ENTRIES];
  logic [15:0] p_stamp [POOL_ENTRIES];
  logic [15:0] g_now;
  int          g_row;

  function automatic logic [15:0] g_aged(logic [15:0] stamp);
    logic [15:0] age;
    age = g_now - stamp;
    return age[15] ? (g_now ^ 16'h8000) : stamp;
  endfunction

  task automatic g_clear();
    for (int j = 0; j < SUBBANKS; j++) begin
      for (int b = 0; b < 256; b++) begin
        for (int w = 0; w < 4; w++) begin
          g_valid[j][b][w] = 0;
        end
        g_chain[j][b].delete();
      end
    end
    for (int p = 0; p < POOL_ENTRIES; p++) begin
      p_valid[p] = 0;
    end
  endtask

  task automatic g_start(logic [15:0] stamp, bit clear);
    if (clear) begin
      g_clear();
    end
    g_now = stamp;
    for (int j = 0; j < SUBBANKS; j++) begin
      for (int w = 0; w < 4; w++) begin
        if (g_valid[j][g_row][w]) begin
          g_stamp[j][g_row][w] = g_aged(g_stamp[j][g_row][w]);
        end
      end
    end
    for (int p = g_row; p < POOL_ENTRIES; p += 256) begin
      if (p_valid[p]) begin
        p_stamp[p] = g_aged(p_stamp[p]);
      end
    end
    g_row = (g_row + 1) % 256;
  endtask

  task automatic g_reset();
    g_clear();
    g_now = 16'd0;
    g_row = 0;
  endtask

  // ==========================================================================
  // Frame control
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic start_frame(logic [15:0] stamp, bit clear);
    cfg_value   = {15'd0, clear, stamp};
    cfg_pending = 1;
    g_start(stamp, clear);
    wait_cycles(2);
    records.delete();
    for (int j = 0; j < SUBBANKS; j++) begin
      sent[j].delete();
    end
  endtask

  task automatic send_key(logic [35:0] key);
    int j;
    j = home_subbank(key);
    to_send[j].push_back(key);
    sent[j].push_back(key);
  endtask

  // Settled: nothing left to send, idle for 20 cycles and every credit back.
  task automatic wait_settled();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 20) begin
      @(negedge clk);
      limit++;
      if (limit > 200000) begin
        check(0, "slice never settled");
        return;
      end
      if (idle && (to_send[0].size() + to_send[1].size() + to_send[2].size() + to_send[3].size() == 0)
          && (rec_to_return == 0) && !hold_credits) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int j = 0; j < SUBBANKS; j++) begin
      check(kin_credits[j] == KIN_DEPTH, $sformatf("sub-bank %0d holds %0d kin credits when settled", j, kin_credits[j]));
    end
  endtask

  // ==========================================================================
  // Reconcile a settled frame against the golden table
  // ==========================================================================
  int frame_listed;
  int frame_full;

  task automatic expect_record(ref bit used [], input logic [1:0] kind, input logic [15:0] slot,
                               input logic [35:0] key, input string name);
    int found;
    found = -1;
    foreach (records[i]) begin
      if ((found < 0) && !used[i] && (records[i].key == key)) begin
        found = i;
      end
    end
    if (found < 0) begin
      check(0, $sformatf("%s: no record for key %09h (expected type %0d slot %04h)", name, key, kind, slot));
    end else begin
      used[found] = 1;
      check((records[found].kind == kind) && (records[found].slot == slot),
            $sformatf("%s: key %09h record type %0d slot %04h, expected type %0d slot %04h",
                      name, key, records[found].kind, records[found].slot, kind, slot));
    end
  endtask

  task automatic reconcile(string name);
    bit   used [];
    bit   full_seen;
    int   pool_used;
    int   errors_before;
    errors_before = errors;
    used         = new[records.size()];
    full_seen    = 0;
    frame_listed = 0;
    frame_full   = 0;

    for (int j = 0; j < SUBBANKS; j++) begin
      foreach (sent[j][n]) begin
        logic [35:0] key;
        int          b;
        int          way;
        int          chain_index;
        int          free_way;
        key         = sent[j][n];
        b           = home_bucket(key);
        way         = -1;
        chain_index = -1;
        free_way    = -1;
        for (int w = 3; w >= 0; w--) begin
          if (g_valid[j][b][w] && (g_key[j][b][w] == key)) begin
            way = w;
          end
          if (!g_valid[j][b][w]) begin
            free_way = w;
          end
        end
        foreach (g_chain[j][b][i]) begin
          if (p_key[g_chain[j][b][i]] == key) begin
            chain_index = g_chain[j][b][i];
          end
        end

        if (way >= 0) begin
          if (g_stamp[j][b][way] != g_now) begin
            expect_record(used, REC_HIT, way_slot(j, b, way), key, name);
            g_stamp[j][b][way] = g_now;
            frame_listed++;
          end
        end else if (chain_index >= 0) begin
          if (p_stamp[chain_index] != g_now) begin
            expect_record(used, REC_HIT, pool_slot(chain_index), key, name);
            p_stamp[chain_index] = g_now;
            frame_listed++;
          end
        end else if (free_way >= 0) begin
          expect_record(used, REC_INSERT, way_slot(j, b, free_way), key, name);
          g_valid[j][b][free_way] = 1;
          g_key[j][b][free_way]   = key;
          g_stamp[j][b][free_way] = g_now;
          frame_listed++;
        end else begin
          // The pool index, or a refusal, follows the arbiter's order.
          int found;
          found = -1;
          foreach (records[i]) begin
            if ((found < 0) && !used[i] && (records[i].key == key)) begin
              found = i;
            end
          end
          if (found < 0) begin
            check(0, $sformatf("%s: no record for pool key %09h", name, key));
          end else if ((records[found].kind == REC_INSERT) && records[found].slot[15]) begin
            int p;
            p = int'(records[found].slot[8:0]);
            used[found] = 1;
            check(records[found].slot[14:9] == 6'd0, $sformatf("%s: bad pool slot %04h", name, records[found].slot));
            check(!p_valid[p], $sformatf("%s: pool entry %0d handed out twice", name, p));
            p_valid[p] = 1;
            p_key[p]   = key;
            p_stamp[p] = g_now;
            g_chain[j][b].push_back(p);
            frame_listed++;
          end else if ((records[found].kind == REC_FULL) && (records[found].slot == 16'd0)) begin
            used[found] = 1;
            full_seen   = 1;
            frame_full++;
          end else begin
            check(0, $sformatf("%s: pool key %09h got type %0d slot %04h", name, key,
                               records[found].kind, records[found].slot));
            used[found] = 1;
          end
        end
      end
    end

    foreach (records[i]) begin
      check(used[i], $sformatf("%s: extra record type %0d slot %04h key %09h", name,
                               records[i].kind, records[i].slot, records[i].key));
    end

    // Pool entries are handed out in order from 0.
    pool_used = 0;
    for (int p = 0; p < POOL_ENTRIES; p++) begin
      if (p_valid[p]) begin
        pool_used++;
      end
    end
    for (int p = 0; p < pool_used; p++) begin
      check(p_valid[p], $sformatf("%s: pool entry %0d skipped", name, p));
    end
    if (full_seen) begin
      check(pool_used == POOL_ENTRIES, $sformatf("%s: full record with %0d pool entries used", name, pool_used));
    end

    $display("%-28s records %5d  listed %5d  full %4d  pool %3d  errors %0d",
             name, records.size(), frame_listed, frame_full, pool_used, errors - errors_before);
    records.delete();
    for (int j = 0; j < SUBBANKS; j++) begin
      sent[j].delete();
    end
  endtask

  // ==========================================================================
  // Key choice
  // ==========================================================================
  logic [35:0] history [$];

  function automatic logic [35:0] random_key();
    logic [35:0] key;
    logic [31:0] h;
    do begin
      key = 36'({$urandom(), $urandom()});
      h   = key_hash(key);
    end while (h[31:30] != 2'd0);
    return key;
  endfunction

  function automatic logic [35:0] key_in_bucket(int subbank, int bucket);
    logic [35:0] key;
    logic [31:0] h;
    do begin
      key = 36'({$urandom(), $urandom()});
      h   = key_hash(key);
    end while ((h[31:28] != {2'd0, 2'(subbank)}) || (int'(h[27:20]) != bucket));
    return key;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================
  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    for (int j = 0; j < SUBBANKS; j++) begin
      to_send[j].delete();
      sent[j].delete();
    end
    records.delete();
    g_reset();
    wait_cycles(2);
    records.delete();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [35:0] set_a [$];
  logic [35:0] chain_keys [$];
  logic [35:0] scrub_keys [$];
  int          drops_before;
  int          t_begin;
  logic [15:0] stamp;

  initial begin
    rst_n       = 1'b0;
    job_valid   = '0;
    job_data    = '0;
    kout_credit = '0;
    cfg_valid   = 1'b0;
    cfg_addr    = '0;
    cfg_data    = '0;
    kin_valid   = '0;
    kin_data    = '0;
    rec_credit  = 1'b0;
    g_reset();
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(2);

    // Random keys with repeats
    stamp = 16'd1;
    start_frame(stamp, 0);
    send_percent   = 70;
    credit_percent = 60;
    for (int n = 0; n < 600; n++) begin
      logic [35:0] key;
      if ((n > 10) && ($urandom_range(99) < 25)) begin
        key = history[$urandom_range(history.size() - 1)];
      end else begin
        key = random_key();
        history.push_back(key);
      end
      send_key(key);
    end
    wait_settled();
    reconcile("random, repeats");

    // Hits and new keys
    stamp++;
    start_frame(stamp, 0);
    for (int n = 0; n < 600; n++) begin
      logic [35:0] key;
      if ($urandom_range(99) < 50) begin
        key = history[$urandom_range(history.size() - 1)];
      end else begin
        key = random_key();
        history.push_back(key);
      end
      send_key(key);
    end
    wait_settled();
    reconcile("hits and inserts");

    // Same-bucket collisions and chains past four ways
    stamp++;
    start_frame(stamp, 0);
    send_percent   = 100;
    credit_percent = 100;
    for (int j = 0; j < SUBBANKS; j++) begin
      for (int c = 0; c < 2; c++) begin
        int bucket;
        bucket = $urandom_range(255);
        for (int n = 0; n < 10; n++) begin
          chain_keys.push_back(key_in_bucket(j, bucket));
        end
      end
    end
    foreach (chain_keys[n]) begin
      send_key(chain_keys[n]);
      if (n % 3 == 0) begin
        send_key(chain_keys[n]);
        send_key(chain_keys[n]);
      end
    end
    wait_settled();
    reconcile("collisions, chains");

    // Chain hits in the next frame
    stamp++;
    start_frame(stamp, 0);
    foreach (chain_keys[n]) begin
      send_key(chain_keys[chain_keys.size() - 1 - n]);
    end
    foreach (chain_keys[n]) begin
      send_key(chain_keys[n]);
    end
    wait_settled();
    reconcile("chain hits");

    // Filter: a listed key sent again is dropped before the bucket
    stamp++;
    start_frame(stamp, 0);
    set_a.delete();
    for (int n = 0; n < 16; n++) begin
      set_a.push_back(random_key());
      send_key(set_a[n]);
    end
    wait_settled();
    drops_before = filter_drops;
    foreach (set_a[n]) begin
      send_key(set_a[n]);
    end
    wait_settled();
    check(filter_drops - drops_before >= 12,
          $sformatf("filter dropped %0d of 16 repeated keys", filter_drops - drops_before));
    $display("filter drops of 16 repeated keys: %0d", filter_drops - drops_before);
    reconcile("filter");

    // Pool exhaustion with four sub-banks contending, and credits held back
    stamp++;
    start_frame(stamp, 0);
    for (int n = 0; n < 48 * 8; n++) begin
      for (int j = 0; j < SUBBANKS; j++) begin
        logic [35:0] key;
        key = key_in_bucket(j, 100 + (n % 48));
        send_key(key);
        if (n % 50 == 7) begin
          send_key(key);
        end
      end
    end
    hold_credits = 1;
    wait_cycles(3000);
    check(rec_outstanding == REC_FIFO_DEPTH,
          $sformatf("%0d records outstanding with credits held, expected %0d", rec_outstanding, REC_FIFO_DEPTH));
    hold_credits = 0;
    wait_settled();
    reconcile("pool exhaustion");

    // A refused key is refused again
    stamp++;
    start_frame(stamp, 0);
    for (int n = 0; n < 8; n++) begin
      send_key(key_in_bucket(n % SUBBANKS, 100));
    end
    wait_settled();
    reconcile("pool empty");
    check(frame_full == 8, $sformatf("pool empty frame gave %0d full records, expected 8", frame_full));

    // Clear
    stamp++;
    start_frame(stamp, 1);
    foreach (chain_keys[n]) begin
      send_key(chain_keys[n]);
    end
    for (int n = 0; n < 200; n++) begin
      send_key(history[n]);
    end
    wait_settled();
    reconcile("after clear");

    // Scrub: stamps are pulled forward before the counter wraps
    stamp++;
    start_frame(stamp, 0);
    for (int n = 0; n < 300; n++) begin
      scrub_keys.push_back(random_key());
      send_key(scrub_keys[n]);
    end
    wait_settled();
    reconcile("scrub, first listing");
    for (int n = 0; n < 256; n++) begin
      start_frame(stamp + 16'd40000 + 16'(n), 0);
      wait_settled();
    end
    start_frame(stamp, 0);
    foreach (scrub_keys[n]) begin
      send_key(scrub_keys[n]);
    end
    foreach (chain_keys[n]) begin
      send_key(chain_keys[n]);
    end
    wait_settled();
    reconcile("scrub, stamp wrapped");
    check(frame_listed == scrub_keys.size() + chain_keys.size(),
          $sformatf("after the wrap %0d keys listed, expected %0d", frame_listed, scrub_keys.size() + chain_keys.size()));

    // Throughput, new keys on one sub-bank and on all four
    stamp++;
    start_frame(stamp, 1);
    wait_settled();
    for (int n = 0; n < 400; n++) begin
      logic [35:0] key;
      do begin
        key = random_key();
      end while (home_subbank(key) != 0);
      send_key(key);
    end
    t_begin = cycle;
    wait_settled();
    $display("one sub-bank, 400 new keys: %0d cycles to settle (%.2f cycles per listed key)",
             cycle - t_begin - 20, real'(cycle - t_begin - 20) / 400.0);
    reconcile("throughput, one sub-bank");
    for (int n = 0; n < 800; n++) begin
      send_key(random_key());
    end
    t_begin = cycle;
    wait_settled();
    $display("four sub-banks, 800 new keys: %0d cycles to settle", cycle - t_begin - 20);
    reconcile("throughput, four sub-banks");

    // Reset in the middle of traffic
    for (int r = 0; r < 3; r++) begin
      int length;
      length = (r == 0) ? 1 : ((r == 1) ? 2 : 20);
      stamp = 16'd1;
      start_frame(stamp, 0);
      for (int n = 0; n < 300; n++) begin
        send_key(random_key());
      end
      wait_cycles(40 + 17 * r);
      pulse_reset(length);
      start_frame(stamp, 0);
      for (int n = 0; n < 200; n++) begin
        send_key(random_key());
        send_key(history[n]);
      end
      wait_settled();
      reconcile($sformatf("after %0d-cycle reset", length));
    end

    // Reset of an idle slice: the table must come back empty
    wait_settled();
    pulse_reset(1);
    start_frame(16'd1, 0);
    for (int n = 0; n < 200; n++) begin
      send_key(history[n]);
    end
    wait_settled();
    reconcile("after reset while idle");

    $display("record credits outstanding at most %0d", rec_max_outstanding);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_slice: %0d errors", errors);
    end
    $display("PASS tb_slice");
    $finish;
  end

endmodule
