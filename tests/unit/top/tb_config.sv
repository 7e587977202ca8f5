// ============================================================================
// tb_config.sv : camera set-up arithmetic against the Python reference
// ============================================================================
module tb_config;
  import vba_pkg::*;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              beat_valid = 1'b0;
  logic [2:0]                        beat_index = '0;
  logic [127:0]                      beat_data = '0;
  logic                              accept = 1'b0;
  logic [7:0]                        width_beats;
  logic [10:0]                       height;
  logic                              size_valid;
  logic [15:0]                       frame_number;
  logic                              frame_start;
  logic                              busy;
  logic [SLICES-1:0]                 cfg_valid;
  logic [SLICES-1:0][CFG_ADDR_W-1:0] cfg_addr;
  logic [SLICES-1:0][31:0]           cfg_data;

  always #5 clk = ~clk;

  vba_config dut (.*);

  logic [127:0] beats [5];
  logic [31:0]  expected [15];
  logic [31:0]  seen [15];
  int           seen_count;
  int           errors = 0;
  int           cases = 0;
  int           cycles;
  int           file;
  string        path;

  // Broadcast monitor
  always @(posedge clk) begin
    if (rst_n && cfg_valid[0]) begin
      for (int slice = 1; slice < SLICES; slice++) begin
        if (!cfg_valid[slice] || cfg_addr[slice] != cfg_addr[0] || cfg_data[slice] != cfg_data[0]) begin
          $error("slice %0d broadcast differs from slice 0", slice);
          errors++;
        end
      end
      if (cfg_addr[0] != 4'(seen_count)) begin
        $error("register %0d written out of order (expected %0d)", cfg_addr[0], seen_count);
        errors++;
      end
      if (frame_start != (cfg_addr[0] == CFG_START)) begin
        $error("frame start not aligned with register 14");
        errors++;
      end
      seen[seen_count] = cfg_data[0];
      seen_count++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while ($fscanf(file, "%h %h %h %h %h", beats[0], beats[1], beats[2], beats[3], beats[4]) == 5) begin
      for (int r = 0; r < 15; r++) begin
        if ($fscanf(file, "%h", expected[r]) != 1) begin
          $fatal(1, "short vector line");
        end
      end
      seen_count = 0;
      for (int b = 0; b < 5; b++) begin
        beat_valid <= 1'b1;
        beat_index <= 3'(b);
        beat_data  <= beats[b];
        accept     <= (b == 4);
        @(posedge clk);
      end
      beat_valid <= 1'b0;
      accept     <= 1'b0;
      cycles = 0;
      while (seen_count < 15 && cycles < 2000) begin
        @(posedge clk);
        cycles++;
      end
      @(posedge clk);
      if (seen_count != 15) begin
        $error("case %0d: %0d registers broadcast", cases, seen_count);
        errors++;
      end
      if (busy) begin
        $error("case %0d: still busy after the broadcast", cases);
        errors++;
      end
      for (int r = 0; r < 15; r++) begin
        if (seen[r] !== expected[r]) begin
          $error("case %0d register %0d: got %08h expected %08h", cases, r, seen[r], expected[r]);
          errors++;
        end
      end
      if (width_beats != beats[0][42:35] || height != beats[0][58:48] || frame_number != beats[0][15:0]) begin
        $error("case %0d: frame parameters wrong", cases);
        errors++;
      end
      if (size_valid != ((beats[0][34:32] == 3'd0) && (beats[0][42:35] != 8'd0) && (beats[0][58:48] != 11'd0))) begin
        $error("case %0d: size_valid %0b for W %0d, H %0d", cases, size_valid, beats[0][42:32], beats[0][58:48]);
        errors++;
      end
      if (cases == 0) begin
        $display("set-up to last broadcast: %0d cycles", cycles + 5);
      end
      cases++;
    end
    if (cases == 0) begin
      $fatal(1, "no vectors read");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_config: %0d errors in %0d cases", errors, cases);
    end
    $display("PASS tb_config: %0d cases", cases);
    $finish;
  end

endmodule
