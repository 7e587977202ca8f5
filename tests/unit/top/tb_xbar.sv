// ============================================================================
// tb_xbar.sv : crossbar delivery, latency, fairness, credits, back-pressure
// ============================================================================
module tb_xbar;
  import vba_pkg::*;

  localparam int SOURCES      = SLICES * LANES;
  localparam int DESTINATIONS = SLICES * SUBBANKS;

  logic                                  clk = 1'b0;
  logic                                  rst_n = 1'b0;
  logic [SLICES-1:0][LANES-1:0]          kout_valid = '0;
  logic [SLICES-1:0][KOUT_W*LANES-1:0]   kout_data = '0;
  logic [SLICES-1:0][LANES-1:0]          kout_credit;
  logic [SLICES-1:0][SUBBANKS-1:0]       kin_valid;
  logic [SLICES-1:0][KEY_W*SUBBANKS-1:0] kin_data;
  logic [SLICES-1:0][SUBBANKS-1:0]       kin_credit = '0;
  logic                                  empty;

  always #5 clk = ~clk;

  vba_xbar dut (.*);

  int          errors = 0;
  int          send_percent = 50;
  int          drain_percent = 50;
  int          hot_destination = -1;
  bit          sending = 0;
  int          only_source = -1;
  int          lane_credit [SOURCES];
  int          sequence_number [SOURCES];
  int          sent [SOURCES];
  int          received [SOURCES];
  int          next_expected [SOURCES][DESTINATIONS];
  int          buffer_count [DESTINATIONS];
  int          max_buffer = 0;
  int          sent_time [SOURCES][int];
  int          min_latency = 1000;
  int          total;

  // Lanes and sub-banks, driven on the falling edge
  always @(negedge clk) begin
    kout_valid = '0;
    kin_credit = '0;
    if (rst_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        int slice;
        int lane;
        slice = source / LANES;
        lane  = source % LANES;
        if (sending && (only_source < 0 || only_source == source)
            && lane_credit[source] > 0 && $urandom_range(99, 0) < send_percent) begin
          int home;
          home = (hot_destination >= 0) ? hot_destination : $urandom_range(DESTINATIONS - 1, 0);
          kout_valid[slice][lane] = 1'b1;
          kout_data[slice][KOUT_W*lane +: KOUT_W] = {4'(home), 4'(source), 32'(sequence_number[source])};
          sent_time[source][sequence_number[source]] = $time;
          sequence_number[source]++;
          lane_credit[source]--;
          sent[source]++;
        end
      end
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        if (buffer_count[destination] > 0 && $urandom_range(99, 0) < drain_percent) begin
          kin_credit[destination / SUBBANKS][destination % SUBBANKS] = 1'b1;
          buffer_count[destination]--;
        end
      end
    end
  end

  // Arrivals and credit returns, sampled on the rising edge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (kout_credit[source / LANES][source % LANES]) begin
          lane_credit[source]++;
        end
      end
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        if (kin_valid[destination / SUBBANKS][destination % SUBBANKS]) begin
          logic [KEY_W-1:0] key;
          int source;
          int number;
          int latency;
          key    = kin_data[destination / SUBBANKS][KEY_W*(destination % SUBBANKS) +: KEY_W];
          source = int'(key[35:32]);
          number = int'(key[31:0]);
          latency = int'(($time - sent_time[source][number] - 5) / 10);
          if (latency < min_latency) begin
            min_latency = latency;
          end
          buffer_count[destination]++;
          if (buffer_count[destination] > max_buffer) begin
            max_buffer = buffer_count[destination];
          end
          if (buffer_count[destination] > KIN_DEPTH) begin
            $error("sub-bank %0d buffer overrun", destination);
            errors++;
          end
          if (number < next_expected[source][destination]) begin
            $error("key %0d of source %0d repeated or out of order at %0d", number, source, destination);
            errors++;
          end
          next_expected[source][destination] = number + 1;
          received[source]++;
        end
      end
    end
  end

  task automatic run(int cycles);
    sending = 1;
    repeat (cycles) @(posedge clk);
    sending = 0;
    repeat (200) @(posedge clk);
  endtask

  task automatic check_delivery(string phase);
    for (int source = 0; source < SOURCES; source++) begin
      if (sent[source] != received[source]) begin
        $error("%s: source %0d sent %0d received %0d", phase, source, sent[source], received[source]);
        errors++;
      end
    end
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      while (buffer_count[destination] > 0) begin
        @(posedge clk);
      end
    end
    repeat (4) @(posedge clk);
    if (!empty) begin
      $error("%s: crossbar not empty after drain", phase);
      errors++;
    end
  endtask

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      lane_credit[source] = KEY_LANDING_DEPTH;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Uncontended latency: one key at a time
    send_percent = 100;
    for (int n = 0; n < 16; n++) begin
      @(negedge clk);
      hot_destination = n;
      only_source = (n * 3) % SOURCES;
      sending = 1;
      @(negedge clk);
      sending = 0;
      repeat (6) @(posedge clk);
    end
    hot_destination = -1;
    only_source = -1;
    $display("uncontended kout to kin: %0d cycles", min_latency);
    if (min_latency != 2) begin
      $error("uncontended latency %0d, expected 2", min_latency);
      errors++;
    end

    // Random traffic with back-pressure
    send_percent = 60;
    drain_percent = 30;
    run(5000);
    check_delivery("random");
    $display("random traffic: max sub-bank occupancy %0d", max_buffer);
    if (max_buffer != KIN_DEPTH) begin
      $error("back-pressure never filled a sub-bank buffer");
      errors++;
    end

    // Fairness: every lane into one sub-bank
    for (int source = 0; source < SOURCES; source++) begin
      received[source] = 0;
      sent[source] = 0;
    end
    send_percent = 100;
    drain_percent = 100;
    hot_destination = 5;
    run(4000);
    check_delivery("hot spot");
    total = 0;
    for (int source = 0; source < SOURCES; source++) begin
      total += received[source];
    end
    for (int source = 0; source < SOURCES; source++) begin
      if (received[source] * SOURCES < total - SOURCES * 4 || received[source] * SOURCES > total + SOURCES * 4) begin
        $error("unfair share: source %0d got %0d of %0d", source, received[source], total);
        errors++;
      end
    end
    $display("hot spot: %0d keys, source 0 got %0d", total, received[0]);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_xbar: %0d errors", errors);
    end
    $display("PASS tb_xbar");
    $finish;
  end

endmodule
