// Complex multiply-accumulate lane with rounding and saturation.
module jd_mac_lane #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 op_valid,
  input  logic                 op_scale,
  input  logic                 op_conj,
  input  logic                 op_subtract,
  input  logic                 op_first,
  input  logic                 op_last,
  input  logic [4:0]           op_shift,
  input  logic [31:0]          op_a,
  input  logic [31:0]          op_b,
  input  logic [1:0]           op_init_mode,
  input  logic [31:0]          op_init,
  input  logic [TAG_WIDTH-1:0] op_tag,
  output logic                 result_valid,
  output logic [31:0]          result,
  output logic [1:0]           result_saturated,
  output logic [TAG_WIDTH-1:0] result_tag
);

  localparam int LATENCY = 5;

  localparam logic [1:0] INIT_SCALED = 2'd1;
  localparam logic [1:0] INIT_VARIANCE = 2'd2;

  // OPERAND REGISTERS

  logic                 operand_valid;
  logic                 operand_scale;
  logic                 operand_first;
  logic                 operand_last;
  logic [4:0]           operand_shift;
  logic signed [15:0]   operand_a_re;
  logic signed [15:0]   operand_a_im;
  logic signed [15:0]   operand_b_re;
  logic signed [15:0]   operand_b_im;
  logic [1:0]           operand_init_mode;
  logic [31:0]          operand_init;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [2:0]           operand_negate;     // product signs: a b, conj in the real part, in the imaginary part

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_scale <= op_scale;
    operand_first <= op_first;
    operand_last <= op_last;
    operand_shift <= op_shift;
    operand_a_re <= op_a[15:0];
    operand_a_im <= op_a[31:16];
    operand_b_re <= op_b[15:0];
    operand_b_im <= op_b[31:16];
    operand_init_mode <= op_init_mode;
    operand_init <= op_init;
    operand_tag <= op_tag;
    operand_negate[0] <= op_subtract && !op_scale;
    operand_negate[1] <= (op_subtract && !op_scale) ^ !op_conj;
    operand_negate[2] <= (op_subtract && !op_scale) ^ op_conj;
  end

  // MULTIPLY STAGE 1

  // Each part sums two radix-4 Booth products and, on the first term, the
  // initial value. Negation flips the Booth digit signs, so conj(a) and
  // base - p need no adder. The bits are reduced column by column with full
  // adders until two remain, and the carry-save pair is registered.
  localparam int PRODUCT_WIDTH = 34;

  typedef logic [PRODUCT_WIDTH-1:0] tree_row_t;

  // digit times multiplicand, as r + neg, returned as {neg, r}
  function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit, input logic negate);
    logic one;
    logic two;
    logic negative;
    logic [16:0] extended;
    logic [16:0] magnitude;
    extended = {multiplicand[15], multiplicand};
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] ^ negate;
    magnitude = ({17{one}} & extended) | ({17{two}} & {extended[15:0], 1'b0});
    return {negative, magnitude ^ {17{negative}}};
  endfunction

  // each row r is r[15:0] + 2^16 ~r[16] - 2^16, and the constants of the
  // 16 rows of a part are gathered here
  function automatic tree_row_t booth_sign_offset();
    tree_row_t offset;
    offset = '0;
    for (int digit = 0; digit < 8; digit++) begin
      offset = offset - (tree_row_t'(2) << (16 + 2 * digit));
    end
    return offset;
  endfunction

  localparam tree_row_t BOOTH_OFFSET = booth_sign_offset();

  // TREE SHAPE

  // Column c holds, in this order, the bits of the Booth rows that cover it
  // (product 0 then 1, digits ascending), the negation bits, a one of the
  // sign offset and the initial value. Each level puts a full adder on every
  // three bits of a column and passes the rest on, until no column holds
  // more than two. The top columns finish as a short ripple of carries, which
  // leaves stage 2 a sparse final add and takes fewer cells than a Dadda tree
  // with a full carry-propagate adder behind it. The next level holds the
  // carries from the column below, the sums, then the bits passed on.
  function automatic int first_digit(input int column);
    return (column >= 16) ? (column - 15) / 2 : 0;
  endfunction

  function automatic int row_count(input int column);
    int last;
    last = (column / 2 < 7) ? column / 2 : 7;
    return (column <= 30) ? last - first_digit(column) + 1 : 0;
  endfunction

  function automatic int negation_count(input int column);
    return (column % 2 == 0 && column <= 14) ? 2 : 0;
  endfunction

  function automatic int initial_height(input int column);
    return 2 * row_count(column) + negation_count(column) + int'(BOOTH_OFFSET[column]) + 1;
  endfunction

  function automatic int tree_width();
    int highest;
    highest = 0;
    for (int col = 0; col < PRODUCT_WIDTH; col++) begin
      highest = (initial_height(col) > highest) ? initial_height(col) : highest;
    end
    return highest;
  endfunction

  function automatic int tree_levels();
    int height [PRODUCT_WIDTH];
    int next [PRODUCT_WIDTH];
    int levels;
    logic reducing;
    for (int col = 0; col < PRODUCT_WIDTH; col++) begin
      height[col] = initial_height(col);
    end
    levels = 0;
    reducing = 1'b1;
    while (reducing) begin
      reducing = 1'b0;
      for (int col = 0; col < PRODUCT_WIDTH; col++) begin
        next[col] = height[col] - 2 * (height[col] / 3);
        if (col > 0) begin
          next[col] += height[col - 1] / 3;
        end
        reducing = reducing || (height[col] > 2);
      end
      if (reducing) begin
        height = next;
        levels += 1;
      end
    end
    return levels;
  endfunction

  localparam int TREE_HEIGHT = tree_width();
  localparam int TREE_LEVELS = tree_levels();

  // column heights per level, level major
  typedef int tree_table_t [(TREE_LEVELS+1)*PRODUCT_WIDTH];

  function automatic tree_table_t tree_heights();
    tree_table_t height;
    for (int col = 0; col < PRODUCT_WIDTH; col++) begin
      height[col] = initial_height(col);
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int col = 0; col < PRODUCT_WIDTH; col++) begin
        height[(level + 1) * PRODUCT_WIDTH + col] = height[level * PRODUCT_WIDTH + col] - 2 * (height[level * PRODUCT_WIDTH + col] / 3);
        if (col > 0) begin
          height[(level + 1) * PRODUCT_WIDTH + col] += height[level * PRODUCT_WIDTH + col - 1] / 3;
        end
      end
    end
    return height;
  endfunction

  localparam tree_table_t TREE_HEIGHTS = tree_heights();

  logic signed [15:0] tree_multiplicand [2][2];
  logic [16:0]        tree_multiplier [2][2];
  logic               tree_negate [2][2];
  tree_row_t          tree_initial [2];
  tree_row_t          tree_sum [2];
  tree_row_t          tree_carry [2];

  // parts: 0 real, 1 imaginary. The signs are registered with the operands
  // to keep them off the Booth rows' path.
  assign tree_multiplicand[0][0] = operand_a_re;
  assign tree_multiplier[0][0] = {operand_b_re, 1'b0};
  assign tree_negate[0][0] = operand_negate[0];
  assign tree_multiplicand[0][1] = operand_a_im;
  assign tree_multiplier[0][1] = {operand_b_im, 1'b0};
  assign tree_negate[0][1] = operand_negate[1];
  assign tree_multiplicand[1][0] = operand_a_re;
  assign tree_multiplier[1][0] = {operand_b_im, 1'b0};
  assign tree_negate[1][0] = operand_negate[0];
  assign tree_multiplicand[1][1] = operand_a_im;
  assign tree_multiplier[1][1] = {operand_b_re, 1'b0};
  assign tree_negate[1][1] = operand_negate[2];

  always_comb begin
    tree_initial[0] = '0;
    tree_initial[1] = '0;
    if (operand_first && !operand_scale) begin
      case (operand_init_mode)
        INIT_SCALED: begin
          tree_initial[0] = {{(PRODUCT_WIDTH-29){operand_init[15]}}, operand_init[15:0], 13'd0};
          tree_initial[1] = {{(PRODUCT_WIDTH-29){operand_init[31]}}, operand_init[31:16], 13'd0};
        end
        INIT_VARIANCE: begin
          tree_initial[0] = tree_row_t'(operand_init[29:0]);
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [17:0]            rows [2][8];
    logic [TREE_HEIGHT-1:0] matrix [PRODUCT_WIDTH];

    for (genvar product = 0; product < 2; product++) begin : g_product
      for (genvar digit = 0; digit < 8; digit++) begin : g_digit
        assign rows[product][digit] = booth_row(tree_multiplicand[part][product], tree_multiplier[part][product][2*digit +: 3], tree_negate[part][product]);
      end
    end

    // bit matrix
    for (genvar col = 0; col < PRODUCT_WIDTH; col++) begin : g_matrix
      localparam int ROWS = row_count(col);
      localparam int NEGATIONS = negation_count(col);
      localparam int OFFSET = int'(BOOTH_OFFSET[col]);
      for (genvar index = 0; index < TREE_HEIGHT; index++) begin : g_bit
        if (index < 2 * ROWS) begin : g_row
          localparam int PRODUCT = index / ROWS;
          localparam int DIGIT = first_digit(col) + index % ROWS;
          localparam int POSITION = col - 2 * DIGIT;
          if (POSITION == 16) begin : g_sign
            assign matrix[col][index] = ~rows[PRODUCT][DIGIT][16];
          end else begin : g_value
            assign matrix[col][index] = rows[PRODUCT][DIGIT][POSITION];
          end
        end else if (index < 2 * ROWS + NEGATIONS) begin : g_negation
          assign matrix[col][index] = rows[index - 2 * ROWS][col / 2][17];
        end else if (index < 2 * ROWS + NEGATIONS + OFFSET) begin : g_offset
          assign matrix[col][index] = 1'b1;
        end else if (index == 2 * ROWS + NEGATIONS + OFFSET) begin : g_initial
          assign matrix[col][index] = tree_initial[part][col];
        end else begin : g_empty
          assign matrix[col][index] = 1'b0;
        end
      end
    end

    // full adder levels
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
      logic [TREE_HEIGHT-1:0] source [PRODUCT_WIDTH];
      logic [TREE_HEIGHT-1:0] bits [PRODUCT_WIDTH];

      if (level == 0) begin : g_first
        assign source = matrix;
      end else begin : g_next
        assign source = g_level[level - 1].bits;
      end

      for (genvar col = 0; col < PRODUCT_WIDTH; col++) begin : g_column
        localparam int SUMS = TREE_HEIGHTS[level * PRODUCT_WIDTH + col] / 3;
        localparam int CARRIES = (col > 0) ? TREE_HEIGHTS[level * PRODUCT_WIDTH + col - 1] / 3 : 0;
        localparam int HEIGHT = TREE_HEIGHTS[(level + 1) * PRODUCT_WIDTH + col];
        for (genvar index = 0; index < TREE_HEIGHT; index++) begin : g_bit
          if (index < CARRIES) begin : g_carry
            logic [2:0] inputs;
            assign inputs = source[col - 1][3 * index +: 3];
            assign bits[col][index] = (inputs[0] & inputs[1]) | (inputs[0] & inputs[2]) | (inputs[1] & inputs[2]);
          end else if (index < CARRIES + SUMS) begin : g_sum
            assign bits[col][index] = ^source[col][3 * (index - CARRIES) +: 3];
          end else if (index < HEIGHT) begin : g_pass
            assign bits[col][index] = source[col][2 * SUMS + index - CARRIES];
          end else begin : g_empty
            assign bits[col][index] = 1'b0;
          end
        end
      end
    end

    for (genvar col = 0; col < PRODUCT_WIDTH; col++) begin : g_output
      assign tree_sum[part][col] = g_level[TREE_LEVELS - 1].bits[col][0];
      assign tree_carry[part][col] = g_level[TREE_LEVELS - 1].bits[col][1];
    end
  end

  logic                 multiply_valid;
  logic                 multiply_scale;
  logic                 multiply_first;
  logic                 multiply_last;
  logic [4:0]           multiply_shift;
  logic [TAG_WIDTH-1:0] multiply_tag;
  tree_row_t            carry_save_re [2];
  tree_row_t            carry_save_im [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_scale <= operand_scale;
    multiply_first <= operand_first;
    multiply_last <= operand_last;
    multiply_shift <= operand_shift;
    multiply_tag <= operand_tag;
    carry_save_re[0] <= tree_sum[0];
    carry_save_re[1] <= tree_carry[0];
    carry_save_im[0] <= tree_sum[1];
    carry_save_im[1] <= tree_carry[1];
  end

  // MULTIPLY STAGE 2

  logic                      combine_valid;
  logic                      combine_scale;
  logic                      combine_first;
  logic                      combine_last;
  logic [4:0]                combine_shift;
  logic [TAG_WIDTH-1:0]      combine_tag;
  logic signed [PRODUCT_WIDTH-1:0] term_re;   // init +- p on a first term, else +- p
  logic signed [PRODUCT_WIDTH-1:0] term_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
    end else begin
      combine_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    combine_scale <= multiply_scale;
    combine_first <= multiply_first;
    combine_last <= multiply_last;
    combine_shift <= multiply_shift;
    combine_tag <= multiply_tag;
    term_re <= carry_save_re[0] + carry_save_re[1];
    term_im <= carry_save_im[0] + carry_save_im[1];
  end

  // ACCUMULATE

  // The initial value is already in the term, and init +- p never reaches
  // 40 bits, so a first term takes the term as it is. The first-term select
  // comes after the adder and the clamp, which keeps its wide fanout off the
  // carry path.
  logic signed [40:0] sum_re;
  logic signed [40:0] sum_im;
  logic signed [39:0] sum_saturated_re;
  logic signed [39:0] sum_saturated_im;
  logic signed [39:0] accumulator_re;
  logic signed [39:0] accumulator_im;

  assign sum_re = 41'(accumulator_re) + 41'(term_re);
  assign sum_im = 41'(accumulator_im) + 41'(term_im);

  // clamp to 40 bits
  always_comb begin
    sum_saturated_re = sum_re[39:0];
    if (sum_re[40] != sum_re[39]) begin
      sum_saturated_re = {sum_re[40], {39{~sum_re[40]}}};
    end
    sum_saturated_im = sum_im[39:0];
    if (sum_im[40] != sum_im[39]) begin
      sum_saturated_im = {sum_im[40], {39{~sum_im[40]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid && !combine_scale) begin
      accumulator_re <= combine_first ? 40'(term_re) : sum_saturated_re;
      accumulator_im <= combine_first ? 40'(term_im) : sum_saturated_im;
    end
  end

  // The value to round is registered beside the accumulator: the new sum,
  // or for a scale the product, which bypasses the accumulator. So the round
  // stage starts from one register and no wide select.
  logic                 round_valid;
  logic [4:0]           round_shift;
  logic [TAG_WIDTH-1:0] round_tag;
  logic signed [39:0]   round_value_re;
  logic signed [39:0]   round_value_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= combine_valid && (combine_scale || combine_last);
    end
  end

  always_ff @(posedge clk) begin
    round_shift <= combine_shift;
    round_tag <= combine_tag;
    if (combine_valid) begin
      round_value_re <= (combine_scale || combine_first) ? 40'(term_re) : sum_saturated_re;
      round_value_im <= (combine_scale || combine_first) ? 40'(term_im) : sum_saturated_im;
    end
  end

  // ROUND AND SATURATE

  // The value is shifted to 17 bits, and one is added when the remainder
  // reaches half an LSB (passes it for a negative value), which rounds ties
  // away from zero. Whether the shifted value fits is read from the bits
  // above it, so no full-width adder is needed.
  logic signed [39:0] round_input [2];
  logic [47:0]        round_sign_run [2];   // bits k and up equal the sign
  logic [31:0]        round_sticky_at [2];  // a one below bit s - 1, for a shift of s
  logic [40:0]        round_shifted [2];    // value and a zero below it, shifted
  logic               round_fits [2];
  logic               round_sticky [2];
  logic [16:0]        round_sum [2];
  logic [15:0]        round_output [2];
  logic [1:0]         round_clamped;

  assign round_input[0] = round_value_re;
  assign round_input[1] = round_value_im;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      // suffix AND and prefix OR by doubling, six levels each
      round_sign_run[part] = {8'hff, ~(round_input[part] ^ {40{round_input[part][39]}})};
      for (int span = 1; span < 48; span = span * 2) begin
        round_sign_run[part] = round_sign_run[part] & ~(~round_sign_run[part] >> span);
      end
      round_sticky_at[part] = {round_input[part][29:0], 2'b00};
      for (int span = 1; span < 32; span = span * 2) begin
        round_sticky_at[part] = round_sticky_at[part] | (round_sticky_at[part] << span);
      end
      // largest step first, so each step feeds fewer bits to the next
      round_shifted[part] = {round_input[part], 1'b0};
      for (int step = 4; step >= 0; step--) begin
        if (round_shift[step]) begin
          round_shifted[part] = $signed(round_shifted[part]) >>> (1 << step);
        end
      end
      round_fits[part] = round_sign_run[part][6'd16 + 6'(round_shift)];
      round_sticky[part] = round_sticky_at[part][round_shift];
      round_sum[part] = round_shifted[part][17:1] + 17'(round_shifted[part][0] && (!round_input[part][39] || round_sticky[part]));
      round_output[part] = round_sum[part][15:0];
      round_clamped[part] = 1'b0;
      if (!round_fits[part] || (round_sum[part][16] != round_sum[part][15])) begin
        round_output[part] = {round_input[part][39], {15{~round_input[part][39]}}};
        round_clamped[part] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= {round_output[1], round_output[0]};
    result_saturated <= 2'(round_clamped[0]) + 2'(round_clamped[1]);
    result_tag <= round_tag;
  end

endmodule
