// ============================================================================
// vba_subbank.sv : hash sub-bank, filter, bucket probe and chain walk
// ============================================================================
module vba_subbank
  import vba_pkg::*;
#(
  parameter int REC_CREDITS = 4
)
(
  input  logic               clk,
  input  logic               rst_n,

  // Keys
  input  logic               in_valid,
  input  logic [KEY_W-1:0]   in_key,
  output logic               in_credit,

  // Frame start
  input  logic               start,
  input  logic [STAMP_W-1:0] start_stamp,
  input  logic               start_clear,

  // Filter SRAM
  output logic               filter_ce,
  output logic               filter_we,
  output logic [7:0]         filter_addr,
  output logic [63:0]        filter_wdata,
  input  logic [63:0]        filter_rdata,

  // Bucket SRAMs
  output logic               bucket_ce_a,
  output logic               bucket_ce_b,
  output logic               bucket_we_a,
  output logic               bucket_we_b,
  output logic [7:0]         bucket_addr,
  output logic [127:0]       bucket_wdata,
  input  logic [127:0]       bucket_rdata_a,
  input  logic [127:0]       bucket_rdata_b,

  // Pool port
  output logic               pool_req_valid,
  output logic [1:0]         pool_req_op,
  output logic [8:0]         pool_req_index,
  output logic [63:0]        pool_req_data,
  input  logic               pool_grant,
  input  logic               pool_rsp_valid,
  input  logic [63:0]        pool_rsp_data,
  input  logic [8:0]         pool_rsp_index,
  input  logic               pool_rsp_full,

  // Records
  output logic               rec_valid,
  output logic [1:0]         rec_type,
  output logic [15:0]        rec_slot,
  output logic [KEY_W-1:0]   rec_key,
  input  logic               rec_credit,

  output logic               idle
);

  localparam logic [1:0] POOL_READ  = 2'd0;
  localparam logic [1:0] POOL_WRITE = 2'd1;
  localparam logic [1:0] POOL_ALLOC = 2'd2;

  localparam int FR_DEPTH = 3;

  // ==========================================================================
  // Entry helpers
  // ==========================================================================
  // Entry: [63] valid, [62] spare, [61] link valid, [60:52] link,
  // [51:36] stamp, [35:0] key.
  logic [STAMP_W-1:0] stamp;

  function automatic logic [63:0] aged(input logic [63:0] entry, input logic [STAMP_W-1:0] now);
    logic [STAMP_W-1:0] age;
    age  = now - entry[51:36];
    aged = entry;
    if (entry[63] && age[STAMP_W-1]) begin
      aged[51:36] = now ^ 16'h8000;
    end
  endfunction

  function automatic logic [15:0] pool_slot(input logic [8:0] index);
    pool_slot = {1'b1, 6'd0, index};
  endfunction

  // ==========================================================================
  // Frame start, clear and scrub control
  // ==========================================================================
  typedef enum logic [2:0] {
    S_IDLE,
    S_CLEAR,
    S_SCRUB_READ,
    S_SCRUB_DATA,
    S_SCRUB_FIX_A,
    S_SCRUB_FIX_B
  } scrub_state_t;

  scrub_state_t scrub_state;
  logic         clear_pending;
  logic         scrub_pending;
  logic [7:0]   clear_row;
  logic [7:0]   scrub_row;
  logic         scrub_read;
  logic         busy;
  logic         pipe_empty;
  logic         scrub_go;

  assign busy     = clear_pending || scrub_pending || (scrub_state != S_IDLE);
  assign scrub_go = (clear_pending || scrub_pending) && pipe_empty && (scrub_state == S_IDLE) && !scrub_read;

  // ==========================================================================
  // Key queue with bypass
  // ==========================================================================
  // The key is hashed straight from the slice input register and the queue
  // keeps the hash fields, so the bypass mux follows the hash.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] in_hash;
  // verilator lint_on UNUSEDSIGNAL

  vba_hash u_hash (
    .key  (in_key),
    .hash (in_hash)
  );

  logic [KEY_W-1:0] queue_key    [KIN_DEPTH];
  logic [15:0]      queue_fields [KIN_DEPTH];
  logic [2:0]       queue_head;
  logic [2:0]       queue_tail;
  logic [3:0]       queue_count;
  logic             queue_empty;
  logic             queue_push;
  logic             queue_pop;
  logic [KEY_W-1:0] next_key;
  logic [15:0]      next_fields;
  logic             next_valid;
  logic             is_load;
  logic             is_go;

  assign queue_empty = (queue_count == 4'd0);
  assign next_key    = queue_empty ? in_key : queue_key[queue_head];
  assign next_fields = queue_empty ? in_hash[27:12] : queue_fields[queue_head];
  assign next_valid  = !queue_empty || in_valid;
  assign queue_pop   = is_load && !queue_empty;
  assign queue_push  = in_valid && !(is_load && queue_empty);
  assign in_credit   = is_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_key[queue_tail]    <= in_key;
        queue_fields[queue_tail] <= in_hash[27:12];
        queue_tail               <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end
  end

  // ==========================================================================
  // Input stage: key and hash fields
  // ==========================================================================
  logic             is_valid;
  logic [KEY_W-1:0] is_key;
  logic [7:0]       is_bucket;
  logic [7:0]       is_frow;

  assign is_load = next_valid && !busy && (!is_valid || is_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_valid <= 1'b0;
    end else if (is_load) begin
      is_valid <= 1'b1;
    end else if (is_go) begin
      is_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_load) begin
      is_key    <= next_key;
      is_bucket <= next_fields[15:8];
      is_frow   <= next_fields[7:0];
    end
  end

  // ==========================================================================
  // Filter SRAM port
  // ==========================================================================
  logic        fw_valid;
  logic [7:0]  fw_row;
  logic [63:0] fw_data;

  assign filter_ce    = fw_valid || is_valid || scrub_read;
  assign filter_we    = fw_valid;
  assign filter_addr  = fw_valid ? fw_row : (scrub_read ? scrub_row : is_frow);
  assign filter_wdata = fw_data;

  // ==========================================================================
  // Filter data stage
  // ==========================================================================
  logic             fd_valid;
  logic [KEY_W-1:0] fd_key;
  logic [7:0]       fd_bucket;
  logic [7:0]       fd_frow;
  logic             fd_drop;
  logic [1:0]       fr_count;

  // The result queue is reserved here, so the data stage never stalls.
  assign is_go = is_valid && !fw_valid && !busy && ({1'b0, fr_count} + {2'd0, fd_valid} <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= 1'b0;
    end else begin
      fd_valid <= is_go;
    end
  end

  always_ff @(posedge clk) begin
    if (is_go) begin
      fd_key    <= is_key;
      fd_bucket <= is_bucket;
      fd_frow   <= is_frow;
    end
  end

  assign fd_drop = filter_rdata[63] && (filter_rdata[35:0] == fd_key) && (filter_rdata[51:36] == stamp);

  // ==========================================================================
  // Filter result queue
  // ==========================================================================
  logic [KEY_W-1:0] fr_key    [FR_DEPTH];
  logic [7:0]       fr_bucket [FR_DEPTH];
  logic [7:0]       fr_frow   [FR_DEPTH];
  logic             fr_drop   [FR_DEPTH];
  logic [1:0]       fr_head;
  logic [1:0]       fr_tail;
  logic             fr_push;
  logic             fr_pop;
  logic             fr_issue;
  logic             fr_dropped;
  logic             head_valid;
  logic [KEY_W-1:0] head_key;
  logic [7:0]       head_bucket;
  logic [7:0]       head_frow;
  logic             head_drop;

  assign head_valid  = (fr_count != 2'd0);
  assign head_key    = fr_key[fr_head];
  assign head_bucket = fr_bucket[fr_head];
  assign head_frow   = fr_frow[fr_head];
  assign head_drop   = fr_drop[fr_head];
  assign fr_push     = fd_valid;
  assign fr_dropped  = head_valid && head_drop;
  assign fr_pop      = fr_dropped || fr_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fr_head  <= '0;
      fr_tail  <= '0;
      fr_count <= '0;
    end else begin
      if (fr_push) begin
        fr_key[fr_tail]    <= fd_key;
        fr_bucket[fr_tail] <= fd_bucket;
        fr_frow[fr_tail]   <= fd_frow;
        fr_drop[fr_tail]   <= fd_drop;
        fr_tail            <= (fr_tail == 2'(FR_DEPTH - 1)) ? 2'd0 : fr_tail + 2'd1;
      end
      if (fr_pop) begin
        fr_head <= (fr_head == 2'(FR_DEPTH - 1)) ? 2'd0 : fr_head + 2'd1;
      end
      fr_count <= fr_count + {1'b0, fr_push} - {1'b0, fr_pop};
    end
  end

  // ==========================================================================
  // Bucket pipeline registers
  // ==========================================================================
  // R drives the SRAM read, D sees the read data, X decides, W writes.
  logic             r_valid;
  logic [KEY_W-1:0] r_key;
  logic [7:0]       r_bucket;
  logic [7:0]       r_frow;

  logic             d_valid;
  logic             d_scrub;
  logic [KEY_W-1:0] d_key;
  logic [7:0]       d_bucket;
  logic [7:0]       d_frow;

  logic             x_valid;
  logic             x_scrub;
  logic [KEY_W-1:0] x_key;
  logic [7:0]       x_bucket;
  logic [7:0]       x_frow;
  logic [255:0]     x_row;
  logic [3:0]       x_match;
  logic [3:0]       x_current;

  logic             w_we_a;
  logic             w_we_b;
  logic             w_chain;
  logic [7:0]       w_addr;
  logic [127:0]     w_data;
  logic             w_valid;

  assign w_valid = w_we_a || w_we_b;

  // ==========================================================================
  // Bucket SRAM port
  // ==========================================================================
  assign bucket_ce_a  = r_valid || scrub_read || w_we_a;
  assign bucket_ce_b  = r_valid || scrub_read || w_we_b;
  assign bucket_we_a  = w_we_a;
  assign bucket_we_b  = w_we_b;
  assign bucket_addr  = w_valid ? w_addr : (scrub_read ? scrub_row : r_bucket);
  assign bucket_wdata = w_data;

  // ==========================================================================
  // Record credits
  // ==========================================================================
  logic [2:0] credits;
  logic [2:0] credits_returned;
  logic       x_norecord;
  logic       c_norecord;

  assign credits_returned = credits + {2'd0, rec_credit} + {2'd0, x_norecord} + {2'd0, c_norecord};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(REC_CREDITS);
    end else begin
      credits <= fr_issue ? credits_returned - 3'd1 : credits_returned;
    end
  end

  // ==========================================================================
  // Chain engine state
  // ==========================================================================
  typedef enum logic [3:0] {
    C_IDLE,
    C_READ,
    C_READ_WAIT,
    C_CHECK,
    C_ALLOC,
    C_ALLOC_WAIT,
    C_WRITE,
    C_WRITE_WAIT,
    C_LINK,
    C_FINISH
  } chain_state_t;

  chain_state_t     chain_state;
  logic             chain_idle;
  logic [KEY_W-1:0] c_key;
  logic [7:0]       c_bucket;
  logic [7:0]       c_frow;
  logic [117:0]     c_row_a;
  logic [8:0]       c_index;
  logic [63:0]      c_entry;
  logic             c_prev_bucket;
  logic [1:0]       c_type;
  logic [15:0]      c_slot;
  logic             c_listed;
  logic [8:0]       c_req_index;
  logic [63:0]      c_req_data;

  assign chain_idle = (chain_state == C_IDLE);

  // ==========================================================================
  // Bucket issue
  // ==========================================================================
  // A read never lands on a cycle in which X writes, because X is empty
  // whenever a new key is issued. The lock covers keys in R and D, and the
  // key in X is excluded by the same rule.
  logic lock_hit;
  logic x_replay;

  assign lock_hit = (r_valid && (r_bucket == head_bucket)) || (d_valid && (d_bucket == head_bucket));
  assign fr_issue = head_valid && !head_drop && !x_valid && chain_idle && !lock_hit
                 && (credits != 3'd0) && (scrub_state == S_IDLE) && !scrub_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      d_scrub <= 1'b0;
      x_valid <= 1'b0;
      x_scrub <= 1'b0;
    end else begin
      r_valid <= fr_issue || x_replay;
      d_valid <= r_valid;
      d_scrub <= scrub_read;
      x_valid <= d_valid;
      x_scrub <= d_scrub;
    end
  end

  always_ff @(posedge clk) begin
    if (x_replay) begin
      r_key    <= x_key;
      r_bucket <= x_bucket;
      r_frow   <= x_frow;
    end else if (fr_issue) begin
      r_key    <= head_key;
      r_bucket <= head_bucket;
      r_frow   <= head_frow;
    end
  end

  always_ff @(posedge clk) begin
    d_key    <= r_key;
    d_bucket <= r_bucket;
    d_frow   <= r_frow;
  end

  // ==========================================================================
  // Bucket data stage: way compare
  // ==========================================================================
  logic [255:0] d_row;

  assign d_row = {bucket_rdata_b, bucket_rdata_a};

  always_ff @(posedge clk) begin
    if (d_valid || d_scrub) begin
      x_key    <= d_key;
      x_bucket <= d_bucket;
      x_frow   <= d_frow;
      x_row    <= d_row;
      for (int w = 0; w < 4; w++) begin
        x_match[w]   <= d_row[64*w+63] && (d_row[64*w +: KEY_W] == d_key);
        x_current[w] <= (d_row[64*w+36 +: STAMP_W] == stamp);
      end
    end
  end

  // ==========================================================================
  // Bucket decision
  // ==========================================================================
  logic         x_hit;
  logic [1:0]   x_hit_way;
  logic [3:0]   x_free;
  logic         x_has_free;
  logic [1:0]   x_free_way;
  logic [1:0]   x_way;
  logic         x_write;
  logic         x_to_chain;
  logic [10:0]  x_old_link;
  logic [63:0]  x_new;
  logic [127:0] x_half;
  logic         x_link_valid;
  logic [8:0]   x_link;

  always_comb begin
    x_hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (x_match[w]) begin
        x_hit_way = 2'(w);
      end
    end
  end

  always_comb begin
    x_free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (x_free[w]) begin
        x_free_way = 2'(w);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      x_free[w] = !x_row[64*w+63];
    end
  end

  assign x_hit      = |x_match;
  assign x_has_free = |x_free;
  assign x_way      = x_hit ? x_hit_way : x_free_way;
  assign x_norecord = x_valid && x_hit && x_current[x_hit_way];
  assign x_write    = x_valid && ((x_hit && !x_current[x_hit_way]) || (!x_hit && x_has_free));
  assign x_to_chain = x_valid && !x_hit && !x_has_free && chain_idle;
  assign x_replay   = x_valid && !x_hit && !x_has_free && !chain_idle;
  assign x_link_valid = x_row[61];
  assign x_link       = x_row[60:52];

  // A free way holds zeros, so its link bits stay clear.
  assign x_old_link = x_row[64*x_way+52 +: 11];
  assign x_new      = {1'b1, x_old_link, stamp, x_key};
  assign x_half     = x_way[1] ? x_row[255:128] : x_row[127:0];

  // ==========================================================================
  // Chain engine
  // ==========================================================================
  logic c_match;
  logic c_current;
  logic c_finish;
  logic c_link_go;

  assign c_match        = c_entry[63] && (c_entry[35:0] == c_key);
  assign c_current      = (c_entry[51:36] == stamp);
  assign c_norecord     = (chain_state == C_CHECK) && c_match && c_current;
  assign c_finish       = (chain_state == C_FINISH) && !x_valid;
  assign c_link_go      = (chain_state == C_LINK) && !x_valid;
  assign pool_req_valid = (chain_state == C_READ) || (chain_state == C_ALLOC) || (chain_state == C_WRITE);
  assign pool_req_index = c_req_index;
  assign pool_req_data  = c_req_data;

  always_comb begin
    case (chain_state)
      C_ALLOC: pool_req_op = POOL_ALLOC;
      C_WRITE: pool_req_op = POOL_WRITE;
      default: pool_req_op = POOL_READ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_state <= C_IDLE;
    end else begin
      case (chain_state)
        C_IDLE: begin
          if (x_to_chain) begin
            chain_state <= x_link_valid ? C_READ : C_ALLOC;
          end
        end
        C_READ: begin
          if (pool_grant) begin
            chain_state <= C_READ_WAIT;
          end
        end
        C_READ_WAIT: begin
          if (pool_rsp_valid) begin
            chain_state <= C_CHECK;
          end
        end
        C_CHECK: begin
          if (c_match) begin
            chain_state <= c_current ? C_IDLE : C_WRITE;
          end else begin
            chain_state <= c_entry[61] ? C_READ : C_ALLOC;
          end
        end
        C_ALLOC: begin
          if (pool_grant) begin
            chain_state <= C_ALLOC_WAIT;
          end
        end
        C_ALLOC_WAIT: begin
          if (pool_rsp_valid) begin
            if (pool_rsp_full) begin
              chain_state <= C_FINISH;
            end else begin
              chain_state <= c_prev_bucket ? C_LINK : C_WRITE;
            end
          end
        end
        C_WRITE: begin
          if (pool_grant) begin
            chain_state <= C_WRITE_WAIT;
          end
        end
        C_WRITE_WAIT: begin
          if (pool_rsp_valid) begin
            chain_state <= C_FINISH;
          end
        end
        C_LINK: begin
          if (c_link_go) begin
            chain_state <= C_FINISH;
          end
        end
        C_FINISH: begin
          if (c_finish) begin
            chain_state <= C_IDLE;
          end
        end
        default: begin
          chain_state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (chain_state)
      C_IDLE: begin
        if (x_to_chain) begin
          c_key         <= x_key;
          c_bucket      <= x_bucket;
          c_frow        <= x_frow;
          c_row_a       <= {x_row[127:62], x_row[51:0]};
          c_prev_bucket <= 1'b1;
          c_index       <= x_link;
          c_req_index   <= x_link;
          c_req_data    <= {4'b1000, 8'd0, stamp, x_key};
        end
      end
      C_READ_WAIT: begin
        if (pool_rsp_valid) begin
          c_entry <= pool_rsp_data;
        end
      end
      C_CHECK: begin
        if (c_match) begin
          c_type      <= REC_HIT;
          c_slot      <= pool_slot(c_index);
          c_listed    <= 1'b1;
          c_req_index <= c_index;
          c_req_data  <= {c_entry[63:52], stamp, c_entry[35:0]};
        end else if (c_entry[61]) begin
          c_prev_bucket <= 1'b0;
          c_index       <= c_entry[60:52];
          c_req_index   <= c_entry[60:52];
        end else begin
          c_prev_bucket <= 1'b0;
          c_req_data    <= {4'b1000, 8'd0, stamp, c_key};
        end
      end
      C_ALLOC_WAIT: begin
        if (pool_rsp_valid) begin
          if (pool_rsp_full) begin
            c_type   <= REC_FULL;
            c_slot   <= 16'd0;
            c_listed <= 1'b0;
          end else begin
            c_type      <= REC_INSERT;
            c_slot      <= pool_slot(pool_rsp_index);
            c_listed    <= 1'b1;
            c_req_index <= c_index;
            c_req_data  <= {c_entry[63:62], 1'b1, pool_rsp_index, c_entry[51:0]};
          end
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Write, filter write and record registers
  // ==========================================================================
  logic [63:0] scrub_fixed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_we_a  <= 1'b0;
      w_we_b  <= 1'b0;
      w_chain <= 1'b0;
    end else begin
      w_we_a  <= (x_write && !x_way[1]) || c_link_go || (scrub_state == S_CLEAR) || (scrub_state == S_SCRUB_FIX_A);
      w_we_b  <= (x_write && x_way[1]) || (scrub_state == S_CLEAR) || (scrub_state == S_SCRUB_FIX_B);
      w_chain <= c_link_go;
    end
  end

  always_ff @(posedge clk) begin
    if (x_write) begin
      w_addr <= x_bucket;
      w_data <= x_way[0] ? {x_new, x_half[63:0]} : {x_half[127:64], x_new};
    end else if (c_link_go) begin
      w_addr <= c_bucket;
      w_data <= {c_row_a[117:52], 1'b1, c_slot[8:0], c_row_a[51:0]};
    end else if (scrub_state == S_CLEAR) begin
      w_addr <= clear_row;
      w_data <= '0;
    end else if (scrub_state == S_SCRUB_FIX_A) begin
      w_addr <= scrub_row;
      w_data <= {aged(x_row[127:64], stamp), aged(x_row[63:0], stamp)};
    end else if (scrub_state == S_SCRUB_FIX_B) begin
      w_addr <= scrub_row;
      w_data <= {aged(x_row[255:192], stamp), aged(x_row[191:128], stamp)};
    end
  end

  assign scrub_fixed = aged(fw_data, stamp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
    end else begin
      fw_valid <= x_write || (c_finish && c_listed) || (scrub_state == S_CLEAR) || (scrub_state == S_SCRUB_FIX_A);
    end
  end

  // During a scrub the filter row is parked in fw_data with no write.
  always_ff @(posedge clk) begin
    if (x_write) begin
      fw_row  <= x_frow;
      fw_data <= {4'b1000, 8'd0, stamp, x_key};
    end else if (c_finish) begin
      fw_row  <= c_frow;
      fw_data <= {4'b1000, 8'd0, stamp, c_key};
    end else if (scrub_state == S_CLEAR) begin
      fw_row  <= clear_row;
      fw_data <= '0;
    end else if (scrub_state == S_SCRUB_DATA) begin
      fw_row  <= scrub_row;
      fw_data <= filter_rdata;
    end else if (scrub_state == S_SCRUB_FIX_A) begin
      fw_data <= scrub_fixed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= x_write || c_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (x_write) begin
      rec_type <= x_hit ? REC_HIT : REC_INSERT;
      rec_slot <= {6'd0, x_bucket, x_way};
      rec_key  <= x_key;
    end else if (c_finish) begin
      rec_type <= c_type;
      rec_slot <= c_slot;
      rec_key  <= c_key;
    end
  end

  // ==========================================================================
  // Clear and scrub sequence
  // ==========================================================================
  assign pipe_empty = !fd_valid && (fr_count == 2'd0) && !r_valid && !d_valid && !x_valid
                   && !w_valid && !fw_valid && chain_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_state   <= S_IDLE;
      clear_pending <= 1'b1;
      scrub_pending <= 1'b0;
      clear_row     <= '0;
      scrub_row     <= '0;
      scrub_read    <= 1'b0;
      stamp         <= '0;
    end else begin
      scrub_read <= 1'b0;

      if (start) begin
        stamp         <= start_stamp;
        scrub_pending <= 1'b1;
        if (start_clear) begin
          clear_pending <= 1'b1;
        end
      end

      case (scrub_state)
        S_IDLE: begin
          if (scrub_go) begin
            if (clear_pending) begin
              scrub_state <= S_CLEAR;
              clear_row   <= '0;
            end else begin
              scrub_state <= S_SCRUB_READ;
              scrub_read  <= 1'b1;
            end
          end
        end
        S_CLEAR: begin
          clear_row <= clear_row + 8'd1;
          if (clear_row == 8'hFF) begin
            scrub_state   <= S_IDLE;
            clear_pending <= start && start_clear;
          end
        end
        S_SCRUB_READ: begin
          scrub_state <= S_SCRUB_DATA;
        end
        S_SCRUB_DATA: begin
          scrub_state <= S_SCRUB_FIX_A;
        end
        S_SCRUB_FIX_A: begin
          scrub_state <= S_SCRUB_FIX_B;
        end
        S_SCRUB_FIX_B: begin
          scrub_state   <= S_IDLE;
          scrub_row     <= scrub_row + 8'd1;
          scrub_pending <= start;
        end
        default: begin
          scrub_state <= S_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  assign idle = queue_empty && !is_valid && pipe_empty && !rec_valid && !busy
             && !scrub_read && !d_scrub && !x_scrub;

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

  // Bucket lock
  a_lock_r_d: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (r_valid && d_valid) |-> (r_bucket != d_bucket));
  a_lock_r_x: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (r_valid && x_valid) |-> (r_bucket != x_bucket));
  a_lock_d_x: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (d_valid && x_valid) |-> (d_bucket != x_bucket));
  a_lock_d_w: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (d_valid && w_valid && !w_chain) |-> (d_bucket != w_addr));
  a_lock_r_c: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (r_valid && !chain_idle) |-> (r_bucket != c_bucket));
  a_lock_d_c: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (d_valid && !chain_idle) |-> (d_bucket != c_bucket));
  a_lock_x_c: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (x_valid && !chain_idle) |-> (x_bucket != c_bucket));

  // Single-port SRAM use
  a_bucket_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(w_valid && (r_valid || scrub_read)) && !(r_valid && scrub_read));

  // Queue and credits
  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_push |-> (queue_count != 4'(KIN_DEPTH)));
  a_fr_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fr_push |-> ((fr_count != 2'(FR_DEPTH)) || fr_pop));
  a_credits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits <= 3'(REC_CREDITS));

  // An idle sub-bank reads the filter row one cycle after the slice input
  // register and has the row data in the next, cycles 4, 5 and 6 of the key path.
  // A key that meets the last cycle of a reset is lost with it.
  a_key_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (in_valid && idle && !start && rst_n) |=> (is_go && filter_ce && !filter_we && (filter_addr == $past(in_hash[19:12]))));
  // A key taken just before a reset is lost with it, so the reset must have
  // been off in both cycles behind the check.
  a_key_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ($past(in_valid && idle && !start && rst_n, 2) && $past(rst_n)) |-> (fd_valid && (fd_key == $past(in_key, 2))));
`endif

endmodule
