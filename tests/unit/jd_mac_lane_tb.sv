`timescale 1ns/1ps
module jd_mac_lane_tb;

  localparam int VECTOR_WIDTH = 161;
  localparam int MAX_VECTORS = 1 << 17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic        op_scale = 1'b0;
  logic        op_conj = 1'b0;
  logic        op_subtract = 1'b0;
  logic        op_first = 1'b0;
  logic        op_last = 1'b0;
  logic [4:0]  op_shift = '0;
  logic [31:0] op_a = '0;
  logic [31:0] op_b = '0;
  logic [1:0]  op_init_mode = '0;
  logic [31:0] op_init = '0;
  logic [15:0] op_tag = '0;
  logic        result_valid;
  logic [31:0] result;
  logic [1:0]  result_saturated;
  logic [15:0] result_tag;

  jd_mac_lane #(.TAG_WIDTH(16)) dut (.*);

  always #5 clk = ~clk;

  logic [VECTOR_WIDTH-1:0] vectors [MAX_VECTORS];
  int count;
  int file;
  int errors = 0;
  int results = 0;
  string path;

  // fields of a vector, most significant first
  function automatic logic field_reset(input logic [VECTOR_WIDTH-1:0] v);
    return v[160];
  endfunction

  function automatic logic field_expect_valid(input logic [VECTOR_WIDTH-1:0] v);
    return v[34];
  endfunction

  task automatic drive(input logic [VECTOR_WIDTH-1:0] v);
    op_valid = v[159];
    op_scale = v[158];
    op_conj = v[157];
    op_subtract = v[156];
    op_first = v[155];
    op_last = v[154];
    op_shift = v[153:149];
    op_a = v[148:117];
    op_b = v[116:85];
    op_init_mode = v[84:83];
    op_init = v[82:51];
    op_tag = v[50:35];
  endtask

  // the result of the operation driven LATENCY steps ago
  task automatic check(input int index, input logic [VECTOR_WIDTH-1:0] v);
    logic expected_valid;
    expected_valid = field_expect_valid(v);
    if (result_valid !== expected_valid) begin
      $display("FAIL operation %0d: result_valid %b, expected %b", index, result_valid, expected_valid);
      errors++;
    end else if (expected_valid) begin
      results++;
      if (result !== v[33:2] || result_saturated !== v[1:0] || result_tag !== v[50:35]) begin
        $display("FAIL operation %0d: result %h saturated %0d tag %h, expected %h %0d %h",
                 index, result, result_saturated, result_tag, v[33:2], v[1:0], v[50:35]);
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (count < MAX_VECTORS && $fscanf(file, "%h\n", vectors[count]) == 1) begin
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    if (dut.LATENCY != 5) begin
      $fatal(1, "lane latency %0d, expected 5", dut.LATENCY);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // outputs are checked at each falling edge before the next operation is driven
    for (int step = 0; step < count + dut.LATENCY; step++) begin
      @(negedge clk);
      if (step >= dut.LATENCY) begin
        check(step - dut.LATENCY, vectors[step - dut.LATENCY]);
      end
      rst_n = 1'b1;
      if (step < count) begin
        drive(vectors[step]);
        if (field_reset(vectors[step])) begin
          rst_n = 1'b0;
        end
      end else begin
        op_valid = 1'b0;
      end
    end

    if (errors == 0 && results > 0) begin
      $display("PASS jd_mac_lane: %0d operations, %0d results", count, results);
    end else begin
      $fatal(1, "FAIL jd_mac_lane: %0d errors in %0d results", errors, results);
    end
    $finish;
  end

endmodule
