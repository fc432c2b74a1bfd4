// ============================================================================
// sky130_fd_sc_hd__sdlclkp_1.v  Behavioural clock gate for own simulations
// ============================================================================
// signoff supplies the kit's model; this one serves the project's own runs.

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
