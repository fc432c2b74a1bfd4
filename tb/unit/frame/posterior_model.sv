// ============================================================================
// posterior_model.sv  Posterior memory stand-in for frame unit benches
// ============================================================================

`timescale 1ns/1ps

module posterior_model (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data
);

  logic [127:0] mem [0:255];
  logic [127:0] stage;
  int           reads [0:255];
  int           writes [0:255];

  // Read data two cycles after the request, as the layer engine gives it
  always @(posedge clk) begin
    if (rd_en) begin
      stage <= mem[rd_addr];
      reads[rd_addr] <= reads[rd_addr] + 1;
    end
    rd_data <= stage;
    if (wr_en) begin
      mem[wr_addr] <= wr_data;
      writes[wr_addr] <= writes[wr_addr] + 1;
    end
  end

  function automatic void clear_counts();
    for (int i = 0; i < 256; i++) begin
      reads[i] = 0;
      writes[i] = 0;
    end
  endfunction

  function automatic logic signed [7:0] get(int ident);
    return mem[ident / 16][8 * (ident % 16) +: 8];
  endfunction

  function automatic void set(int ident, logic signed [7:0] value);
    mem[ident / 16][8 * (ident % 16) +: 8] = value;
  endfunction

endmodule
