// ============================================================================
// sram_256x32.sv  256 x 32 SRAM wrapper, read/write and read port
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
