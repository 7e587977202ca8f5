// ============================================================================
// vba_hash.sv : multiplicative XOR hash of a block key
// ============================================================================
module vba_hash
  import vba_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [31:0]      hash
);

  // Offset coordinates
  logic [11:0] ux;
  logic [11:0] uy;
  logic [11:0] uz;

  assign ux = key[35:24] ^ 12'h800;
  assign uy = key[23:12] ^ 12'h800;
  assign uz = key[11:0]  ^ 12'h800;

  // Products modulo 2^32
  logic [31:0] hx;
  logic [31:0] hy;
  logic [31:0] hz;

  assign hx = 32'(ux * HASH_P1);
  assign hy = 32'(uy * HASH_P2);
  assign hz = 32'(uz * HASH_P3);

  assign hash = hx ^ hy ^ hz;

endmodule
