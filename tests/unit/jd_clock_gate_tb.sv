`timescale 1ns/1ps
module jd_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   errors = 0;
  int   pulses = 0;

  jd_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  always @(posedge gated_clk) begin
    pulses++;
  end

  // the gate passes a pulse when either enable was high before the rising edge
  task automatic check_cycle(input logic gate, input logic test, input bit change_while_high);
    int pulses_before;
    @(negedge clk);
    enable = gate;
    test_enable = test;
    pulses_before = pulses;
    @(posedge clk);
    #1;
    if (change_while_high) begin
      enable = ~gate;
      test_enable = 1'b0;
    end
    #2;
    if (gated_clk !== (gate | test)) begin
      $display("FAIL gated clock %b while clock high, enable %b test %b", gated_clk, gate, test);
      errors++;
    end
    if (pulses - pulses_before != int'(gate | test)) begin
      $display("FAIL %0d pulses for enable %b test %b", pulses - pulses_before, gate, test);
      errors++;
    end
    @(negedge clk);
    #1;
    if (gated_clk !== 1'b0) begin
      $display("FAIL gated clock high while clock low");
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    for (int step = 0; step < 200; step++) begin
      check_cycle(1'($urandom), 1'($urandom), 1'($urandom));
    end
    if (errors == 0) begin
      $display("PASS jd_clock_gate");
    end else begin
      $display("FAIL jd_clock_gate with %0d errors", errors);
    end
    $finish;
  end

endmodule
