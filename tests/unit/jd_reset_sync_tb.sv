`timescale 1ns/1ps
module jd_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_a_n = 1'b0;
  logic rst_b_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_sync_n;
  int errors = 0;

  jd_reset_sync dut (.*);

  always #5 clk = ~clk;

  task automatic expect_level(input logic level, input string what);
    if (rst_sync_n !== level) begin
      $display("FAIL %s: rst_sync_n %b, expected %b", what, rst_sync_n, level);
      errors++;
    end
  endtask

  // release both, then count rising edges until the synchronised release
  task automatic release_and_count(input bit release_a_last);
    int edges;
    @(negedge clk);
    if (release_a_last) begin
      rst_b_n = 1'b1;
      @(negedge clk);
      expect_level(1'b0, "one input still low");
      rst_a_n = 1'b1;
    end else begin
      rst_a_n = 1'b1;
      @(negedge clk);
      expect_level(1'b0, "one input still low");
      rst_b_n = 1'b1;
    end
    edges = 0;
    while (rst_sync_n !== 1'b1 && edges < 5) begin
      @(posedge clk);
      edges++;
      #1;
    end
    if (edges != 2) begin
      $display("FAIL release after %0d rising edges, expected 2", edges);
      errors++;
    end
  endtask

  // either input asserts at once, between clock edges
  task automatic assert_and_check(input bit use_a);
    @(negedge clk);
    #2;
    if (use_a) begin
      rst_a_n = 1'b0;
    end else begin
      rst_b_n = 1'b0;
    end
    #1;
    expect_level(1'b0, use_a ? "asynchronous assertion of input a" : "asynchronous assertion of input b");
  endtask

  initial begin
    repeat (2) @(negedge clk);
    expect_level(1'b0, "both inputs low");
    for (int round = 0; round < 8; round++) begin
      release_and_count(round[0]);
      repeat ($urandom_range(4)) @(negedge clk);
      expect_level(1'b1, "released");
      assert_and_check(round[1]);
      rst_a_n = 1'b0;
      rst_b_n = 1'b0;
    end

    // scan mode bypasses the flops
    scan_mode = 1'b1;
    for (int pattern = 0; pattern < 16; pattern++) begin
      @(negedge clk);
      rst_a_n = pattern[0];
      rst_b_n = pattern[1];
      #1;
      expect_level(rst_a_n & rst_b_n, "scan mode");
    end

    if (errors == 0) begin
      $display("PASS jd_reset_sync");
    end else begin
      $fatal(1, "FAIL jd_reset_sync with %0d errors", errors);
    end
    $finish;
  end

endmodule
