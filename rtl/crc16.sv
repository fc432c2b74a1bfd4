// ============================================================================
// crc16.sv  CRC-16 CCITT, sixteen bits a cycle
// ============================================================================

module crc16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [15:0] data,
  output logic [15:0] crc
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] PRESET     = 16'hFFFF;

  // data[0] is the first bit of the stream
  logic [15:0] next_crc;
  logic        feedback;

  always_comb begin
    next_crc = crc;
    feedback = 1'b0;
    for (int i = 0; i < 16; i++) begin
      feedback = next_crc[15] ^ data[i];
      next_crc = {next_crc[14:0], 1'b0} ^ ({16{feedback}} & POLYNOMIAL);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= PRESET;
    end else if (clear) begin
      crc <= PRESET;
    end else if (enable) begin
      crc <= next_crc;
    end
  end

endmodule
