// FACTOR CONTROL
// Every start or abort leaves the next pivot row's ready flag low.
module jd_factor_control_checker (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic abort,
  input logic ready_high
);

  logic restarted = 1'b0;

  always_ff @(posedge clk) begin
    restarted <= rst_n && (start || abort);
    if (rst_n && (start || abort)) begin
      assert (!ready_high)
        else $error("next pivot row marked ready when a factorization starts");
    end
    if (rst_n && restarted) begin
      assert (!ready_high)
        else $error("next pivot row ready flag not cleared by a start");
    end
  end

endmodule
