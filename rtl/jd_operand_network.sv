// Memory request registers, read words into the lanes and operand selection.
module jd_operand_network
  import jd_core_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  memory_request_t [7:0]      request,          // decided this cycle, presented in the next
  output logic [7:0]                 memory_enable,
  output logic [7:0]                 memory_write,
  output logic [7:0]                 memory_read,
  output logic [7:0][9:0]            memory_address,
  output logic [7:0][63:0]           memory_write_data,
  output logic [7:0][63:0]           memory_write_mask,
  output logic [7:0]                 memory_clock_enable,
  input  logic [7:0][63:0]           memory_read_data, // capture registers in the wrappers
  input  lane_load_t [LANES-1:0]     lane_load,        // decided three cycles ago
  input  lane_op_t   [LANES-1:0]     lane_op,          // decided four cycles ago
  input  logic [LANES-1:0]           init_now,
  input  logic [29:0]                init_variance,
  input  logic [LANES-1:0][31:0]     pivot_data,
  output logic [LANES-1:0][31:0]     op_a,
  output logic [LANES-1:0][31:0]     op_b,
  output logic [LANES-1:0][31:0]     op_init
);

  // MEMORY REQUESTS
  // Registered here, beside the macros. Every macro input comes straight
  // from a flop, because the macro clocks arrive early and leave these
  // paths less than a cycle. The write mask is two flops a macro.
  logic [7:0] read_last;
  logic [7:0] mask_high;
  logic [7:0] mask_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_read <= '1;
      read_last <= '0;
    end else begin
      for (int memory = 0; memory < 8; memory++) begin
        memory_request_t access;
        access = request[memory];
        memory_enable[memory] <= access.valid;
        memory_write[memory] <= access.valid && access.write;
        memory_read[memory] <= !(access.valid && access.write);
      end
      read_last <= memory_enable & memory_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int memory = 0; memory < 8; memory++) begin
      memory_request_t access;
      access = request[memory];
      if (access.valid) begin
        memory_address[memory] <= access.address;
        mask_high[memory] <= access.whole || access.half;
        mask_low[memory] <= access.whole || !access.half;
        if (access.whole) begin
          memory_write_data[memory] <= access.data;
        end else begin
          memory_write_data[memory] <= {access.data[31:0], access.data[31:0]};
        end
      end
    end
  end

  always_comb begin
    for (int memory = 0; memory < 8; memory++) begin
      memory_write_mask[memory] = {{32{mask_high[memory]}}, {32{mask_low[memory]}}};
    end
  end

  // A macro clocks when it is accessed and when its read is captured.
  assign memory_clock_enable = memory_enable | read_last;

  // LANE REGISTERS
  // word: the L or response word of the lane; x: a second word (the a code
  // in Gram formation, U for a scale); x_high: the upper entry of x one
  // cycle later; init: the initial value of the next sum.
  logic [63:0] word [LANES];
  logic [63:0] x_word [LANES];
  logic [31:0] x_high [LANES];
  logic [31:0] init [LANES];

  // A lane word comes from a factor bank, and for lane 0 also from the
  // response RAM, so the load is an AND-OR over those sources alone.
  function automatic logic [63:0] lane_source(input logic [7:0][63:0] data, input logic [2:0] memory,
                                              input logic response);
    logic [63:0] value;
    value = '0;
    for (int bank = 0; bank < 5; bank++) begin
      value = value | (data[bank] & {64{memory == 3'(bank)}});
    end
    if (response) begin
      value = value | (data[MEMORY_RESPONSE] & {64{memory == MEMORY_RESPONSE}});
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load_t  load;
      logic [63:0] x_value;
      logic [63:0] vector_word;
      logic [63:0] gram_word;
      load = lane_load[lane];
      x_value = x_word[lane];
      vector_word = memory_read_data[MEMORY_VECTOR];
      gram_word = memory_read_data[MEMORY_GRAM];
      x_high[lane] <= x_value[63:32];
      if (load.word_load) begin
        word[lane] <= lane_source(memory_read_data, load.word_memory, lane == 0);
      end
      if (load.x_load) begin
        x_word[lane] <= lane_source(memory_read_data, load.x_memory, lane == 0);
      end
      if (init_now[lane]) begin
        init[lane] <= {2'b00, init_variance};
      end else if (load.init_load) begin
        if (load.init_vector) begin
          init[lane] <= load.init_half ? vector_word[63:32] : vector_word[31:0];
        end else begin
          init[lane] <= load.init_half ? gram_word[63:32] : gram_word[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load_t load;
      load = lane_load[lane];
      if (load.word_load) begin
        assert (load.word_memory < 3'd5 || (lane == 0 && load.word_memory == MEMORY_RESPONSE))
          else $error("lane %0d loads a word from memory %0d", lane, load.word_memory);
      end
      if (load.x_load) begin
        assert (load.x_memory < 3'd5 || (lane == 0 && load.x_memory == MEMORY_RESPONSE))
          else $error("lane %0d loads x from memory %0d", lane, load.x_memory);
      end
    end
  end

  // OPERAND SELECT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_op_t    op;
      logic [63:0] word_value;
      logic [63:0] x_value;
      logic [31:0] word_entry;
      logic [31:0] x_entry;
      op = lane_op[lane];
      word_value = word[lane];
      x_value = x_word[lane];
      word_entry = op.half ? word_value[63:32] : word_value[31:0];
      x_entry = op.half ? x_value[63:32] : x_value[31:0];
      case (op.a_select)
        A_PIVOT:  op_a[lane] = pivot_data[lane];
        A_WORD:   op_a[lane] = word_entry;
        A_X_LOW:  op_a[lane] = x_value[31:0];
        A_X_HIGH: op_a[lane] = x_high[lane];
        A_X_PART: op_a[lane] = x_entry;
        A_OFFSET: op_a[lane] = op.offset_large ? 32'd128 : 32'd64;
        default:  op_a[lane] = '0;
      endcase
      case (op.b_select)
        B_PIVOT:  op_b[lane] = pivot_data[lane];
        B_WORD:   op_b[lane] = word_entry;
        B_Y1:     op_b[lane] = {17'd0, op.y1};
        B_OFFSET: op_b[lane] = op.offset_large ? 32'd256 : 32'd128;
        default:  op_b[lane] = '0;
      endcase
      op_init[lane] = init[lane];
    end
  end

endmodule
