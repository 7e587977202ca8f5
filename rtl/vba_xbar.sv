// ============================================================================
// vba_xbar.sv : key landing buffers, arbiters and crossbar
// ============================================================================
module vba_xbar
  import vba_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Keys from the lanes
  input  logic [SLICES-1:0][LANES-1:0]          kout_valid,
  input  logic [SLICES-1:0][KOUT_W*LANES-1:0]   kout_data,
  output logic [SLICES-1:0][LANES-1:0]          kout_credit,

  // Keys to the sub-banks
  output logic [SLICES-1:0][SUBBANKS-1:0]       kin_valid,
  output logic [SLICES-1:0][KEY_W*SUBBANKS-1:0] kin_data,
  input  logic [SLICES-1:0][SUBBANKS-1:0]       kin_credit,

  output logic                                  empty
);

  localparam int SOURCES      = SLICES * LANES;
  localparam int DESTINATIONS = SLICES * SUBBANKS;
  localparam int QUEUE_W      = $clog2(KEY_LANDING_DEPTH + 1);
  localparam int KIN_CREDIT_W = $clog2(KIN_DEPTH + 1);

  // ==========================================================================
  // Landing registers
  // ==========================================================================
  // The landing register captures every cycle without a load enable, so the
  // slice-to-top path carries wire and buffers only. A key that is not sent
  // on from it moves into the queue behind it.
  logic [SOURCES-1:0] land_valid;
  logic [KOUT_W-1:0]  land_data [SOURCES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= '0;
    end else begin
      land_valid <= kout_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        land_data[slice*LANES + lane] <= kout_data[slice][KOUT_W*lane +: KOUT_W];
      end
    end
  end

  // ==========================================================================
  // Landing queues
  // ==========================================================================
  // Each queue is a ring. The landing key is written into the free entry at
  // the write pointer whenever it is valid, sent on or not, so the wide data
  // registers never wait for the arbiters; only the pointers and counts do.
  // A lane has KEY_LANDING_DEPTH credits, so with a key in the landing
  // register the entry at the write pointer is always free.
  localparam int ENTRY_W = $clog2(KEY_LANDING_DEPTH);

  logic [KOUT_W-1:0]  queue_data [SOURCES][KEY_LANDING_DEPTH];
  logic [QUEUE_W-1:0] queue_count [SOURCES];
  logic [ENTRY_W-1:0] write_entry [SOURCES];
  logic [ENTRY_W-1:0] read_entry [SOURCES];
  logic [SOURCES-1:0] from_queue;
  logic [SOURCES-1:0] head_valid;
  logic [KOUT_W-1:0]  head_data [SOURCES];
  logic [SOURCES-1:0] source_grant;
  logic [SOURCES-1:0] queue_pop;
  logic [SOURCES-1:0] queue_push;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      head_valid[source] = from_queue[source] || land_valid[source];
      head_data[source]  = from_queue[source] ? queue_data[source][read_entry[source]] : land_data[source];
      queue_pop[source]  = source_grant[source] && from_queue[source];
      queue_push[source] = land_valid[source] && !(source_grant[source] && !from_queue[source]);
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (land_valid[source]) begin
        queue_data[source][write_entry[source]] <= land_data[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (!rst_n) begin
        queue_count[source] <= '0;
        from_queue[source]  <= 1'b0;
        write_entry[source] <= '0;
        read_entry[source]  <= '0;
      end else begin
        queue_count[source] <= queue_count[source] + QUEUE_W'(queue_push[source]) - QUEUE_W'(queue_pop[source]);
        from_queue[source]  <= (queue_count[source] + QUEUE_W'(queue_push[source]) - QUEUE_W'(queue_pop[source])) != '0;
        write_entry[source] <= write_entry[source] + ENTRY_W'(queue_push[source]);
        read_entry[source]  <= read_entry[source] + ENTRY_W'(queue_pop[source]);
      end
    end
  end

  // One credit back for every key sent on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kout_credit <= '0;
    end else begin
      kout_credit <= source_grant;
    end
  end

  // ==========================================================================
  // Sub-bank credits
  // ==========================================================================
  // Whether a sub-bank can take a key is kept in a register of its own, so
  // the arbiters start from a flip-flop rather than a counter compare.
  logic [DESTINATIONS-1:0] credit_return;
  logic [KIN_CREDIT_W-1:0] kin_credits [DESTINATIONS];
  logic [KIN_CREDIT_W-1:0] kin_credits_next [DESTINATIONS];
  logic [DESTINATIONS-1:0] destination_open;
  logic [DESTINATIONS-1:0] destination_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= kin_credit;
    end
  end

  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      kin_credits_next[destination] = kin_credits[destination]
                                    + KIN_CREDIT_W'(credit_return[destination])
                                    - KIN_CREDIT_W'(destination_grant[destination]);
    end
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      if (!rst_n) begin
        kin_credits[destination]      <= KIN_CREDIT_W'(KIN_DEPTH);
        destination_open[destination] <= 1'b1;
      end else begin
        kin_credits[destination]      <= kin_credits_next[destination];
        destination_open[destination] <= (kin_credits_next[destination] != '0);
      end
    end
  end

  // ==========================================================================
  // Arbiters
  // ==========================================================================
  // Round robin by mask: the sources above the last one granted come first,
  // then all of them, which is the order last + 1, last + 2 and so on.
  logic [DESTINATIONS-1:0] head_home [SOURCES];
  logic [SOURCES-1:0]      request [DESTINATIONS];
  logic [SOURCES-1:0]      masked [DESTINATIONS];
  logic [SOURCES-1:0]      grant [DESTINATIONS];
  logic [SOURCES-1:0]      after_last [DESTINATIONS];

  function automatic logic [SOURCES-1:0] first_of(logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] below;
    below = '0;
    for (int source = 1; source < SOURCES; source++) begin
      below[source] = below[source - 1] | bits[source - 1];
    end
    return bits & ~below;
  endfunction

  // An invalid head has no home. The select keeps a head whose data is still
  // unknown after reset from making every request unknown in simulation.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      head_home[source] = head_valid[source] ? (DESTINATIONS'(1) << head_data[source][KOUT_W-1:KEY_W]) : '0;
    end
  end

  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      for (int source = 0; source < SOURCES; source++) begin
        request[destination][source] = head_home[source][destination] && destination_open[destination];
      end
      masked[destination]            = request[destination] & after_last[destination];
      grant[destination]             = (masked[destination] != '0) ? first_of(masked[destination])
                                                                   : first_of(request[destination]);
      destination_grant[destination] = (request[destination] != '0);
    end
  end

  always_comb begin
    source_grant = '0;
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      source_grant = source_grant | grant[destination];
    end
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      if (!rst_n) begin
        after_last[destination] <= '0;
      end else if (destination_grant[destination]) begin
        for (int source = 0; source < SOURCES; source++) begin
          after_last[destination][source] <= (grant[destination] & ((SOURCES'(1) << source) - SOURCES'(1))) != '0;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar registers
  // ==========================================================================
  // The data registers load every cycle, since kin_valid alone qualifies
  // them, and a sub-bank with no grant gets zero.
  logic [KEY_W-1:0] selected [DESTINATIONS];

  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      selected[destination] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        selected[destination] = selected[destination]
                              | ({KEY_W{grant[destination][source]}} & head_data[source][KEY_W-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kin_valid <= '0;
    end else begin
      kin_valid <= destination_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      kin_data[destination / SUBBANKS][KEY_W*(destination % SUBBANKS) +: KEY_W] <= selected[destination];
    end
  end

  // ==========================================================================
  // Drain status
  // ==========================================================================
  logic queues_empty;
  logic credits_full;

  always_comb begin
    queues_empty = (land_valid == '0);
    for (int source = 0; source < SOURCES; source++) begin
      if (queue_count[source] != '0) begin
        queues_empty = 1'b0;
      end
    end
    credits_full = (credit_return == '0);
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      if (kin_credits[destination] != KIN_CREDIT_W'(KIN_DEPTH)) begin
        credits_full = 1'b0;
      end
    end
  end

  assign empty = queues_empty && credits_full && (kin_valid == '0);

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

  // A key that meets no queue, no rival for its sub-bank and an open credit
  // is on kin two cycles after it was on kout: one cycle into the landing
  // register and one through the arbiter.
  logic [SOURCES-1:0] unopposed;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      unopposed[source] = land_valid[source]
                        && !from_queue[source]
                        && destination_open[land_data[source][KOUT_W-1:KEY_W]];
      for (int other = 0; other < SOURCES; other++) begin
        if ((other != source) && head_valid[other]
            && (head_data[other][KOUT_W-1:KEY_W] == land_data[source][KOUT_W-1:KEY_W])) begin
          unopposed[source] = 1'b0;
        end
      end
    end
  end

  // Expected crossbar output one cycle after an unopposed landing
  logic [SOURCES-1:0] check_valid;
  logic [HOME_W-1:0]  check_home [SOURCES];
  logic [KEY_W-1:0]   check_key [SOURCES];

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      check_valid[source] <= rst_n && unopposed[source];
      check_home[source]  <= land_data[source][KOUT_W-1:KEY_W];
      check_key[source]   <= land_data[source][KEY_W-1:0];
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check_slice
    for (genvar lane = 0; lane < LANES; lane++) begin : g_check_lane
      localparam int SOURCE = slice * LANES + lane;

      landing_capture : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        kout_valid[slice][lane]
        |=> land_valid[SOURCE] && (land_data[SOURCE] == $past(kout_data[slice][KOUT_W*lane +: KOUT_W]))
      );

      crossing_latency : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen)
        check_valid[SOURCE]
        |-> kin_valid[check_home[SOURCE][3:2]][check_home[SOURCE][1:0]]
            && (kin_data[check_home[SOURCE][3:2]][KEY_W*check_home[SOURCE][1:0] +: KEY_W] == check_key[SOURCE])
      ) else $error("key %h for sub-bank %0d not on kin one cycle after landing", check_key[SOURCE], check_home[SOURCE]);
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_check_queue
    queue_bound : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      queue_push[source] |-> (queue_count[source] - QUEUE_W'(queue_pop[source]) < QUEUE_W'(KEY_LANDING_DEPTH))
    );

    // The ring write needs a free entry under the write pointer
    landing_room : assert property (
      @(posedge clk) disable iff (!rst_n || !reset_seen)
      land_valid[source] |-> (queue_count[source] < QUEUE_W'(KEY_LANDING_DEPTH))
    );
  end
`endif

endmodule
