// ============================================================================
// walker_tb.sv : walker lane testbench, stimulus file in, event log out
// ============================================================================
`timescale 1ns / 1ps

module walker_tb;
  import vba_pkg::*;

  logic                  clk;
  logic                  rst_n;
  logic                  job_valid;
  logic [JOB_W-1:0]      job_data;
  logic                  job_credit;
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0]           cfg_data;
  logic                  kout_valid;
  logic [KOUT_W-1:0]     kout_data;
  logic                  kout_credit;
  logic                  band_drop;
  logic                  idle;

  vba_walker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_valid   (job_valid),
    .job_data    (job_data),
    .job_credit  (job_credit),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .kout_valid  (kout_valid),
    .kout_data   (kout_data),
    .kout_credit (kout_credit),
    .band_drop   (band_drop),
    .idle        (idle)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam int MAX_LINES = 20000;
  localparam int TIMEOUT   = 2000000;

  byte               command [MAX_LINES];
  logic [JOB_W-1:0]  value_a [MAX_LINES];
  logic [JOB_W-1:0]  value_b [MAX_LINES];
  logic [JOB_W-1:0]  value_c [MAX_LINES];
  logic [JOB_W-1:0]  value_d [MAX_LINES];
  int                lines;
  int                log_file;
  int                seed;

  task automatic read_stimulus(input string path);
    int     file;
    int     count;
    byte    letter;
    string  text;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    while (!$feof(file)) begin
      count = $fgets(text, file);
      if (count <= 1) begin
        continue;
      end
      letter = text[0];
      command[lines] = letter;
      case (letter)
        "C": count = $sscanf(text, "C %d %h", value_a[lines], value_b[lines]);
        "J": count = $sscanf(text, "J %h", value_a[lines]);
        "M": count = $sscanf(text, "M %d %d %d %d", value_a[lines], value_b[lines],
                             value_c[lines], value_d[lines]);
        "T", "W", "E": count = 0;
        default: $fatal(1, "unparsed stimulus line: %s", text);
      endcase
      lines++;
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  int  cycle;
  int  line;
  int  errors;
  int  job_credits;
  int  jobs_sent;
  int  job_returns;
  int  job_delay;
  int  gap_percent;
  int  job_due [$];
  int  key_min;
  int  key_max;
  int  landed;
  int  key_due [$];
  int  quiet;
  bit  finished;

  task automatic fail(input string text);
    errors++;
    $fdisplay(log_file, "X %0d %s", cycle, text);
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus=");
    end
    read_stimulus(path);
    if (!$value$plusargs("log=%s", path)) begin
      $fatal(1, "no +log=");
    end
    log_file = $fopen(path, "w");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    rst_n       = 1'b0;
    job_valid   = 1'b0;
    job_data    = '0;
    cfg_valid   = 1'b0;
    cfg_addr    = '0;
    cfg_data    = '0;
    kout_credit = 1'b0;
    cycle       = 0;
    line        = 0;
    errors      = 0;
    job_credits = JOB_DEPTH;
    jobs_sent   = 0;
    job_returns = 0;
    job_delay   = 1;
    gap_percent = 0;
    key_min     = 1;
    key_max     = 1;
    landed      = 0;
    quiet       = 0;
    finished    = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while (!finished) begin
      @(posedge clk);
      cycle++;
      job_valid   <= 1'b0;
      cfg_valid   <= 1'b0;
      kout_credit <= 1'b0;

      // Job credits
      if (job_credit) begin
        job_returns++;
        job_due.push_back(cycle + job_delay);
        if (job_returns > jobs_sent) begin
          fail("job credit without a beat");
        end
      end
      while (job_due.size() > 0 && job_due[0] <= cycle) begin
        void'(job_due.pop_front());
        job_credits++;
      end

      // Key landing buffer
      if (kout_valid) begin
        landed++;
        $fdisplay(log_file, "K %0d %010h", cycle, kout_data);
        key_due.push_back(cycle + key_min + ($urandom % (key_max - key_min + 1)));
        if (landed > KEY_LANDING_DEPTH) begin
          fail("key landing buffer overrun");
        end
        if (idle) begin
          fail("idle with a key on the port");
        end
      end
      if (key_due.size() > 0 && key_due[0] <= cycle) begin
        void'(key_due.pop_front());
        landed--;
        kout_credit <= 1'b1;
      end

      // Probes
      if (dut.u_dda.key_valid) begin
        $fdisplay(log_file, "R %0d %09h %0d", cycle, dut.u_dda.key, dut.u_dda.key_last);
      end
      if (band_drop) begin
        $fdisplay(log_file, "D %0d", cycle);
        if (idle) begin
          fail("idle with a band drop");
        end
      end
      quiet = idle ? quiet + 1 : 0;

      // Commands
      while (line < lines) begin
        if (command[line] == "M") begin
          key_min     = int'(value_a[line]);
          key_max     = int'(value_b[line]);
          job_delay   = int'(value_c[line]);
          gap_percent = int'(value_d[line]);
          line++;
        end else if (command[line] == "T") begin
          line++;
        end else if (command[line] == "W") begin
          if (quiet >= 8 && key_due.size() == 0 && job_credits == JOB_DEPTH) begin
            line++;
          end
          break;
        end else if (command[line] == "C") begin
          cfg_valid <= 1'b1;
          cfg_addr  <= CFG_ADDR_W'(value_a[line]);
          cfg_data  <= value_b[line][31:0];
          if (value_a[line] == 150'(CFG_START)) begin
            $fdisplay(log_file, "F %0d", cycle);
          end
          line++;
          break;
        end else if (command[line] == "J") begin
          if (job_credits > 0 && ($urandom % 100) >= gap_percent) begin
            job_valid <= 1'b1;
            job_data  <= value_a[line];
            job_credits--;
            jobs_sent++;
            $fdisplay(log_file, "J %0d", cycle);
            line++;
          end
          break;
        end else begin
          if (quiet >= 16 && key_due.size() == 0) begin
            finished = 1'b1;
          end
          break;
        end
      end

      if (cycle > TIMEOUT) begin
        fail("time-out");
        finished = 1'b1;
      end
    end

    if (line < lines - 1) begin
      fail("stimulus not finished");
    end
    $fdisplay(log_file, "END %0d cycles %0d errors", cycle, errors);
    $fclose(log_file);
    $display("walker_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors != 0) begin
      $fatal(1, "walker_tb failed");
    end
    $finish;
  end

endmodule
