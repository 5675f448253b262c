// Forward and backward solves on lane pairs, with the diagonal step folded into the forward pass.
module jd_solve_control
  import jd_core_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,          // first decision in the next cycle
  input  logic                            backward_start, // with start: the pass is the backward one
  input  logic                            abort,
  input  logic [4:0]                      k,
  input  logic [8:0]                      rows,
  input  logic [LANES-1:0]                result_valid,
  input  logic [LANES-1:0][31:0]          result,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag,
  input  logic [4:0][63:0]                bank_data,      // bank capture registers
  output lane_op_t   [LANES-1:0]          lane_op,
  output lane_load_t [LANES-1:0]          lane_load,
  output memory_request_t [4:0]           bank_request,
  output memory_request_t                 vector_request,
  output logic [LANES/2-1:0]              cache_write,    // a pair's solutions into the pivot buffer
  output logic [4:0]                      cache_word,
  output logic [2:0][2:0]                 table_bank,     // ports 0 and 1 for the pairs, 2 for the next row
  output logic [2:0][2:0]                 table_slot,
  input  logic [2:0][9:0]                 table_base,
  output logic [8:0]                      window,
  output logic                            busy,
  output logic                            done
);

  localparam int PAIRS = LANES / 2;
  localparam logic [9:0] RECIPROCAL_BASE = 10'd112;
  localparam logic [9:0] ROW_BASE = 10'd183;
  localparam int READY_DELAY = 6;

  logic [8:0] k9;
  logic       running;
  logic       priming;           // first cycle of a pass: no row is taken
  logic       complete;          // every row solved and written

  assign k9 = {4'd0, k};

  // NEXT ROW
  // The row taken next, with its block position kept by counters.
  logic [8:0] next_row;
  logic [4:0] next_rem;          // next_row mod K
  logic [8:0] next_block_start;  // (next_row div K) K
  logic [2:0] next_bank;
  logic [6:0] next_q;
  logic       rows_left;
  logic [4:0][9:0] forward_base; // base of the next row of each bank, going up

  logic       backward;          // this pass is the backward one
  logic [8:0] next_start;        // colstart(next_row)
  logic [8:0] next_last;         // last row whose band reaches column next_row
  logic [2:0] next_last_bank;
  logic [2:0] next_last_slot;    // (next_last div 5) mod 8
  logic [8:0] next_upper;        // first row of the block after next_row's
  logic [4:0] next_terms;

  // BAND OF THE NEXT BLOCK
  // Block b ends its band at row (b + 2) K - 1, held to N - 1 for the last
  // block. That row steps by K from block to block, so its bank and slot
  // step by K mod 5 and K div 5 with a carry, and no division is made
  // as rows are taken.
  logic [2:0] k_bank;             // K mod 5
  logic [1:0] k_slot;             // K div 5
  logic [8:0] top_row;            // N - 1, its bank and q
  logic [2:0] top_bank;
  logic [6:0] top_q;
  logic [8:0] first_end_row;      // 2K - 1, the end of block 0, and its bank and slot
  logic [2:0] first_end_bank;
  logic [2:0] first_end_slot;
  logic [8:0] final_end_row;      // 23K - 1, past the end of block 21, and its bank and slot
  logic [2:0] final_end_bank;
  logic [2:0] final_end_slot;
  logic [4:0] next_block;         // next_row div K
  logic [8:0] end_row;            // (next_block + 2) K - 1, its bank and slot
  logic [2:0] end_bank;
  logic [2:0] end_slot;

  // Row m K + offset, and its q and bank, for every K, as a table that the
  // tools build from constants: {row, q, bank}
  function automatic logic [31:0][18:0] row_table(input int multiple, input int offset);
    logic [31:0][18:0] entries;
    for (int kk = 0; kk < 32; kk++) begin
      int row;
      row = multiple * kk + offset;
      row = (row < 0) ? 0 : row;
      entries[kk] = {9'(row), 7'(row / 5), 3'(row % 5)};
    end
    return entries;
  endfunction

  localparam logic [31:0][18:0] K_ROW = row_table(1, 0);
  localparam logic [31:0][18:0] TOP_ROW = row_table(22, -1);
  localparam logic [31:0][18:0] FIRST_END_ROW = row_table(2, -1);
  localparam logic [31:0][18:0] FINAL_END_ROW = row_table(23, -1);

  // K is fixed through a timeslot, so these are registered
  always_ff @(posedge clk) begin
    k_bank <= K_ROW[k][2:0];
    k_slot <= K_ROW[k][4:3];
    top_row <= TOP_ROW[k][18:10];
    top_bank <= TOP_ROW[k][2:0];
    top_q <= TOP_ROW[k][9:3];
    first_end_row <= FIRST_END_ROW[k][18:10];
    first_end_bank <= FIRST_END_ROW[k][2:0];
    first_end_slot <= FIRST_END_ROW[k][5:3];
    final_end_row <= FINAL_END_ROW[k][18:10];
    final_end_bank <= FINAL_END_ROW[k][2:0];
    final_end_slot <= FINAL_END_ROW[k][5:3];
  end

  // the end row one block up or down
  function automatic logic [14:0] end_step(input logic [8:0] row, input logic [2:0] bank, input logic [2:0] slot,
                                           input logic [8:0] kk, input logic [2:0] kk_bank, input logic [1:0] kk_slot,
                                           input logic down);
    logic [3:0] bank_sum;
    logic       carry;
    if (down) begin
      carry = (bank < kk_bank);
      bank_sum = carry ? 4'(bank) + 4'd5 - 4'(kk_bank) : 4'(bank) - 4'(kk_bank);
      return {row - kk, bank_sum[2:0], slot - 3'(kk_slot) - 3'(carry)};
    end
    bank_sum = 4'(bank) + 4'(kk_bank);
    carry = (bank_sum >= 4'd5);
    bank_sum = carry ? bank_sum - 4'd5 : bank_sum;
    return {row + kk, bank_sum[2:0], slot + 3'(kk_slot) + 3'(carry)};
  endfunction

  // the row before a row, with its bank and slot
  function automatic logic [14:0] row_before(input logic [8:0] row, input logic [2:0] bank, input logic [2:0] slot);
    if (bank == 3'd0) begin
      return {row - 9'd1, 3'd4, slot - 3'd1};
    end
    return {row - 9'd1, bank - 3'd1, slot};
  endfunction

  logic [14:0] end_up;
  logic [14:0] end_down;

  assign end_up = end_step(end_row, end_bank, end_slot, k9, k_bank, k_slot, 1'b0);
  assign end_down = end_step(end_row, end_bank, end_slot, k9, k_bank, k_slot, 1'b1);

  always_comb begin
    if (backward) begin
      next_terms = 5'(next_last - next_row);
    end else begin
      next_terms = 5'(next_row - next_start);
    end
  end

  // solutions whose last operation was decided at least seven cycles ago, in order
  logic [8:0]             ready_count;
  logic [READY_DELAY-1:0] ready_line;

  function automatic logic solution_ready(input logic [8:0] row, input logic [8:0] count, input logic [8:0] total, input logic down);
    logic [8:0] position;
    position = down ? (total - 9'd1 - row) : row;
    return position < count;
  endfunction

  // PAIRS
  logic [PAIRS-1:0]       task_valid;
  logic [PAIRS-1:0][8:0]  task_row;
  logic [PAIRS-1:0][4:0]  task_step;
  logic [PAIRS-1:0][4:0]  task_terms;
  logic [PAIRS-1:0]       task_extra;      // forward row of fewer than two terms: one more step reads r
  logic [PAIRS-1:0][2:0]  task_bank;
  logic [PAIRS-1:0][9:0]  task_base;
  logic [PAIRS-1:0][6:0]  task_q;
  logic [PAIRS-1:0][8:0]  task_start;      // colstart(row)
  logic [PAIRS-1:0][8:0]  task_upper;      // first row of the next block
  logic [PAIRS-1:0][8:0]  task_upper_start;
  logic [PAIRS-1:0]       task_slot;       // reciprocal slot of the row
  logic [PAIRS-1:0][8:0]  term_k;          // backward: row k of the next term, its bank and slot
  logic [PAIRS-1:0][2:0]  term_k_bank;
  logic [PAIRS-1:0][2:0]  term_k_slot;

  // diagonal scales waiting in each pair, oldest first, at most two
  logic [PAIRS-1:0][1:0]      scale_count;
  logic [PAIRS-1:0][1:0]      scale_count_next;
  logic [8:0] scale_row_next [PAIRS][2];
  logic [PAIRS-1:0][1:0]      scale_slot_next;
  logic [8:0] scale_row [PAIRS][2];
  logic [PAIRS-1:0][1:0]      scale_slot;
  logic [PAIRS-1:0]           slot_toggle;
  logic [PAIRS-1:0][1:0]      reciprocal_loaded;
  logic [PAIRS-1:0][1:0] loaded_next;
  logic [PAIRS-1:0]      arrive;
  logic [PAIRS-1:0]      arrive_slot;
  logic [PAIRS-1:0][2:0] arrive_bank;
  logic [14:0] reciprocal_y1 [PAIRS][2];
  logic [4:0] reciprocal_shift [PAIRS][2];

  // DECISIONS
  logic [PAIRS-1:0]      take;
  logic [PAIRS-1:0]      pair_scale;
  logic [PAIRS-1:0]      pair_decide;
  logic [PAIRS-1:0]      pair_extra;
  logic [PAIRS-1:0]      pair_last;
  logic [PAIRS-1:0]      reciprocal_read;
  logic [PAIRS-1:0][2:0] reciprocal_bank;
  logic [PAIRS-1:0][9:0] reciprocal_address;
  logic [PAIRS-1:0]      act_valid;
  logic [PAIRS-1:0][8:0] act_row;
  logic [PAIRS-1:0][4:0] act_step;
  logic [PAIRS-1:0][4:0] act_terms;
  logic [PAIRS-1:0]      act_extra;
  logic [PAIRS-1:0][8:0] term_row;        // k of the term
  logic [PAIRS-1:0]      term_read;
  logic [PAIRS-1:0][2:0] term_bank;
  logic [PAIRS-1:0][2:0] term_slot;
  logic [PAIRS-1:0][9:0] term_address;
  logic [PAIRS-1:0]      term_half;
  logic [4:0]            bank_taken;
  logic                  vector_taken;
  memory_request_t       vector_read;

  // reads claimed by each pair: r of a forward row, and the word of a term
  logic [PAIRS-1:0]      term_claim;

  always_comb begin
    logic taken;
    taken = 1'b0;
    bank_taken = '0;
    vector_taken = 1'b0;
    lane_op = '0;
    lane_load = '0;
    vector_read = '0;
    // each pair looks up the row of its next term, and one port the first
    // term of the next row, so the choice between them follows the lookup
    for (int pair = 0; pair < 2; pair++) begin
      table_bank[pair] = (pair < PAIRS) ? term_k_bank[pair] : 3'd0;
      table_slot[pair] = (pair < PAIRS) ? term_k_slot[pair] : 3'd0;
    end
    table_bank[2] = next_last_bank;
    table_slot[2] = next_last_slot;
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [8:0]  row;
      logic [4:0]  step;
      logic [4:0]  terms;
      logic        ready;
      logic [8:0]  offset;
      logic [8:0]  term_start;
      logic        blocked;
      logic [8:0]  scale_first;
      logic [1:0]  slot_flags;
      logic [1:0]  loaded;
      logic [8:0]  term_value;
      lane_op_t    op;
      lane_op_t    op_half;
      lane_load_t  load;
      lane_load_t  load_half;

      // every local starts defined, so no value is carried round the loop
      ready = 1'b0;
      offset = '0;
      term_start = '0;
      blocked = 1'b0;
      term_value = '0;
      op = '0;
      op_half = '0;
      load = '0;
      load_half = '0;
      take[pair] = 1'b0;
      pair_scale[pair] = 1'b0;
      pair_decide[pair] = 1'b0;
      pair_extra[pair] = 1'b0;
      pair_last[pair] = 1'b0;
      reciprocal_read[pair] = 1'b0;
      reciprocal_bank[pair] = '0;
      reciprocal_address[pair] = '0;
      term_row[pair] = '0;
      term_read[pair] = 1'b0;
      term_claim[pair] = 1'b0;
      term_bank[pair] = '0;
      term_slot[pair] = '0;
      term_address[pair] = '0;
      term_half[pair] = 1'b0;
      scale_first = scale_row[pair][0];
      slot_flags = scale_slot[pair];
      loaded = reciprocal_loaded[pair];

      // diagonal scale of the oldest finished row
      if (running && !backward && scale_count[pair] != 2'd0
          && solution_ready(scale_first, ready_count, rows, 1'b0) && loaded[slot_flags[0]]) begin
        pair_scale[pair] = 1'b1;
        op = '0;
        op.valid = 1'b1;
        op.scale = 1'b1;
        op.a_select = A_PIVOT;
        op.b_select = B_Y1;
        op.y1 = reciprocal_y1[pair][slot_flags[0]];
        op.shift = reciprocal_shift[pair][slot_flags[0]];
        for (int half = 0; half < 2; half++) begin
          op_half = op;
          op_half.pivot_index = {scale_first[4:0], 1'(half)};
          op_half.tag = {KIND_DIAGONAL, 12'd0, scale_first, 1'(half)};
          lane_op[2 * pair + half] = op_half;
        end
      end

      take[pair] = running && !priming && !task_valid[pair] && rows_left && !taken && (scale_count[pair] != 2'd2);
      taken = taken || take[pair];
      act_valid[pair] = task_valid[pair] || take[pair];
      act_row[pair] = task_valid[pair] ? task_row[pair] : next_row;
      act_step[pair] = task_valid[pair] ? task_step[pair] : 5'd0;
      act_terms[pair] = task_valid[pair] ? task_terms[pair] : next_terms;
      act_extra[pair] = task_valid[pair] ? task_extra[pair] : (!backward && next_terms < 5'd2);
      row = act_row[pair];
      step = act_step[pair];
      terms = act_terms[pair];

      if (running && !pair_scale[pair] && act_valid[pair]) begin
        if (act_extra[pair] && (step >= ((terms == 5'd0) ? 5'd1 : terms))) begin
          // the step that only reads r of a short forward row
          reciprocal_bank[pair] = task_bank[pair];
          reciprocal_address[pair] = RECIPROCAL_BASE + 10'(task_q[pair]);
          if (!bank_taken[reciprocal_bank[pair]]) begin
            pair_extra[pair] = 1'b1;
            reciprocal_read[pair] = 1'b1;
            bank_taken[reciprocal_bank[pair]] = 1'b1;
          end
        end else begin
          // the term and its operands
          ready = 1'b1;
          if (terms != 5'd0) begin
            if (backward) begin
              term_row[pair] = task_valid[pair] ? term_k[pair] : next_last;
              if (task_valid[pair]) begin
                term_start = (term_row[pair] >= task_upper[pair]) ? task_upper_start[pair] : task_start[pair];
              end else begin
                term_start = (term_row[pair] >= next_upper) ? next_block_start : next_start;
              end
              offset = row - term_start;
              term_read[pair] = 1'b1;
              term_bank[pair] = task_valid[pair] ? term_k_bank[pair] : next_last_bank;
              term_slot[pair] = task_valid[pair] ? term_k_slot[pair] : next_last_slot;
              term_address[pair] = (task_valid[pair] ? table_base[pair] : table_base[2]) + 10'(offset[5:1]);
              term_half[pair] = offset[0];
            end else begin
              term_row[pair] = (task_valid[pair] ? task_start[pair] : next_start) + 9'(step);
              term_read[pair] = !step[0];
              term_bank[pair] = task_valid[pair] ? task_bank[pair] : next_bank;
              term_address[pair] = (task_valid[pair] ? task_base[pair] : forward_base[next_bank]) + 10'(step[4:1]);
              term_half[pair] = step[0];
            end
            ready = solution_ready(term_row[pair], ready_count, rows, backward);
          end
          blocked = !ready
            || (term_read[pair] && bank_taken[term_bank[pair]])
            || ((step == 5'd0) && vector_taken)
            || (!backward && (step == 5'd1) && (terms >= 5'd2) && bank_taken[task_bank[pair]]);
          if (!blocked) begin
            pair_decide[pair] = 1'b1;
            pair_last[pair] = (terms == 5'd0) || (step + 5'd1 == terms);
            if (!backward && (step == 5'd1) && (terms >= 5'd2)) begin
              reciprocal_read[pair] = 1'b1;
              reciprocal_bank[pair] = task_bank[pair];
              reciprocal_address[pair] = RECIPROCAL_BASE + 10'(task_q[pair]);
              bank_taken[task_bank[pair]] = 1'b1;
            end
            if (term_read[pair]) begin
              term_claim[pair] = 1'b1;
              bank_taken[term_bank[pair]] = 1'b1;
            end
            if (step == 5'd0) begin
              vector_taken = 1'b1;
              vector_read.valid = 1'b1;
              vector_read.address = {1'b0, row};
            end
            term_value = term_row[pair];
            op = '0;
            op.valid = 1'b1;
            op.conj = backward;
            op.subtract = 1'b1;
            op.first = (step == 5'd0);
            op.last = pair_last[pair];
            op.shift = 5'd13;
            op.init_mode = 2'd1;
            if (terms == 5'd0) begin
              op.a_select = A_ZERO;
              op.b_select = B_ZERO;
            end else begin
              op.a_select = A_WORD;
              op.b_select = B_PIVOT;
              op.half = term_half[pair];
            end
            load = '0;
            if (term_read[pair]) begin
              load.word_load = 1'b1;
              load.word_memory = term_bank[pair];
            end
            if (step == 5'd0) begin
              load.init_load = 1'b1;
              load.init_vector = 1'b1;
            end
            for (int half = 0; half < 2; half++) begin
              op_half = op;
              op_half.tag = {KIND_SOLUTION, 12'd0, row, 1'(half)};
              if (terms != 5'd0) begin
                op_half.pivot_index = {term_value[4:0], 1'(half)};
              end
              load_half = load;
              load_half.init_half = 1'(half);
              lane_op[2 * pair + half] = op_half;
              lane_load[2 * pair + half] = load_half;
            end
          end
        end
      end
    end

    // bank reads, at most one a bank by the claims above
    for (int bank = 0; bank < 5; bank++) begin
      memory_request_t access;
      access = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (reciprocal_read[pair] && reciprocal_bank[pair] == 3'(bank)) begin
          access.valid = 1'b1;
          access.address = reciprocal_address[pair];
        end
        if (term_claim[pair] && term_bank[pair] == 3'(bank)) begin
          access.valid = 1'b1;
          access.address = term_address[pair];
        end
      end
      bank_request[bank] = access;
    end
  end

  // VECTOR RAM WRITES
  // Y in the forward pass and X in the backward pass, both halves at once.
  localparam int ENTRY_WIDTH = 9 + 64;

  logic [PAIRS-1:0]                  vector_push;
  logic [PAIRS-1:0][ENTRY_WIDTH-1:0] vector_push_data;
  logic                              vector_head_valid;
  logic [ENTRY_WIDTH-1:0]            vector_head;
  logic                              vector_pop;
  logic                              vector_empty;
  logic [PAIRS-1:0]                  solution_done;

  always_comb begin
    cache_write = '0;
    cache_word = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [2:0]           kind;
      logic [TAG_WIDTH-1:0] tag;
      tag = result_tag[2 * pair];
      kind = tag[TAG_WIDTH-1 -: 3];
      vector_push[pair] = result_valid[2 * pair]
        && ((kind == KIND_DIAGONAL) || (backward && kind == KIND_SOLUTION));
      vector_push_data[pair] = {tag[9:1], result[2 * pair + 1], result[2 * pair]};
      solution_done[pair] = result_valid[2 * pair] && (kind == KIND_SOLUTION);
      cache_write[pair] = result_valid[2 * pair] && (kind == KIND_SOLUTION);
      if (cache_write[pair]) begin
        cache_word = tag[5:1];
      end
    end
    vector_pop = vector_head_valid && !vector_taken;
    // the head's data go out whatever the port does, since a read ignores them
    vector_request = vector_read;
    vector_request.whole = 1'b1;
    vector_request.data = vector_head[63:0];
    if (vector_pop) begin
      vector_request.valid = 1'b1;
      vector_request.write = 1'b1;
      vector_request.address = {1'b0, vector_head[ENTRY_WIDTH-1 -: 9]};
    end
  end

  jd_write_queue #(
    .WIDTH   (ENTRY_WIDTH),
    .DEPTH   (2),
    .SOURCES (PAIRS),
    .BYPASS  (1'b0)
  ) u_vector_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (abort),
    .push       (vector_push),
    .push_data  (vector_push_data),
    .pop        (vector_pop),
    .head_valid (vector_head_valid),
    .head_data  (vector_head),
    .empty      (vector_empty)
  );

  // RECIPROCAL WORDS
  // A read of r decided in cycle d is in the bank capture register in d + 3.
  logic [2:0][PAIRS-1:0]      reciprocal_stage;
  logic [2:0][PAIRS-1:0][2:0] reciprocal_stage_bank;
  logic [2:0][PAIRS-1:0]      reciprocal_stage_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_stage <= '0;
    end else begin
      reciprocal_stage <= {reciprocal_stage[1:0], reciprocal_read & {PAIRS{running && !abort}}};
    end
  end

  always_ff @(posedge clk) begin
    logic [PAIRS-1:0]      slots;
    for (int pair = 0; pair < PAIRS; pair++) begin
      slots[pair] = task_slot[pair];
    end
    reciprocal_stage_bank <= {reciprocal_stage_bank[1:0], reciprocal_bank};
    reciprocal_stage_slot <= {reciprocal_stage_slot[1:0], slots};
  end

  // SEQUENTIAL STATE
  logic [7:0] results_due;
  logic [7:0] results_in;
  logic [7:0] results_out;
  logic [7:0] results_issued;    // results_out of the last cycle
  logic       last_decided;

  always_comb begin
    results_in = '0;
    results_out = '0;
    last_decided = 1'b0;
    for (int lane = 0; lane < 2 * PAIRS; lane++) begin
      results_in = results_in + 8'(result_valid[lane]);
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      results_out = results_out + (pair_scale[pair] ? 8'd2 : 8'd0) + ((pair_decide[pair] && pair_last[pair]) ? 8'd2 : 8'd0);
      last_decided = last_decided || (pair_decide[pair] && pair_last[pair]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      priming <= 1'b0;
      task_valid <= '0;
      scale_count <= '0;
      slot_toggle <= '0;
      reciprocal_loaded <= '0;
      ready_count <= '0;
      ready_line <= '0;
      results_due <= '0;
      results_issued <= '0;
      rows_left <= 1'b0;
      backward <= 1'b0;
      next_start <= '0;
      next_last <= '0;
      next_last_bank <= '0;
      next_last_slot <= '0;
      next_upper <= '0;
      next_row <= '0;
      next_rem <= '0;
      next_block_start <= '0;
      next_bank <= '0;
      next_q <= '0;
      next_block <= '0;
      end_row <= '0;
      end_bank <= '0;
      end_slot <= '0;
      for (int bank = 0; bank < 5; bank++) begin
        forward_base[bank] <= ROW_BASE;
      end
    end else if (abort || start) begin
      running <= !abort && start;
      task_valid <= '0;
      scale_count <= '0;
      slot_toggle <= '0;
      reciprocal_loaded <= '0;
      ready_count <= '0;
      ready_line <= '0;
      results_due <= '0;
      results_issued <= '0;
      rows_left <= 1'b1;
      backward <= backward_start;
      priming <= 1'b1;
      if (backward_start) begin
        next_row <= rows - 9'd1;
        next_rem <= 5'(k - 5'd1);
        next_block_start <= rows - k9;
        next_block <= 5'd21;
        next_start <= rows - k9 - k9;
        next_upper <= rows;
      end else begin
        next_row <= '0;
        next_rem <= '0;
        next_block_start <= '0;
        next_block <= '0;
        next_start <= '0;
        next_upper <= k9;
        for (int bank = 0; bank < 5; bank++) begin
          forward_base[bank] <= ROW_BASE;
        end
      end
    end else if (running) begin
      // The constants of K are taken on the start edge, when this unit's
      // clock opens, so the band of the first block is loaded a cycle later.
      priming <= 1'b0;
      if (priming) begin
        if (backward) begin
          {end_row, end_bank, end_slot} <= {final_end_row, final_end_bank, final_end_slot};
          {next_last, next_last_bank, next_last_slot} <= {top_row, top_bank, top_q[2:0]};
          next_bank <= top_bank;
          next_q <= top_q;
        end else begin
          {end_row, end_bank, end_slot} <= {first_end_row, first_end_bank, first_end_slot};
          {next_last, next_last_bank, next_last_slot} <= {first_end_row, first_end_bank, first_end_slot};
          next_bank <= '0;
          next_q <= '0;
        end
      end

      // next row
      if (|take) begin
        if (backward) begin
          rows_left <= (next_row != 9'd0);
          next_row <= next_row - 9'd1;
          if (next_rem == 5'd0) begin
            next_rem <= 5'(k - 5'd1);
            next_block_start <= next_block_start - k9;
            next_block <= next_block - 5'd1;
            {end_row, end_bank, end_slot} <= end_down;
            {next_last, next_last_bank, next_last_slot} <= end_down;
            next_start <= (next_start >= k9) ? next_start - k9 : 9'd0;
            next_upper <= next_block_start;
          end else begin
            next_rem <= next_rem - 5'd1;
          end
          if (next_bank == 3'd0) begin
            next_bank <= 3'd4;
            next_q <= next_q - 7'd1;
          end else begin
            next_bank <= next_bank - 3'd1;
          end
        end else begin
          rows_left <= (next_row != rows - 9'd1);
          next_row <= next_row + 9'd1;
          if (next_rem == 5'(k - 5'd1)) begin
            next_rem <= '0;
            next_block_start <= next_block_start + k9;
            next_block <= next_block + 5'd1;
            {end_row, end_bank, end_slot} <= end_up;
            if (next_block == 5'd20) begin
              {next_last, next_last_bank, next_last_slot} <= {top_row, top_bank, top_q[2:0]};
            end else begin
              {next_last, next_last_bank, next_last_slot} <= end_up;
            end
            next_start <= next_block_start;
            next_upper <= next_upper + k9;
          end else begin
            next_rem <= next_rem + 5'd1;
          end
          if (next_bank == 3'd4) begin
            next_bank <= '0;
            next_q <= next_q + 7'd1;
          end else begin
            next_bank <= next_bank + 3'd1;
          end
          forward_base[next_bank] <= forward_base[next_bank] + 10'((6'(next_terms) + 6'd1) >> 1);
        end
      end

      for (int pair = 0; pair < PAIRS; pair++) begin
        if (take[pair]) begin
          task_valid[pair] <= 1'b1;
          slot_toggle[pair] <= !slot_toggle[pair];
        end
        if ((pair_decide[pair] && pair_last[pair] && !act_extra[pair]) || pair_extra[pair]) begin
          task_valid[pair] <= 1'b0;
        end
        scale_count[pair] <= scale_count_next[pair];
        reciprocal_loaded[pair] <= loaded_next[pair];
      end

      // solutions become readable seven cycles after their last operation
      ready_line <= {ready_line[READY_DELAY-2:0], last_decided};
      ready_count <= ready_count + 9'(ready_line[READY_DELAY-1]);

      // counted a cycle late, since no result returns within a cycle of its issue
      results_issued <= results_out;
      results_due <= results_due + results_issued - results_in;
      if (complete) begin
        running <= 1'b0;
      end
    end
  end

  // r arrives three cycles after its read, into the slot of its row

  assign arrive = reciprocal_stage[2];
  assign arrive_slot = reciprocal_stage_slot[2];
  assign arrive_bank = reciprocal_stage_bank[2];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [1:0] loaded;
      logic [1:0] slots;
      loaded = reciprocal_loaded[pair];
      slots = scale_slot[pair];
      if (pair_scale[pair]) begin
        loaded[slots[0]] = 1'b0;
      end
      if (arrive[pair]) begin
        loaded[arrive_slot[pair]] = 1'b1;
      end
      loaded_next[pair] = loaded;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [63:0] word;
      word = bank_data[arrive_bank[pair]];
      if (arrive[pair]) begin
        reciprocal_y1[pair][arrive_slot[pair]] <= word[14:0];
        reciprocal_shift[pair][arrive_slot[pair]] <= word[20:16];
      end
    end
  end

  // task fields and the rows waiting for their diagonal scale

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic [1:0] count;
      logic [1:0] slots;
      count = scale_count[pair];
      slots = scale_slot[pair];
      scale_row_next[pair][0] = scale_row[pair][0];
      scale_row_next[pair][1] = scale_row[pair][1];
      if (pair_scale[pair]) begin
        scale_row_next[pair][0] = scale_row[pair][1];
        slots[0] = slots[1];
        count = count - 2'd1;
      end
      if (!backward && pair_decide[pair] && pair_last[pair]) begin
        scale_row_next[pair][count[0]] = act_row[pair];
        slots[count[0]] = take[pair] ? slot_toggle[pair] : task_slot[pair];
        count = count + 2'd1;
      end
      scale_count_next[pair] = count;
      scale_slot_next[pair] = slots;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (take[pair]) begin
        task_row[pair] <= next_row;
        task_terms[pair] <= next_terms;
        task_extra[pair] <= !backward && (next_terms < 5'd2);
        task_bank[pair] <= next_bank;
        task_base[pair] <= forward_base[next_bank];
        task_q[pair] <= next_q;
        task_start[pair] <= next_start;
        task_upper[pair] <= next_upper;
        task_upper_start[pair] <= next_block_start;
        task_slot[pair] <= slot_toggle[pair];
      end
      if (pair_decide[pair] || pair_extra[pair]) begin
        task_step[pair] <= act_step[pair] + 5'd1;
      end else if (take[pair]) begin
        task_step[pair] <= '0;
      end
      if (take[pair] && !pair_decide[pair]) begin
        term_k[pair] <= next_last;
        term_k_bank[pair] <= next_last_bank;
        term_k_slot[pair] <= next_last_slot;
      end else if (pair_decide[pair]) begin
        {term_k[pair], term_k_bank[pair], term_k_slot[pair]} <= row_before(term_row[pair], term_bank[pair],
                                                                           term_slot[pair]);
      end
      scale_row[pair][0] <= scale_row_next[pair][0];
      scale_row[pair][1] <= scale_row_next[pair][1];
      scale_slot[pair] <= scale_slot_next[pair];
    end
  end

  assign window = backward ? next_row : rows - 9'd1;

  // DONE
  // The unit stops as it completes, and the sequencer sees done a cycle
  // later from a flop.
  assign complete = running && !rows_left && !(|task_valid) && (results_due == 8'd0) && (results_issued == 8'd0) && vector_empty
    && (scale_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= complete && !abort && !start;
    end
  end
  assign busy = running;

  // CHECKS
  always_ff @(posedge clk) begin
    if (running) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        assert (!(solution_done[pair] && result_valid[2 * pair + 1] == 1'b0))
          else $error("the lanes of a pair finished apart");
      end
    end
  end

endmodule
