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

  // The normalize works on d as it is, and a raised pivot (D = 1) takes its
  // constants later, so the compare is off the normalize path. The seed
  // table is read in the second stage, ahead of the multiplier.
  logic        raised;
  logic [3:0]  leading_zeros;
  logic [14:0] normalized;

  assign raised = (d <= 16'sd0);

  always_comb begin
    leading_zeros = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (d[bit_index]) begin
        leading_zeros = 4'(14 - bit_index);
      end
    end
  end

  assign normalized = d[14:0] << leading_zeros;

  logic        seed_valid;
  logic [14:0] seed_normalized;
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
    seed_shift <= raised ? 5'd2 : 5'd16 - 5'(leading_zeros);
    seed_raised <= raised;
  end

  // min(32767, (2^30 div (16384 + 256 idx + 128) + 1) div 2)
  function automatic logic [14:0] seed_entry(input logic [5:0] index);
    logic [14:0] seed;
    case (index)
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
    return seed;
  endfunction

  function automatic logic [63:0][14:0] seed_table();
    logic [63:0][14:0] entries;
    for (int index = 0; index < 64; index++) begin
      entries[index] = seed_entry(6'(index));
    end
    return entries;
  endfunction

  localparam logic [63:0][14:0] SEED_TABLE = seed_table();

  logic [14:0] seed;
  logic [5:0]  seed_index;
  logic [14:0] seed_pivot;    // Dn

  // A raised pivot is Dn = 2^14, whose index is 0. The select before the
  // table also keeps synthesis from folding the stage register into a ROM
  // read, which would pull the table back into the first stage.
  assign seed_index = seed_raised ? 6'd0 : seed_normalized[13:8];
  assign seed_pivot = seed_raised ? 15'd16384 : seed_normalized;
  assign seed = SEED_TABLE[seed_index];

  // ERROR TERM

  // Over the seed table, t = Dn y0 lies within 2^22 of 2^29, so its low 24
  // bits give t exactly, and errs = (2^30 - t) >> 14 lies within 2^8 of
  // 2^15. Only the offset of errs from 2^15 is kept, which is
  // floor((2^29 - t) / 2^14). The exhaustive unit test covers every input.
  // The offset is ~t[23:14], plus one when t[13:0] is zero, and that one is
  // added in the next stage as one more term of its product.
  logic [23:0]       estimate_low;
  logic [9:0]        offset_base;

  assign estimate_low = 24'(seed_pivot * seed);
  assign offset_base = ~estimate_low[23:14];

  logic              error_valid;
  logic [15:0]       error_factor;   // 2^15 + offset, less the carry
  logic              error_carry;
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
    error_factor <= {!offset_base[9], {5{offset_base[9]}}, offset_base};
    error_carry <= (estimate_low[13:0] == 14'd0);
    error_seed <= seed;
    error_shift <= seed_shift;
    error_raised <= seed_raised;
  end

  // NEWTON STEP

  // (y0 errs + 2^14) >> 15 is y0 + ((y0 offset + 2^14) >> 15), which is
  // (y0 (2^15 + offset) + 2^14) >> 15, one product with no adder behind it
  logic [30:0] product;
  logic [15:0] newton;

  assign product = 31'(error_seed) * 31'(error_factor) + (error_carry ? 31'(error_seed) : 31'd0) + 31'd16384;
  assign newton = product[30:15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_y1 <= newton[15] ? 15'd32767 : newton[14:0];
    r_shift <= error_shift;
    r_raised <= error_raised;
  end

endmodule
