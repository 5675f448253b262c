// Records shared by the sequencer, the Gram former and the operand network.
package jd_core_pkg;

  localparam int TAG_WIDTH = 25;

  // memories, also the word source of a lane
  localparam logic [2:0] MEMORY_BANK0 = 3'd0;
  localparam logic [2:0] MEMORY_VECTOR = 3'd5;
  localparam logic [2:0] MEMORY_RESPONSE = 3'd6;
  localparam logic [2:0] MEMORY_GRAM = 3'd7;

  // operand a
  localparam logic [2:0] A_ZERO = 3'd0;
  localparam logic [2:0] A_PIVOT = 3'd1;
  localparam logic [2:0] A_WORD = 3'd2;
  localparam logic [2:0] A_X_LOW = 3'd3;
  localparam logic [2:0] A_X_HIGH = 3'd4;
  localparam logic [2:0] A_X_PART = 3'd5;
  localparam logic [2:0] A_OFFSET = 3'd6;

  // operand b
  localparam logic [2:0] B_ZERO = 3'd0;
  localparam logic [2:0] B_PIVOT = 3'd1;
  localparam logic [2:0] B_WORD = 3'd2;
  localparam logic [2:0] B_Y1 = 3'd3;
  localparam logic [2:0] B_OFFSET = 3'd4;

  // tag kinds
  localparam logic [2:0] KIND_PREPASS = 3'd0;
  localparam logic [2:0] KIND_GRAM = 3'd1;
  localparam logic [2:0] KIND_UPPER = 3'd2;
  localparam logic [2:0] KIND_LOWER = 3'd3;
  localparam logic [2:0] KIND_SOLUTION = 3'd4;
  localparam logic [2:0] KIND_DIAGONAL = 3'd5;

  // one lane operation, decided four cycles before the lane takes it
  typedef struct packed {
    logic                 valid;
    logic                 scale;
    logic                 conj;
    logic                 subtract;
    logic                 first;
    logic                 last;
    logic [4:0]           shift;
    logic [1:0]           init_mode;
    logic [TAG_WIDTH-1:0] tag;
    logic [2:0]           a_select;
    logic [2:0]           b_select;
    logic                 half;
    logic                 offset_large;
    logic [14:0]          y1;
    logic [5:0]           pivot_index;
  } lane_op_t;

  // register loads of a lane, done three cycles after the decision
  typedef struct packed {
    logic       word_load;
    logic [2:0] word_memory;
    logic       x_load;
    logic [2:0] x_memory;
    logic       init_load;
    logic       init_vector;   // 0 Gram RAM, 1 vector RAM
    logic       init_half;
  } lane_load_t;

  // one memory access, presented in the cycle after the decision
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [9:0]  address;
    logic        half;         // writes: 32-bit entry into one half
    logic        whole;        // writes: all 64 bits
    logic [63:0] data;
  } memory_request_t;

  // Lowest set bit of a vector, as {found, index}, in two levels of eight
  // so that the depth grows with the log of the width.
  function automatic logic [3:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return {|bits, index};
  endfunction

  function automatic logic [6:0] first_of_64(input logic [63:0] bits);
    logic [7:0] any;
    logic [3:0] group;
    logic [3:0] inner;
    for (int block = 0; block < 8; block++) begin
      any[block] = |bits[8 * block +: 8];
    end
    group = first_of_eight(any);
    inner = first_of_eight(bits[8 * group[2:0] +: 8]);
    return {group[3], group[2:0], inner[2:0]};
  endfunction

  function automatic logic [5:0] first_of_32(input logic [31:0] bits);
    logic [6:0] found;
    found = first_of_64({32'd0, bits});
    return {found[6], found[4:0]};
  endfunction

endpackage
