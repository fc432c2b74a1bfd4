// ============================================================================
// tb_rotator.sv  Unit bench of both rotator directions
// ============================================================================

`timescale 1ns/1ps

module tb_rotator;

  localparam int LANES  = 16;
  localparam int WIDTH  = 8;
  localparam int ROUNDS = 2000;

  logic [LANES*WIDTH-1:0] data_in;
  logic [3:0]             rotation;
  logic [LANES*WIDTH-1:0] forward;
  logic [LANES*WIDTH-1:0] restored;
  int                     errors = 0;

  rotator #(.LANES(LANES), .WIDTH(WIDTH), .INVERSE(1'b0)) u_forward (
    .data_in  (data_in),
    .rotation (rotation),
    .data_out (forward)
  );

  rotator #(.LANES(LANES), .WIDTH(WIDTH), .INVERSE(1'b1)) u_inverse (
    .data_in  (forward),
    .rotation (rotation),
    .data_out (restored)
  );

  initial begin
    for (int round = 0; round < ROUNDS; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data_in[lane*WIDTH +: WIDTH] = 8'($urandom);
      end
      rotation = 4'(round % LANES);
      #1;

      // check lane l reads lane (rotation + l) mod 16
      for (int lane = 0; lane < LANES; lane++) begin
        if (forward[lane*WIDTH +: WIDTH] !== data_in[((int'(rotation) + lane) % LANES)*WIDTH +: WIDTH]) begin
          if (errors < 10) $display("FAIL forward rotation %0d lane %0d", rotation, lane);
          errors++;
        end
      end
      if (restored !== data_in) begin
        if (errors < 10) $display("FAIL inverse rotation %0d does not restore the word", rotation);
        errors++;
      end
    end

    if (errors == 0) $display("PASS tb_rotator (%0d words)", ROUNDS);
    else $display("FAIL tb_rotator: %0d errors", errors);
    $finish;
  end

endmodule
