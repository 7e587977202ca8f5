// ============================================================================
// vba_tb_stream_check.sv : AXI4-Stream handshake rules at one port
// ============================================================================
module vba_tb_stream_check (
  input  logic         clk,
  input  logic         quiet,
  input  logic         armed,
  input  logic         is_master,
  input  logic         valid,
  input  logic         ready,
  input  logic [129:0] payload,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  logic         pending  = 1'b0;
  logic         exempt   = 1'b0;
  logic [129:0] held     = '0;

  initial errors = 0;

  function automatic string port_name();
    return is_master ? "m_axis" : "s_axis";
  endfunction

  always @(posedge clk) begin
    // Unknown handshakes
    if (armed && !quiet && $isunknown({valid, ready})) begin
      errors++;
      $display("%0t ERROR %s: valid or ready is unknown", $time, port_name());
    end

    // A beat offered and refused must stay, unchanged, until taken. A reset
    // since it was offered releases that rule.
    if (armed && pending && !exempt && !quiet) begin
      if (!valid) begin
        errors++;
        $display("%0t ERROR %s: tvalid fell before the beat %h was taken", $time, port_name(), held);
      end else if (payload !== held) begin
        errors++;
        $display("%0t ERROR %s: beat changed from %h to %h while not ready", $time, port_name(),
                 held, payload);
      end
    end

    // Pending beat
    if (valid && !ready) begin
      exempt <= (pending && exempt) || quiet;
    end else begin
      exempt <= 1'b0;
    end
    pending <= valid && !ready;
    held    <= payload;
  end

endmodule
