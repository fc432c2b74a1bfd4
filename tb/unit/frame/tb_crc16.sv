// ============================================================================
// tb_crc16.sv  Unit bench of crc16 against a bit-serial reference
// ============================================================================

`timescale 1ns/1ps

module tb_crc16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        clear = 1'b0;
  logic        enable = 1'b0;
  logic [15:0] data = '0;
  logic [15:0] crc;
  int          errors = 0;

  always #5 clk = ~clk;

  crc16 u_dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .enable (enable),
    .data   (data),
    .crc    (crc)
  );

  function automatic logic [15:0] reference(logic bits [0:1007]);
    logic [15:0] value;
    logic        feedback;
    value = 16'hFFFF;
    for (int i = 0; i < 1008; i++) begin
      feedback = value[15] ^ bits[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  task automatic run(logic bits [0:1007], logic [15:0] expected, string name);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int chunk = 0; chunk < 63; chunk++) begin
      enable = 1'b1;
      for (int i = 0; i < 16; i++) begin
        data[i] = bits[16 * chunk + i];
      end
      @(negedge clk);
      enable = ($urandom_range(0, 3) == 0) ? 1'b0 : 1'b1;
      if (!enable) begin
        data = 16'($urandom);
        @(negedge clk);
      end
    end
    enable = 1'b0;
    @(negedge clk);
    if (crc !== expected) begin
      $display("FAIL %s: crc %04h, expected %04h", name, crc, expected);
      errors++;
    end
  endtask

  initial begin
    #1000000;
    $fatal(1, "FAIL tb_crc16: watchdog");
  end

  initial begin
    logic bits [0:1007];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // fixed pattern, value from an independent script
    for (int i = 0; i < 1008; i++) begin
      bits[i] = (i % 3 == 0);
    end
    run(bits, 16'hD228, "every third bit");

    for (int trial = 0; trial < 50; trial++) begin
      for (int i = 0; i < 1008; i++) begin
        bits[i] = 1'($urandom);
      end
      run(bits, reference(bits), $sformatf("random %0d", trial));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_crc16: %0d errors", errors);
    end
    $display("PASS tb_crc16: 51 streams");
    $finish;
  end

endmodule
