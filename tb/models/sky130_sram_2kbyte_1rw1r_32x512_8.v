// ============================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.v  Quiet behavioural model of the SRAM
// ============================================================================
// Inputs are sampled on the rising edge; writes land and reads appear after
// the falling edge, read data 3 ns later, as the macro's datasheet states.
// A port 1 read of the address that port 0 writes at the same edge returns X.

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [8:0]  addr1_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) mem[addr0_q][7:0] <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8] <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 mem[addr0_q];
    end
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        dout1 <= #3 32'bx;
      end else begin
        dout1 <= #3 mem[addr1_q];
      end
    end
  end

endmodule
