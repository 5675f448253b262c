// WRITE QUEUE
// The entry count follows pushes minus pops in every cycle.
module jd_write_queue_checker #(
  parameter int SOURCES = 5
) (
  input logic               clk,
  input logic               rst_n,
  input logic               clear,
  input logic [SOURCES-1:0] push,
  input logic               take,
  input logic [31:0]        count
);

  int expected = 0;
  int arrivals;

  always_comb begin
    arrivals = 0;
    for (int source = 0; source < SOURCES; source++) begin
      arrivals += int'(push[source]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 0;
    end else if (clear) begin
      expected <= 0;
    end else begin
      assert (count == 32'(expected))
        else $error("write queue holds %0d entries after %0d more pushes than pops", count, expected);
      expected <= expected + arrivals - int'(take);
    end
  end

endmodule
