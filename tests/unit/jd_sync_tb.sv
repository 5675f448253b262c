`timescale 1ns/1ps
module jd_sync_tb;

  localparam int WIDTH = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [2];
  int errors = 0;

  jd_sync #(.WIDTH(WIDTH)) dut (.*);

  always #5 clk = ~clk;

  initial begin
    d = '1;
    repeat (3) @(negedge clk);
    if (q !== '0) begin
      $display("FAIL output %b in reset", q);
      errors++;
    end
    rst_n = 1'b1;
    history[0] = d;
    history[1] = '0;

    // q follows d two rising edges later
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(negedge clk);
      if (q !== history[1]) begin
        $display("FAIL cycle %0d: q %b, expected %b", cycle, q, history[1]);
        errors++;
      end
      history[1] = history[0];
      d = WIDTH'($urandom);
      history[0] = d;
    end

    // asynchronous clear
    d = '1;
    repeat (3) @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (q !== '0) begin
      $display("FAIL output %b after an asynchronous reset", q);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS jd_sync");
    end else begin
      $fatal(1, "FAIL jd_sync with %0d errors", errors);
    end
    $finish;
  end

endmodule
