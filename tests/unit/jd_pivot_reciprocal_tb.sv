`timescale 1ns/1ps
module jd_pivot_reciprocal_tb;

  localparam int MAX_VECTORS = 1 << 17;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               d_valid = 1'b0;
  logic signed [15:0] d = '0;
  logic               r_valid;
  logic [14:0]        r_y1;
  logic [4:0]         r_shift;
  logic               r_raised;

  jd_pivot_reciprocal dut (.*);

  always #5 clk = ~clk;

  // {valid, d[15:0], y1[14:0], shift[4:0], raised}
  logic [37:0] vectors [MAX_VECTORS];
  int count;
  int file;
  int errors = 0;
  int checked = 0;
  string path;

  task automatic check(input int index, input logic [37:0] v);
    if (r_valid !== v[37]) begin
      $display("FAIL vector %0d: r_valid %b, expected %b", index, r_valid, v[37]);
      errors++;
    end else if (v[37]) begin
      checked++;
      if (r_y1 !== v[20:6] || r_shift !== v[5:1] || r_raised !== v[0]) begin
        $display("FAIL d %0d: y1 %0d shift %0d raised %b, expected %0d %0d %b",
                 $signed(v[36:21]), r_y1, r_shift, r_raised, v[20:6], v[5:1], v[0]);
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
    if (dut.LATENCY < 1 || dut.LATENCY > 4) begin
      $fatal(1, "reciprocal latency %0d, expected 1 to 4", dut.LATENCY);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int step = 0; step < count + dut.LATENCY; step++) begin
      @(negedge clk);
      if (step >= dut.LATENCY) begin
        check(step - dut.LATENCY, vectors[step - dut.LATENCY]);
      end
      if (step < count) begin
        d_valid = vectors[step][37];
        d = vectors[step][36:21];
      end else begin
        d_valid = 1'b0;
      end
    end

    if (errors == 0 && checked == 65536) begin
      $display("PASS jd_pivot_reciprocal: all 65536 pivots, latency %0d", dut.LATENCY);
    end else begin
      $fatal(1, "FAIL jd_pivot_reciprocal: %0d errors, %0d pivots checked", errors, checked);
    end
    $finish;
  end

endmodule
