// Factorization schedule: row tasks under a bank-busy mask, scaling, pivot prefetch and bank writes.
module jd_factor_control
  import jd_core_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,          // first decision in the next cycle
  input  logic                            abort,
  input  logic [4:0]                      k,
  input  logic [LANES-1:0]                result_valid,
  input  logic [LANES-1:0][31:0]          result,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag,
  output logic                            pivot_valid,    // to the reciprocal
  output logic signed [15:0]              pivot,
  input  logic                            reciprocal_valid,
  input  logic [14:0]                     reciprocal_y1,
  input  logic [4:0]                      reciprocal_shift,
  output lane_op_t   [LANES-1:0]          lane_op,
  output lane_load_t [LANES-1:0]          lane_load,
  output memory_request_t [4:0]           bank_request,
  output memory_request_t                 gram_request,
  output logic                            prefetch_write, // bank capture into the pivot buffer
  output logic [4:0]                      prefetch_word,
  output logic [2:0]                      prefetch_bank,
  output logic [1:0][2:0]                 table_bank,     // row table lookups
  output logic [1:0][2:0]                 table_slot,
  input  logic [1:0][9:0]                 table_base,
  output logic [8:0]                      window,
  output logic                            busy,
  output logic                            done
);

  localparam int WINDOW = 32;
  localparam logic [9:0] RECIPROCAL_BASE = 10'd112;

  // GEOMETRY HELPERS
  function automatic logic [4:0] words(input logic [5:0] length);
    return 5'((length + 6'd1) >> 1);
  endfunction

  // Row low + offset is in bank (low mod 5 + offset) mod 5, and its q is
  // low div 5 plus the carry (low mod 5 + offset) div 5, at most 7.
  function automatic logic [5:0] window_bank(input logic [5:0] offset, input logic [2:0] bank_low);
    logic [5:0] position;
    position = 6'(bank_low) + offset;
    return {3'(position / 6'd5), 3'(position % 6'd5)};
  endfunction

  function automatic logic [2:0] ring_slot(input logic [2:0] q7_low, input logic [2:0] carry);
    logic [3:0] sum;
    sum = 4'(q7_low) + 4'(carry);
    return 3'((sum >= 4'd7) ? sum - 4'd7 : sum);
  endfunction

  // lowest set bit, one-hot, by a prefix OR in six levels
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // offsets 0 to n of the window
  function automatic logic [WINDOW-1:0] band_mask(input logic [5:0] last);
    logic [WINDOW-1:0] mask;
    for (int offset = 0; offset < WINDOW; offset++) begin
      mask[offset] = (6'(offset) <= last);
    end
    return mask;
  endfunction

  // K is fixed through a timeslot, so the sizes derived from it are registered.
  logic [8:0] rows;                    // N = 22 K
  logic [8:0] k9;
  logic [4:0] k_last;                  // K - 1

  always_ff @(posedge clk) begin
    rows <= 9'(k * 5'd22);
    k9 <= {4'd0, k};
    k_last <= k - 5'd1;
  end

  // COLUMN WINDOW
  // Columns low and low + 1 are open, and every row in flight lies from
  // low to low + 33. Rows of a column are named by their offset from it.
  logic [8:0]  low;
  logic [4:0]  low_rem;              // low mod K
  logic [2:0]  low_bank;             // low mod 5
  logic [6:0]  low_q;                // low div 5
  logic [2:0]  low_q7;               // (low div 5) mod 7
  logic [8:0]  start_0;              // colstart of rows in block (low div K) + n
  logic [8:0]  start_1;
  logic [8:0]  start_2;
  logic [WINDOW-1:0] dispatched_low;
  logic [WINDOW-1:0] dispatched_high;
  logic [5:0]  active_low;
  logic [5:0]  active_high;
  logic        ready_high;           // pivot row low + 1 is in the buffer
  logic        running;
  logic        advance;              // the window moves up one column
  logic        complete;             // the last column is done, all written

  logic [8:0]  block_end;            // (low div K + 2) K
  logic        high_exists;          // row low + 1 exists
  logic        high_new_block;

  assign block_end = start_2 + k9;
  assign high_new_block = (low_rem == k_last);

  // The bands of both open columns are registered, as offsets 0 to n from
  // the column. As the window advances, column low + 1 hands its band down
  // and the band of column low + 2 is loaded. That band is worked out from
  // the window a cycle ahead, which holds because the window never advances
  // in two cycles running (ready_high clears as it advances).
  logic [WINDOW-1:0] band_low;
  logic [WINDOW-1:0] band_high;
  logic [5:0]        after_high_offset;  // last row of column low + 2, less low + 2

  always_ff @(posedge clk) begin
    logic [8:0] end_after;
    if (7'(low_rem) + 7'd2 >= 7'(2 * k)) begin
      end_after = block_end + k9 + k9;
    end else if (7'(low_rem) + 7'd2 >= 7'(k)) begin
      end_after = block_end + k9;
    end else begin
      end_after = block_end;
    end
    after_high_offset <= 6'(((end_after < rows) ? end_after : rows) - 9'd1 - low - 9'd2);
  end

  // block of row low + n: n >= band_first is the next block, n >= band_second the one after
  logic [5:0] band_first;
  logic [5:0] band_second;

  assign band_first = 6'(k) - 6'(low_rem);
  assign band_second = band_first + 6'(k);

  logic [8:0] step_start [3];

  assign step_start[0] = start_0;
  assign step_start[1] = start_1;
  assign step_start[2] = start_2;

  // PER-LANE TASKS
  // Slot 0 is the task being decided, slot 1 the next one.
  logic [LANES-1:0]       current_valid;
  logic [LANES-1:0]       next_valid;
  logic [8:0] task_row [2][LANES];
  logic [4:0] task_offset [2][LANES];      // row - column
  logic       task_parity [2][LANES];      // column mod 2
  logic       task_low [2][LANES];         // the column is low
  logic [4:0] task_last_step [2][LANES];
  logic [3:0] task_last_read [2][LANES];   // step div 2 of the read of L(i, j - 1)
  logic       task_waits [2][LANES];       // L(i, j - 1) is not yet written
  logic [4:0] task_step [2][LANES];
  logic [4:0] task_terms [2][LANES];
  logic [2:0] task_bank [2][LANES];
  logic [9:0] task_base [2][LANES];
  logic [5:0] task_pivot [2][LANES];
  logic [7:0] task_gram [2][LANES];
  logic task_gram_half [2][LANES];
  logic [6:0] task_tag_place [2][LANES];   // ring word of U, or q of the pivot row

  // pending[row mod 64][column parity]: an L write of that row is outstanding
  logic [1:0]             pending [64];
  logic [1:0][5:0]        outstanding;
  logic [1:0]             pending_next [64];
  logic [1:0][WINDOW-1:0] scale_waiting_next;
  logic [1:0][5:0]        outstanding_next;
  logic [1:0]             written_seen;

  // The active task is the current one, or the next one promoted now.
  logic [LANES-1:0]       act_valid;
  logic [LANES-1:0]       act_slot;
  logic [8:0] act_row [LANES];
  logic [4:0] act_offset [LANES];
  logic       act_low [LANES];
  logic [4:0] act_step [LANES];
  logic [4:0] act_terms [LANES];
  logic [2:0] act_bank [LANES];
  logic [LANES-1:0]       act_stalled;
  logic [LANES-1:0]       free_view;
  logic [LANES-1:0]       free_held;        // free_view of the last cycle
  logic [LANES-1:0]       idle_view;
  logic [4:0] lane_banks [LANES];          // banks a lane holds for the dispatch
  logic [4:0] lane_banks_held [LANES];     // the same, a cycle old
  logic [LANES-1:0]       staged_valid;
  logic [4:0]             staged_offset;    // row - column
  logic                   staged_high;      // column low + 1
  logic [5:0]             staged_relative;  // row - low
  logic [2:0]             staged_bank;
  logic [2:0]             staged_carry;     // (low mod 5 + relative) div 5

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] current_reads;
      logic [5:0] current_left;
      act_valid[lane] = current_valid[lane] || next_valid[lane];
      act_slot[lane] = !current_valid[lane];
      act_row[lane] = task_row[act_slot[lane]][lane];
      act_offset[lane] = task_offset[act_slot[lane]][lane];
      act_low[lane] = task_low[act_slot[lane]][lane];
      act_step[lane] = task_step[act_slot[lane]][lane];
      act_terms[lane] = task_terms[act_slot[lane]][lane];
      act_bank[lane] = task_bank[act_slot[lane]][lane];

      // A task stalls before the read of the word that holds L(i, j - 1)
      // while that entry's write is outstanding.
      act_stalled[lane] = act_valid[lane] && (act_terms[lane] != 5'd0) && !act_step[lane][0]
        && (act_step[lane][4:1] == task_last_read[act_slot[lane]][lane]) && task_waits[act_slot[lane]][lane];

      current_reads = words(6'(task_terms[0][lane])) - 5'((6'(task_step[0][lane]) + 6'd1) >> 1);
      current_left = ((task_terms[0][lane] == 5'd0) ? 6'd1 : 6'(task_terms[0][lane])) - 6'(task_step[0][lane]);
      free_view[lane] = !next_valid[lane] && !staged_valid[lane] && (!current_valid[lane] || current_left <= 6'd3);
      idle_view[lane] = !current_valid[lane] && !next_valid[lane];
      lane_banks[lane] = '0;
      if (current_valid[lane] && current_reads != 5'd0) begin
        lane_banks[lane][task_bank[0][lane]] = 1'b1;
      end
      if (next_valid[lane]) begin
        lane_banks[lane][task_bank[1][lane]] = 1'b1;
      end
      if (staged_valid[lane]) begin
        lane_banks[lane][staged_bank] = 1'b1;
      end
    end
  end

  // SCALE
  // U entries written to the ring and waiting for r sit in one bitmap a
  // column parity, by row offset. A scale is chosen in one cycle, the
  // oldest column first and its lowest row first, its words are found in
  // the next, and it issues in the cycle after.
  logic [1:0][WINDOW-1:0] scale_waiting;
  logic [1:0][8:0]        scale_column;
  logic [1:0]             reciprocal_known;
  logic [1:0][8:0]        reciprocal_column_held;
  logic [1:0][14:0]       reciprocal_y1_held;
  logic [1:0][4:0]        reciprocal_shift_held;

  logic                   choose_valid;
  logic                   choose_parity;
  logic [4:0]             choose_offset;

  logic                   chosen_valid;      // chosen last cycle
  logic                   chosen_parity;
  logic [5:0]             chosen_relative;   // row - low
  logic [8:0]             chosen_column;
  logic [5:0]             chosen_row;
  logic [1:0][5:0]        column_relative;   // scale column - low, as of the next cycle
  logic [2:0]             chosen_bank;
  logic [9:0]             chosen_ring;
  logic [4:0]             chosen_step;
  logic [2:0]             chosen_slot;

  logic                   scale_valid;       // issued now
  logic [2:0]             scale_bank;
  logic [4:0]             scale_bank_hot;    // the same, one-hot, for the port and lane checks
  logic [9:0]             scale_ring;
  logic [9:0]             scale_lower;       // word of L(i, j)
  logic [2:0]             scale_slot;
  logic [4:0]             scale_step;
  logic                   scale_half;
  logic [5:0]             scale_row;
  logic                   scale_parity;
  logic [14:0]            scale_y1;
  logic [4:0]             scale_shift;
  logic [LANES-1:0]       scale_lane;

  always_comb begin
    logic [1:0] ready;
    logic [5:0] first_low;
    logic [5:0] first_high;
    ready[0] = reciprocal_known[0] && (scale_waiting[0] != '0);
    ready[1] = reciprocal_known[1] && (scale_waiting[1] != '0);
    choose_valid = running && (|ready);
    if (ready[0] && ready[1]) begin
      choose_parity = (reciprocal_column_held[1] < reciprocal_column_held[0]);
    end else begin
      choose_parity = ready[1];
    end
    first_low = first_of_32(scale_waiting[0]);
    first_high = first_of_32(scale_waiting[1]);
    choose_offset = choose_parity ? first_high[4:0] : first_low[4:0];
    for (int parity = 0; parity < 2; parity++) begin
      column_relative[parity] = 6'(scale_column[parity] - low) - 6'(advance);
    end
  end

  // words of the chosen entry
  always_comb begin
    logic [1:0] step;
    logic [5:0] place;
    logic [6:0] q;
    if (chosen_relative >= band_second) begin
      step = 2'd2;
    end else if (chosen_relative >= band_first) begin
      step = 2'd1;
    end else begin
      step = 2'd0;
    end
    chosen_step = 5'(chosen_column - step_start[step]);
    chosen_row = 6'(low) + chosen_relative;
    place = window_bank(chosen_relative, low_bank);
    q = low_q + 7'(place[5:3]);
    chosen_bank = place[2:0];
    chosen_ring = {3'd0, ring_slot(low_q7, place[5:3]), chosen_step[4:1]};
    chosen_slot = q[2:0];
  end

  // base(i) is looked up as the scale issues, for the L word in its tag
  assign table_bank[1] = scale_bank;
  assign table_slot[1] = scale_slot;
  assign scale_lower = table_base[1] + 10'(scale_step[4:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      chosen_valid <= choose_valid && !abort && !start;
      scale_valid <= chosen_valid && !abort && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_valid) begin
      chosen_parity <= choose_parity;
      chosen_relative <= column_relative[choose_parity] + 6'(choose_offset);
      chosen_column <= scale_column[choose_parity];
    end
    if (chosen_valid) begin
      scale_bank <= chosen_bank;
      scale_bank_hot <= 5'd1 << chosen_bank;
      scale_ring <= chosen_ring;
      scale_slot <= chosen_slot;
      scale_step <= chosen_step;
      scale_half <= chosen_step[0];
      scale_row <= chosen_row;
      scale_parity <= chosen_parity;
      scale_y1 <= reciprocal_y1_held[chosen_parity];
      scale_shift <= reciprocal_shift_held[chosen_parity];
    end
  end

  // the lane of the scale: an idle one, else a stalled one, else the last lane,
  // which the dispatch serves last
  always_comb begin
    logic chosen;
    scale_lane = '0;
    chosen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen && idle_view[lane]) begin
        scale_lane[lane] = scale_valid;
        chosen = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen && act_stalled[lane]) begin
        scale_lane[lane] = scale_valid;
        chosen = 1'b1;
      end
    end
    if (!chosen) begin
      scale_lane[LANES-1] = scale_valid;
    end
  end

  // LANE DECISIONS
  logic [LANES-1:0] decide;
  logic [LANES-1:0] finish;
  logic [LANES-1:0] wants_gram;
  logic [4:0]       lane_reads;          // banks read by lanes in the next cycle
  logic [4:0][9:0]  lane_read_address;

  // The Gram RAM port goes to the lowest lane that starts a task. A lane
  // that would start is known without the port, so no lane waits for the
  // decisions of the lanes before it.
  logic [LANES-1:0] could_decide;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic needs_read;
      needs_read = (act_terms[lane] != 5'd0) && !act_step[lane][0];
      could_decide[lane] = running && act_valid[lane] && !scale_lane[lane] && !act_stalled[lane]
        && !(needs_read && scale_valid && scale_bank_hot[act_bank[lane]]);
    end
  end

  always_comb begin
    logic gram_taken;
    gram_taken = 1'b0;
    lane_reads = '0;
    lane_read_address = '0;
    gram_request = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic needs_read;
      logic [4:0] step;
      logic [4:0] terms;
      logic [8:0] row;
      lane_op_t   op;
      lane_load_t load;
      step = act_step[lane];
      terms = act_terms[lane];
      row = act_row[lane];
      needs_read = (terms != 5'd0) && !step[0];
      wants_gram[lane] = (step == 5'd0);
      decide[lane] = could_decide[lane] && !(wants_gram[lane] && gram_taken);
      finish[lane] = decide[lane] && (step == task_last_step[act_slot[lane]][lane]);

      op = '0;
      load = '0;
      if (decide[lane]) begin
        op.valid = 1'b1;
        op.conj = 1'b1;
        op.subtract = 1'b1;
        op.first = (step == 5'd0);
        op.last = finish[lane];
        op.shift = 5'd13;
        op.init_mode = 2'd1;
        // U: bank, ring word, half, row, offset; D: bank and q of its column
        if (act_offset[lane] == 5'd0) begin
          op.tag = {KIND_UPPER, act_bank[lane], task_tag_place[act_slot[lane]][lane], 12'd0};
        end else begin
          op.tag = {KIND_UPPER, act_bank[lane], task_tag_place[act_slot[lane]][lane], terms[0], row[5:0],
                    act_offset[lane]};
        end
        if (terms == 5'd0) begin
          op.a_select = A_ZERO;
          op.b_select = B_ZERO;
        end else begin
          op.a_select = A_PIVOT;
          op.b_select = B_WORD;
          op.half = step[0];
          op.pivot_index = task_pivot[act_slot[lane]][lane] + 6'(step);
        end
        if (wants_gram[lane]) begin
          load.init_load = 1'b1;
          load.init_vector = 1'b0;
          load.init_half = task_gram_half[act_slot[lane]][lane];
          gram_request.valid = 1'b1;
          gram_request.address = {2'b00, task_gram[act_slot[lane]][lane]};
        end
        if (needs_read) begin
          load.word_load = 1'b1;
          load.word_memory = act_bank[lane];
          lane_reads[act_bank[lane]] = 1'b1;
          lane_read_address[act_bank[lane]] = task_base[act_slot[lane]][lane] + 10'(step[4:1]);
        end
      end
      gram_taken = gram_taken || (could_decide[lane] && wants_gram[lane]);
      if (scale_lane[lane]) begin
        op.valid = 1'b1;
        op.scale = 1'b1;
        op.a_select = A_X_PART;
        op.b_select = B_Y1;
        op.half = scale_half;
        op.y1 = scale_y1;
        op.shift = scale_shift;
        op.tag = {KIND_LOWER, scale_bank, scale_lower, scale_half, scale_row, scale_parity, 1'b0};
        load.x_load = 1'b1;
        load.x_memory = scale_bank;
      end
      lane_op[lane] = op;
      lane_load[lane] = load;
    end
  end

  // DISPATCH
  // One task a cycle is chosen for the first lane that is idle or within
  // three steps of the end of its task, and reaches the lane's next slot a
  // cycle later. Column low comes first, then column low + 1, rows in
  // order, skipping rows in banks that other lanes hold.
  // The winner is also taken one-hot, and the bank of its row and the
  // carry of its q are picked by it from values that depend on low alone.
  // Nothing in this cycle adds to the winner's offset, so the choice and
  // the staging registers meet in one cycle.
  logic [2*WINDOW-1:0] candidate;
  logic [2*WINDOW-1:0] winner;
  logic                dispatch_valid;
  logic                dispatch_high;
  logic [5:0]          dispatch_offset;
  logic [2:0]          dispatch_bank;
  logic [2:0]          dispatch_carry;
  logic [LANES-1:0]    dispatch_lane;
  logic [4:0]          busy_banks;
  logic [4:0]          busy_window;
  logic [5:0]          place_of [WINDOW+1];  // carry and bank of row low + n

  function automatic logic [2:0] rotate_bank(input logic [2:0] bank, input int offset);
    return 3'((int'(bank) + offset) % 5);
  endfunction

  always_comb begin
    logic       found;
    logic [6:0] first;
    dispatch_lane = '0;
    found = 1'b0;
    // A lane free a cycle ago is free now unless it was just given a task,
    // and the banks that lanes held a cycle ago cover what they hold now,
    // apart from the staged task. So both are taken from registers.
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && free_held[lane] && !staged_valid[lane]) begin
        dispatch_lane[lane] = 1'b1;
        found = 1'b1;
      end
    end
    busy_banks = (|staged_valid) ? (5'd1 << staged_bank) : 5'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!dispatch_lane[lane]) begin
        busy_banks = busy_banks | lane_banks_held[lane];
      end
    end
    // busy_window[n]: the bank of row low + n, for n mod 5, is busy
    for (int step = 0; step < 5; step++) begin
      busy_window[step] = busy_banks[rotate_bank(low_bank, step)];
    end
    for (int offset = 0; offset < WINDOW; offset++) begin
      logic earlier_done;
      candidate[offset] = band_low[offset] && !dispatched_low[offset] && !busy_window[offset % 5];
      // row low + 1 + offset of column low + 1 waits for its task of column low
      if (offset + 1 < WINDOW) begin
        earlier_done = !band_low[offset + 1] || dispatched_low[offset + 1];
      end else begin
        earlier_done = 1'b1;
      end
      candidate[WINDOW + offset] = ready_high && high_exists && band_high[offset]
        && !dispatched_high[offset] && !busy_window[(offset + 1) % 5] && earlier_done;
    end
    first = first_of_64(candidate);
    winner = lowest_one(candidate);
    dispatch_high = first[5];
    dispatch_offset = {1'b0, first[4:0]};
    // no dispatch as the window advances, so a staged task keeps its low
    dispatch_valid = running && !advance && first[6] && found;
  end

  always_comb begin
    logic [5:0] place;
    for (int offset = 0; offset <= WINDOW; offset++) begin
      place_of[offset] = window_bank(6'(offset), low_bank);
    end
    place = '0;
    for (int offset = 0; offset < WINDOW; offset++) begin
      place = place | (place_of[offset] & {6{winner[offset]}}) | (place_of[offset + 1] & {6{winner[WINDOW + offset]}});
    end
    dispatch_bank = place[2:0];
    dispatch_carry = place[5:3];
  end

  // STAGED TASK
  // The chosen task waits a cycle in the staging registers, and its
  // parameters are worked out from its offset there.
  logic [LANES-1:0] staged_take;
  logic             staged_lower;      // a row below the diagonal, so an L write follows
  logic [8:0]       new_row;
  logic [8:0]       new_column;
  logic [4:0]       new_terms;
  logic [2:0]       new_bank;
  logic [9:0]       new_base;
  logic [5:0]       new_pivot;
  logic [7:0]       new_gram;
  logic             new_gram_half;
  logic [6:0]       new_place;

  always_comb begin
    logic [1:0] row_step;
    logic       column_step;
    logic [8:0] row_start;
    logic [8:0] column_start;
    logic [6:0] row_q;
    logic [6:0] row_position;
    logic [5:0] column_position;
    logic [4:0] code_a;
    logic [4:0] code_b;
    logic [4:0] terms;

    staged_take = staged_valid;
    staged_relative = 6'(staged_offset) + 6'(staged_high);
    staged_lower = (|staged_valid) && (staged_offset != 5'd0);
    new_row = low + 9'(staged_relative);
    new_column = low + 9'(staged_high);
    if (staged_relative >= band_second) begin
      row_step = 2'd2;
    end else if (staged_relative >= band_first) begin
      row_step = 2'd1;
    end else begin
      row_step = 2'd0;
    end
    column_step = staged_high && high_new_block;
    row_start = step_start[row_step];
    column_start = column_step ? start_1 : start_0;
    terms = 5'(new_column - row_start);
    new_terms = terms;
    new_pivot = {new_column[0], 5'(row_start - column_start)};
    new_bank = staged_bank;
    row_q = low_q + 7'(staged_carry);
    table_bank[0] = staged_bank;
    table_slot[0] = row_q[2:0];
    new_base = table_base[0];
    if (!staged_lower) begin
      new_place = row_q;
    end else begin
      new_place = {ring_slot(low_q7, staged_carry), terms[4:1]};
    end
    row_position = 7'(low_rem) + 7'(staged_relative);
    column_position = 6'(low_rem) + 6'(staged_high);
    code_a = 5'(row_position - ((row_step == 2'd2) ? 7'(2 * k) : ((row_step == 2'd1) ? 7'(k) : 7'd0)));
    code_b = 5'(column_position - (column_step ? 6'(k) : 6'd0));
    new_gram = {(row_step != {1'b0, column_step}), code_a[3:0], code_b[3:1]};
    new_gram_half = code_b[0];
  end

  // COLUMN STATE
  logic       finished_view;
  logic [5:0] finish_low;
  logic [5:0] finish_high;
  logic       all_low_dispatched;

  always_comb begin
    all_low_dispatched = ((band_low & ~dispatched_low) == '0);
    finish_low = '0;
    finish_high = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (finish[lane]) begin
        if (act_low[lane]) begin
          finish_low = finish_low + 6'd1;
        end else begin
          finish_high = finish_high + 6'd1;
        end
      end
    end
  end

  assign finished_view = all_low_dispatched && (active_low == 6'd0);
  assign advance = running && finished_view && ready_high && high_exists;

  // PREFETCH
  logic       prefetch_active;
  logic       prefetch_started;
  logic [4:0] prefetch_next;
  logic [4:0] prefetch_total;
  logic       prefetch_start;
  logic [1:0] written_next;          // U(low + 1, low) and U(low + 2, low + 1) are in the ring
  logic [2:0] high_bank;             // (low + 1) mod 5, kept beside low_bank
  logic [2:0] high_q7;
  logic       prefetch_issue;
  logic [5:0] high_length;

  assign high_q7 = (low_bank == 3'd4) ? ((low_q7 == 3'd6) ? 3'd0 : low_q7 + 3'd1) : low_q7;
  assign high_length = 6'(low + 9'd1 - (high_new_block ? start_1 : start_0));

  assign prefetch_start = running && !prefetch_active && !prefetch_started && !ready_high && high_exists
    && ((low + 9'd1 < 9'd2) || (outstanding[(low[0] ^ 1'b1)] == 6'd0));

  // BANK SLOTS
  // A slot that no lane or scale read takes goes to the prefetch, else to
  // the oldest waiting write of the bank.
  localparam int ENTRY_WIDTH = 10 + 1 + 32 + 2 + 6 + 5 + 1;  // address, half, data, kind, row mod 64, offset, parity
  localparam logic [1:0] WRITE_UPPER = 2'd0;
  localparam logic [1:0] WRITE_LOWER = 2'd1;
  localparam logic [1:0] WRITE_RECIPROCAL = 2'd2;

  logic [LANES:0]                  push;
  logic [LANES:0][2:0]             push_bank;
  logic [LANES:0][ENTRY_WIDTH-1:0] push_data;
  logic [4:0]                      slot_free;
  logic [4:0]                      write_valid;
  logic [4:0][ENTRY_WIDTH-1:0]     write_data;
  logic                            writes_empty;

  always_comb begin
    prefetch_issue = 1'b0;
    for (int bank = 0; bank < 5; bank++) begin
      logic            scale_here;
      logic [ENTRY_WIDTH-1:0] entry;
      memory_request_t access;
      scale_here = scale_valid && scale_bank_hot[bank];
      entry = write_data[bank];
      // the write's data go out whatever the port does, since a read ignores them
      access = '0;
      access.half = entry[ENTRY_WIDTH-11];
      access.data = {32'd0, entry[ENTRY_WIDTH-12 -: 32]};
      slot_free[bank] = 1'b0;
      if (scale_here) begin
        access.valid = 1'b1;
        access.address = scale_ring;
      end else if (lane_reads[bank]) begin
        access.valid = 1'b1;
        access.address = lane_read_address[bank];
      end else if (prefetch_active && high_bank == 3'(bank)
                   && ((prefetch_next != prefetch_total - 5'd1) || written_next[0])) begin
        access.valid = 1'b1;
        access.address = 10'({high_q7, 4'b0000}) + 10'(prefetch_next);
        prefetch_issue = 1'b1;
      end else begin
        slot_free[bank] = 1'b1;
        if (write_valid[bank]) begin
          access.valid = 1'b1;
          access.write = 1'b1;
          access.address = entry[ENTRY_WIDTH-1 -: 10];
        end
      end
      bank_request[bank] = access;
    end
  end

  // RESULTS
  logic [31:0]          result_of [LANES];
  logic [TAG_WIDTH-1:0] tag_of [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_of[lane] = result[lane];
    assign tag_of[lane] = result_tag[lane];
  end
  // The tags carry the bank and word of each write, so results go straight
  // to the write buffer. D goes to the reciprocal, and its r follows it.
  logic [2:0] reciprocal_bank;
  logic [6:0] reciprocal_q;
  logic [8:0] reciprocal_column;
  logic       reciprocal_pending;

  always_comb begin
    pivot_valid = 1'b0;
    pivot = '0;
    push = '0;
    push_bank = '0;
    push_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] kind;
      logic [2:0] bank;
      logic [5:0] row;
      logic [4:0] offset;
      kind = tag_of[lane][TAG_WIDTH-1 -: 3];
      bank = tag_of[lane][21:19];
      row = tag_of[lane][10:5];
      offset = tag_of[lane][4:0];
      if (result_valid[lane] && kind == KIND_UPPER) begin
        if (offset == 5'd0) begin
          pivot_valid = 1'b1;
          pivot = result_of[lane][15:0];
        end else begin
          push[lane] = 1'b1;
          push_bank[lane] = bank;
          push_data[lane] = {3'd0, tag_of[lane][18:12], tag_of[lane][11], result[lane], WRITE_UPPER, row, offset,
                             row[0] ^ offset[0]};
        end
      end
      if (result_valid[lane] && kind == KIND_LOWER) begin
        push[lane] = 1'b1;
        push_bank[lane] = bank;
        push_data[lane] = {tag_of[lane][18:9], tag_of[lane][8], result[lane], WRITE_LOWER,
                           tag_of[lane][7:2], 5'd0, tag_of[lane][1]};
      end
    end
    if (reciprocal_valid) begin
      push[LANES] = 1'b1;
      push_bank[LANES] = reciprocal_bank;
      push_data[LANES] = {RECIPROCAL_BASE + 10'(reciprocal_q), 1'b0, 11'd0, reciprocal_shift, 1'b0, reciprocal_y1,
                          WRITE_RECIPROCAL, 6'd0, 5'd0, 1'b0};
    end
  end

  // the pivot's column, 5q + bank, from the tag
  logic [2:0] pivot_bank;
  logic [6:0] pivot_q;

  always_comb begin
    pivot_bank = '0;
    pivot_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_UPPER && tag_of[lane][4:0] == 5'd0) begin
        pivot_bank = tag_of[lane][21:19];
        pivot_q = tag_of[lane][18:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      reciprocal_bank <= pivot_bank;
      reciprocal_q <= pivot_q;
      reciprocal_column <= 9'(pivot_q * 7'd5) + 9'(pivot_bank);
    end
    if (reciprocal_valid) begin
      reciprocal_y1_held[reciprocal_column[0]] <= reciprocal_y1;
      reciprocal_shift_held[reciprocal_column[0]] <= reciprocal_shift;
      reciprocal_column_held[reciprocal_column[0]] <= reciprocal_column;
    end
  end

  jd_write_buffer #(
    .WIDTH   (ENTRY_WIDTH),
    .SLOTS   (10),
    .SOURCES (LANES + 1)
  ) u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (abort || start),
    .push        (push),
    .push_bank   (push_bank),
    .push_data   (push_data),
    .slot_free   (slot_free),
    .write_valid (write_valid),
    .write_data  (write_data),
    .empty       (writes_empty)
  );

  // WRITE COMPLETION
  // A write is presented in the cycle after it leaves the buffer, and its
  // effect on the schedule is registered at the end of that cycle.
  logic [4:0]       complete_valid;
  logic [4:0][1:0]  complete_kind;
  logic [4:0][5:0]  complete_row;
  logic [4:0][4:0]  complete_offset;
  logic [4:0]       complete_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_valid <= '0;
    end else begin
      for (int bank = 0; bank < 5; bank++) begin
        complete_valid[bank] <= write_valid[bank] && slot_free[bank] && !abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 5; bank++) begin
      logic [ENTRY_WIDTH-1:0] entry;
      entry = write_data[bank];
      complete_kind[bank] <= entry[13:12];
      complete_row[bank] <= entry[11:6];
      complete_offset[bank] <= entry[5:1];
      complete_parity[bank] <= entry[0];
    end
  end

  // A staged task marks its L write pending. The next task of that row
  // reads the mark at its own staging, a cycle later at the earliest.
  always_comb begin
    for (int row = 0; row < 64; row++) begin
      pending_next[row] = pending[row];
    end
    for (int bank = 0; bank < 5; bank++) begin
      if (complete_valid[bank] && complete_kind[bank] == WRITE_LOWER) begin
        pending_next[complete_row[bank]][complete_parity[bank]] = 1'b0;
      end
    end
    if (staged_lower) begin
      pending_next[new_row[5:0]][new_column[0]] = 1'b1;
    end
    for (int parity = 0; parity < 2; parity++) begin
      logic [5:0]        cleared;
      logic [WINDOW-1:0] waiting;
      cleared = '0;
      waiting = scale_waiting[parity];
      for (int bank = 0; bank < 5; bank++) begin
        if (complete_valid[bank] && complete_parity[bank] == parity[0]) begin
          if (complete_kind[bank] == WRITE_LOWER) begin
            cleared = cleared + 6'd1;
          end
          if (complete_kind[bank] == WRITE_UPPER) begin
            waiting[complete_offset[bank]] = 1'b1;
          end
        end
      end
      if (choose_valid && choose_parity == parity[0]) begin
        waiting[choose_offset] = 1'b0;
      end
      scale_waiting_next[parity] = waiting;
      outstanding_next[parity] = outstanding[parity] - cleared + 6'(staged_lower && (new_column[0] == parity[0]));
    end
    written_seen = '0;
    for (int bank = 0; bank < 5; bank++) begin
      if (complete_valid[bank] && complete_kind[bank] == WRITE_UPPER && complete_offset[bank] == 5'd1) begin
        if (complete_row[bank] == 6'(low + 9'd1)) begin
          written_seen[0] = 1'b1;
        end
        if (complete_row[bank] == 6'(low + 9'd2)) begin
          written_seen[1] = 1'b1;
        end
      end
    end
  end

  // PREFETCH PIPELINE
  // The word read in cycle d + 1 is in the bank capture register in cycle d + 3.
  logic [2:0]      prefetch_stage_valid;
  logic [2:0][4:0] prefetch_stage_word;
  logic [2:0]      prefetch_stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_stage_valid <= '0;
    end else begin
      prefetch_stage_valid <= {prefetch_stage_valid[1:0], prefetch_issue && !abort};
    end
  end

  always_ff @(posedge clk) begin
    prefetch_stage_word <= {prefetch_stage_word[1:0], prefetch_next};
    prefetch_stage_last <= {prefetch_stage_last[1:0], (prefetch_next == prefetch_total - 5'd1)};
  end

  assign prefetch_write = prefetch_stage_valid[2];
  assign prefetch_word = {!low[0], prefetch_stage_word[2][3:0]};
  assign prefetch_bank = high_bank;

  // SEQUENTIAL STATE
  logic [7:0] results_due;
  logic [7:0] results_in;
  logic [7:0] results_out;
  logic [7:0] results_issued;    // results_out of the last cycle

  always_comb begin
    results_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_valid[lane] && (tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_UPPER
                                 || tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_LOWER)) begin
        results_in = results_in + 8'd1;
      end
    end
    results_out = 8'(scale_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      results_out = results_out + 8'(finish[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      low <= '0;
      low_rem <= '0;
      low_bank <= '0;
      high_bank <= 3'd1;
      low_q <= '0;
      low_q7 <= '0;
      start_0 <= '0;
      start_1 <= '0;
      start_2 <= '0;
      dispatched_low <= '0;
      dispatched_high <= '0;
      band_low <= '0;
      band_high <= '0;
      high_exists <= 1'b0;
      free_held <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_banks_held[lane] <= '0;
      end
      active_low <= '0;
      active_high <= '0;
      ready_high <= 1'b0;
      current_valid <= '0;
      next_valid <= '0;
      staged_valid <= '0;
      for (int row = 0; row < 64; row++) begin
        pending[row] <= '0;
      end
      outstanding <= '0;
      scale_waiting <= '0;
      reciprocal_known <= '0;
      prefetch_active <= 1'b0;
      prefetch_started <= 1'b0;
      prefetch_next <= '0;
      prefetch_total <= '0;
      written_next <= '0;
      reciprocal_pending <= 1'b0;
      results_due <= '0;
      results_issued <= '0;
    end else if (abort || start) begin
      running <= !abort && start;
      low <= '0;
      low_rem <= '0;
      low_bank <= '0;
      high_bank <= 3'd1;
      low_q <= '0;
      low_q7 <= '0;
      start_0 <= '0;
      start_1 <= '0;
      start_2 <= {4'd0, k};
      dispatched_low <= '0;
      dispatched_high <= '0;
      // column 0 ends at row 2K - 1, column 1 at 2K - 1, or at 2 for K = 1
      band_low <= band_mask(6'(2 * k) - 6'd1);
      band_high <= band_mask((k == 5'd1) ? 6'd1 : 6'(2 * k) - 6'd2);
      high_exists <= 1'b1;
      free_held <= '1;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_banks_held[lane] <= '0;
      end
      active_low <= '0;
      active_high <= '0;
      ready_high <= 1'b0;
      current_valid <= '0;
      next_valid <= '0;
      staged_valid <= '0;
      for (int row = 0; row < 64; row++) begin
        pending[row] <= '0;
      end
      outstanding <= '0;
      scale_waiting <= '0;
      reciprocal_known <= '0;
      prefetch_active <= 1'b0;
      prefetch_started <= 1'b0;
      prefetch_next <= '0;
      prefetch_total <= '0;
      written_next <= '0;
      reciprocal_pending <= 1'b0;
      results_due <= '0;
      results_issued <= '0;
    end else if (running) begin
      // lane tasks
      for (int lane = 0; lane < LANES; lane++) begin
        if (!current_valid[lane] && next_valid[lane]) begin
          current_valid[lane] <= 1'b1;
          next_valid[lane] <= 1'b0;
        end
        if (finish[lane]) begin
          current_valid[lane] <= 1'b0;
        end
        if (staged_take[lane]) begin
          next_valid[lane] <= 1'b1;
        end
        staged_valid[lane] <= dispatch_valid && dispatch_lane[lane];
      end

      // columns
      free_held <= free_view;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_banks_held[lane] <= lane_banks[lane];
      end
      if (advance) begin
        band_low <= band_high;
        band_high <= band_mask(after_high_offset);
        high_exists <= (low + 9'd2 < rows);
      end
      if (advance) begin
        low <= low + 9'd1;
        if (high_new_block) begin
          low_rem <= '0;
          start_0 <= start_1;
          start_1 <= start_2;
          start_2 <= start_2 + k9;
        end else begin
          low_rem <= low_rem + 5'd1;
        end
        low_bank <= high_bank;
        high_bank <= (high_bank == 3'd4) ? 3'd0 : high_bank + 3'd1;
        if (low_bank == 3'd4) begin
          low_q <= low_q + 7'd1;
        end
        low_q7 <= high_q7;
        dispatched_low <= dispatched_high;
        dispatched_high <= '0;
        active_low <= active_high - finish_high;
        active_high <= '0;
        ready_high <= 1'b0;
        prefetch_started <= 1'b0;
      end else begin
        if (dispatch_valid) begin
          dispatched_low <= dispatched_low | winner[WINDOW-1:0];
          dispatched_high <= dispatched_high | winner[2*WINDOW-1:WINDOW];
        end
        active_low <= active_low + 6'(dispatch_valid && !dispatch_high) - finish_low;
        active_high <= active_high + 6'(dispatch_valid && dispatch_high) - finish_high;
        if (prefetch_write && prefetch_stage_last[2]) begin
          ready_high <= 1'b1;
        end
        if (prefetch_start) begin
          prefetch_started <= 1'b1;
        end
      end

      // prefetch reads
      if (prefetch_start) begin
        prefetch_active <= 1'b1;
        prefetch_next <= '0;
        prefetch_total <= words(high_length);
      end else if (prefetch_issue) begin
        prefetch_next <= prefetch_next + 5'd1;
        if (prefetch_next == prefetch_total - 5'd1) begin
          prefetch_active <= 1'b0;
        end
      end

      // pending L writes, U entries waiting for r, U of the next pivot rows
      for (int row = 0; row < 64; row++) begin
        pending[row] <= pending_next[row];
      end
      scale_waiting <= scale_waiting_next;
      outstanding <= outstanding_next;
      if (advance) begin
        written_next <= {1'b0, written_next[1] | written_seen[1]};
      end else begin
        written_next <= written_next | written_seen;
      end

      // reciprocal
      if (pivot_valid) begin
        reciprocal_pending <= 1'b1;
      end else if (reciprocal_valid) begin
        reciprocal_pending <= 1'b0;
      end
      if (reciprocal_valid) begin
        reciprocal_known[reciprocal_column[0]] <= 1'b1;
      end
      if (prefetch_write && prefetch_stage_last[2]) begin
        reciprocal_known[!low[0]] <= 1'b0;
      end

      // counted a cycle late, since no result returns within a cycle of its issue
      results_issued <= results_out;
      results_due <= results_due + results_issued - results_in;
      if (complete) begin
        running <= 1'b0;
      end
    end
  end

  // A task of column j waits for the L(i, j - 1) write from its staging, and
  // a completed write of its row and that parity clears it. Rows in flight
  // span fewer than 64 rows, so six row bits name them. As the window
  // advances every task left is of the new low column.
  logic task_cleared [2][LANES];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        task_cleared[slot][lane] = 1'b0;
        for (int bank = 0; bank < 5; bank++) begin
          if (complete_valid[bank] && complete_kind[bank] == WRITE_LOWER && complete_row[bank] == task_row[slot][lane][5:0]
              && complete_parity[bank] != task_parity[slot][lane]) begin
            task_cleared[slot][lane] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!current_valid[lane] && next_valid[lane]) begin
        task_waits[0][lane] <= task_waits[1][lane] && !task_cleared[1][lane];
        task_low[0][lane] <= task_low[1][lane] || advance;
      end else begin
        task_waits[0][lane] <= task_waits[0][lane] && !task_cleared[0][lane];
        task_low[0][lane] <= task_low[0][lane] || advance;
      end
      if (staged_take[lane]) begin
        task_waits[1][lane] <= pending_next[new_row[5:0]][!new_column[0]];
        task_low[1][lane] <= !staged_high || advance;
      end else begin
        task_waits[1][lane] <= task_waits[1][lane] && !task_cleared[1][lane];
        task_low[1][lane] <= task_low[1][lane] || advance;
      end
    end
  end

  // task fields and staged tasks
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!current_valid[lane] && next_valid[lane]) begin
        task_row[0][lane] <= task_row[1][lane];
        task_offset[0][lane] <= task_offset[1][lane];
        task_parity[0][lane] <= task_parity[1][lane];
        task_last_step[0][lane] <= task_last_step[1][lane];
        task_last_read[0][lane] <= task_last_read[1][lane];
        task_step[0][lane] <= task_step[1][lane];
        task_terms[0][lane] <= task_terms[1][lane];
        task_bank[0][lane] <= task_bank[1][lane];
        task_base[0][lane] <= task_base[1][lane];
        task_pivot[0][lane] <= task_pivot[1][lane];
        task_gram[0][lane] <= task_gram[1][lane];
        task_gram_half[0][lane] <= task_gram_half[1][lane];
        task_tag_place[0][lane] <= task_tag_place[1][lane];
      end
      if (decide[lane]) begin
        task_step[0][lane] <= act_step[lane] + 5'd1;
      end
      if (staged_take[lane]) begin
        task_row[1][lane] <= new_row;
        task_offset[1][lane] <= staged_offset;
        task_parity[1][lane] <= new_column[0];
        task_last_step[1][lane] <= (new_terms == 5'd0) ? 5'd0 : new_terms - 5'd1;
        task_last_read[1][lane] <= 4'((new_terms - 5'd1) >> 1);
        task_step[1][lane] <= '0;
        task_terms[1][lane] <= new_terms;
        task_bank[1][lane] <= new_bank;
        task_base[1][lane] <= new_base;
        task_pivot[1][lane] <= new_pivot;
        task_gram[1][lane] <= new_gram;
        task_gram_half[1][lane] <= new_gram_half;
        task_tag_place[1][lane] <= new_place;
      end
    end
    if (dispatch_valid) begin
      staged_offset <= dispatch_offset[4:0];
      staged_high <= dispatch_high;
      staged_bank <= dispatch_bank;
      staged_carry <= dispatch_carry;
    end
    if (|staged_valid) begin
      scale_column[new_column[0]] <= new_column;
    end
  end

  assign window = low;

  // DONE
  logic all_empty;

  assign all_empty = writes_empty && (scale_waiting == '0) && !chosen_valid && !scale_valid && !reciprocal_pending
    && (results_due == 8'd0) && (results_issued == 8'd0) && !(|current_valid) && !(|next_valid) && !(|staged_valid);
  // The unit stops as it completes, and the sequencer sees done a cycle
  // later from a flop.
  assign complete = running && (low == rows - 9'd1) && finished_view && all_empty;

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
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (lane < other && decide[lane] && decide[other] && act_terms[lane] != 5'd0 && act_terms[other] != 5'd0
              && !act_step[lane][0] && !act_step[other][0]) begin
            assert (act_bank[lane] != act_bank[other])
              else $error("two lanes read factor bank %0d in one cycle", act_bank[lane]);
          end
        end
      end
      assert ((staged_valid & (staged_valid - LANES'(1))) == '0)
        else $error("two staged tasks in one cycle");
    end
  end

endmodule
