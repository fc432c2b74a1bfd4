// ============================================================================
// cfg_port.sv  Four-phase register port on cfg_clk
// ============================================================================

module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        held_we,
  output logic [5:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        pin_req;
  logic        pin_we;
  logic [5:0]  pin_addr;
  logic [31:0] pin_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_req <= 1'b0;
    end else begin
      pin_req <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_we <= cfg_we;
    pin_addr <= cfg_addr;
    pin_wdata <= cfg_wdata;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The phase is {cfg_ack, request}: idle 00, waiting 01, done 10.
  logic acknowledge_seen;
  logic port_idle;
  logic start;
  logic finish;
  logic release_ack;
  logic request_next;
  logic cfg_ack_next;

  // The acknowledge synchronizer resets to 1, so the port waits after its
  // reset until it has seen the acknowledge low.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // start loads the held request, which has no reset. port_idle stands in
  // for ~request & ~cfg_ack in a flop that the reset clears, so every term
  // of start falls as the reset asserts, in whatever order it reaches them.
  assign start = pin_req & port_idle & ~acknowledge_seen;
  assign finish = request & acknowledge_seen;
  assign release_ack = cfg_ack & ~pin_req & ~acknowledge_seen;
  assign request_next = start | (request & ~finish);
  assign cfg_ack_next = finish | (cfg_ack & ~release_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      port_idle <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      request <= request_next;
      cfg_ack <= cfg_ack_next;
      port_idle <= ~request_next & ~cfg_ack_next;

      if (finish & ~held_we) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request
  // --------------------------------------------------------------------------

  // No reset, so a cfg reset cannot change them while the core samples them.
  always_ff @(posedge clk) begin
    if (start) begin
      held_we <= pin_we;
      held_addr <= pin_addr;
      held_wdata <= pin_wdata;
    end
  end

endmodule
