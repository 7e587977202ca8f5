// ============================================================================
// vba_sram_256x64.sv : single-port 256x64 SRAM wrapper
// ============================================================================
module vba_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro must not be accessed while chains shift.
  logic ce_gated;
  logic macro_clk;

  assign ce_gated = ce & ~scan_en;

  // The macro draws power on every clock edge, enabled or not, so its clock
  // runs only in cycles with a request. Scan mode opens the gate.
  vba_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
