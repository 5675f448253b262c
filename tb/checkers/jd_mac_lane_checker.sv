// MAC LANE
// The accumulator moves only on a valid accumulate, never on a scale or an
// empty slot.
module jd_mac_lane_checker (
  input logic        clk,
  input logic        combine_valid,
  input logic        combine_scale,
  input logic [39:0] accumulator_re,
  input logic [39:0] accumulator_im
);

  logic        held = 1'b0;
  logic [39:0] held_re;
  logic [39:0] held_im;

  always_ff @(posedge clk) begin
    held <= !(combine_valid && !combine_scale);
    held_re <= accumulator_re;
    held_im <= accumulator_im;
    if (held) begin
      assert (accumulator_re == held_re && accumulator_im == held_im)
        else $error("lane accumulator changed without an accumulate");
    end
  end

endmodule
