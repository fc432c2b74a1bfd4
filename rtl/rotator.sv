// ============================================================================
// rotator.sv  Cyclic lane shift of a posterior word
// ============================================================================

module rotator #(
  parameter int LANES   = 16,
  parameter int WIDTH   = 8,
  parameter bit INVERSE = 1'b0
) (
  input  logic [LANES*WIDTH-1:0]   data_in,
  input  logic [$clog2(LANES)-1:0] rotation,
  output logic [LANES*WIDTH-1:0]   data_out
);

  localparam int STEPS = $clog2(LANES);

  // Forward: lane l takes lane (rotation + l) mod LANES.
  // Inverse: lane (rotation + l) mod LANES takes lane l.
  logic [LANES*WIDTH-1:0] stage [STEPS+1];

  assign stage[0] = data_in;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int FORWARD  = (lane + (1 << step)) % LANES;
      localparam int BACKWARD = (lane + LANES - (1 << step)) % LANES;
      localparam int SOURCE   = INVERSE ? BACKWARD : FORWARD;

      assign stage[step+1][lane*WIDTH +: WIDTH] = rotation[step] ? stage[step][SOURCE*WIDTH +: WIDTH] : stage[step][lane*WIDTH +: WIDTH];
    end
  end

  assign data_out = stage[STEPS];

endmodule
