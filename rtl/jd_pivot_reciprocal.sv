// Pivot reciprocal from a seed table and one Newton step.
module jd_pivot_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               d_valid,
  input  logic signed [15:0] d,
  output logic               r_valid,
  output logic [14:0]        r_y1,
  output logic [4:0]         r_shift,
  output logic               r_raised
);

  localparam int LATENCY = 3;

  // NORMALIZE AND SEED

  logic        raised;
  logic [14:0] pivot;
  logic [3:0]  leading_zeros;
  logic [14:0] normalized;
  logic [14:0] seed;

  assign raised = (d <= 16'sd0);
  assign pivot = raised ? 15'd1 : d[14:0];

  always_comb begin
    leading_zeros = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pivot[bit_index]) begin
        leading_zeros = 4'(14 - bit_index);
      end
    end
  end

  assign normalized = pivot << leading_zeros;

  // min(32767, (2^30 div (16384 + 256 idx + 128) + 1) div 2)
  always_comb begin
    case (normalized[13:8])
      6'd0:  seed = 15'd32514;
      6'd1:  seed = 15'd32018;
      6'd2:  seed = 15'd31536;
      6'd3:  seed = 15'd31069;
      6'd4:  seed = 15'd30615;
      6'd5:  seed = 15'd30175;
      6'd6:  seed = 15'd29747;
      6'd7:  seed = 15'd29331;
      6'd8:  seed = 15'd28926;
      6'd9:  seed = 15'd28533;
      6'd10: seed = 15'd28150;
      6'd11: seed = 15'd27777;
      6'd12: seed = 15'd27414;
      6'd13: seed = 15'd27060;
      6'd14: seed = 15'd26715;
      6'd15: seed = 15'd26379;
      6'd16: seed = 15'd26052;
      6'd17: seed = 15'd25732;
      6'd18: seed = 15'd25420;
      6'd19: seed = 15'd25116;
      6'd20: seed = 15'd24818;
      6'd21: seed = 15'd24528;
      6'd22: seed = 15'd24245;
      6'd23: seed = 15'd23967;
      6'd24: seed = 15'd23697;
      6'd25: seed = 15'd23432;
      6'd26: seed = 15'd23173;
      6'd27: seed = 15'd22920;
      6'd28: seed = 15'd22672;
      6'd29: seed = 15'd22429;
      6'd30: seed = 15'd22192;
      6'd31: seed = 15'd21960;
      6'd32: seed = 15'd21732;
      6'd33: seed = 15'd21509;
      6'd34: seed = 15'd21291;
      6'd35: seed = 15'd21077;
      6'd36: seed = 15'd20867;
      6'd37: seed = 15'd20662;
      6'd38: seed = 15'd20460;
      6'd39: seed = 15'd20262;
      6'd40: seed = 15'd20068;
      6'd41: seed = 15'd19878;
      6'd42: seed = 15'd19692;
      6'd43: seed = 15'd19508;
      6'd44: seed = 15'd19329;
      6'd45: seed = 15'd19152;
      6'd46: seed = 15'd18979;
      6'd47: seed = 15'd18809;
      6'd48: seed = 15'd18641;
      6'd49: seed = 15'd18477;
      6'd50: seed = 15'd18316;
      6'd51: seed = 15'd18157;
      6'd52: seed = 15'd18001;
      6'd53: seed = 15'd17848;
      6'd54: seed = 15'd17697;
      6'd55: seed = 15'd17549;
      6'd56: seed = 15'd17404;
      6'd57: seed = 15'd17261;
      6'd58: seed = 15'd17120;
      6'd59: seed = 15'd16981;
      6'd60: seed = 15'd16845;
      6'd61: seed = 15'd16710;
      6'd62: seed = 15'd16578;
      default: seed = 15'd16448;
    endcase
  end

  logic        seed_valid;
  logic [14:0] seed_normalized;
  logic [14:0] seed_value;
  logic [4:0]  seed_shift;
  logic        seed_raised;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    seed_normalized <= normalized;
    seed_value <= seed;
    seed_shift <= 5'd16 - 5'(leading_zeros);
    seed_raised <= raised;
  end

  // ERROR TERM

  // Over the seed table, t = Dn y0 lies within 2^22 of 2^29, so its low 24
  // bits give t exactly, and errs = (2^30 - t) >> 14 lies within 2^8 of
  // 2^15. Only the offset of errs from 2^15 is kept, which is
  // floor((2^29 - t) / 2^14). The exhaustive unit test covers every input.
  logic [23:0]       estimate_low;
  logic signed [9:0] offset;

  assign estimate_low = 24'(seed_normalized * seed_value);
  assign offset = $signed(~estimate_low[23:14]) + 10'(estimate_low[13:0] == 14'd0);

  logic              error_valid;
  logic signed [9:0] error_offset;
  logic [14:0]       error_seed;
  logic [4:0]        error_shift;
  logic              error_raised;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_offset <= offset;
    error_seed <= seed_value;
    error_shift <= seed_shift;
    error_raised <= seed_raised;
  end

  // NEWTON STEP

  // (y0 errs + 2^14) >> 15 is y0 + ((y0 offset + 2^14) >> 15)
  logic signed [25:0] correction;
  logic signed [16:0] newton;

  assign correction = $signed({1'b0, error_seed}) * error_offset + 26'sd16384;
  assign newton = $signed({2'b0, error_seed}) + 17'(correction >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_y1 <= (newton > 17'sd32767) ? 15'd32767 : newton[14:0];
    r_shift <= error_shift;
    r_raised <= error_raised;
  end

endmodule
