// Gram formation: response operands for the lanes, the exponent and the T0 and T1 writes.
module jd_gram_former
  import jd_core_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,             // first matched-filter word seen
  input  logic                          abort,
  input  logic [4:0]                    k,
  input  logic [7:0][29:0]              variance,
  input  logic [15:0][2:0]              user_map,
  input  logic [LANES-1:0]              result_valid,
  input  logic [LANES-1:0][31:0]        result,
  input  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag,
  output lane_op_t   [LANES-1:0]        lane_op,
  output lane_load_t [LANES-1:0]        lane_load,
  output logic [LANES-1:0]              init_now,          // load the variance below into a lane now
  output logic [29:0]                   init_variance,
  output memory_request_t [LANES-1:0]   response_request,  // lane 0 the response RAM, lane l bank l
  output memory_request_t               gram_request,
  output logic                          busy,
  output logic                          done,
  output logic [4:0]                    exponent
);

  localparam logic [1:0] JOB_PREPASS = 2'd0;
  localparam logic [1:0] JOB_T0 = 2'd1;
  localparam logic [1:0] JOB_T1 = 2'd2;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PREPASS = 2'd1;
  localparam logic [1:0] STATE_GRAM = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  logic [1:0] state;
  logic       fine_pass;                  // second prepass, shift 14
  logic [4:0] pass_shift;

  // JOB LIST
  logic [1:0] next_kind;
  logic [3:0] next_a;
  logic [3:0] next_b;
  logic       jobs_left;
  logic       phase_active;

  assign phase_active = (state == STATE_PREPASS) || (state == STATE_GRAM);

  logic               all_idle;
  logic               prepass_complete;
  logic               coarse_empty;
  logic               gram_complete;
  logic signed [15:0] prepass_top;

  // LANES
  logic [LANES-1:0]      lane_busy;
  logic [1:0] lane_kind [LANES];
  logic [3:0] lane_a [LANES];
  logic [3:0] lane_b [LANES];
  logic [4:0] lane_step [LANES];
  logic [LANES-1:0]      take;
  logic [LANES-1:0]      active;
  logic [1:0] active_kind [LANES];
  logic [3:0] active_a [LANES];
  logic [3:0] active_b [LANES];
  logic [4:0] active_step [LANES];
  logic [7:0]            outstanding;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      take[lane] = phase_active && !lane_busy[lane] && jobs_left && !taken;
      taken = taken || take[lane];
      active[lane] = lane_busy[lane] || take[lane];
      active_kind[lane] = lane_busy[lane] ? lane_kind[lane] : next_kind;
      active_a[lane] = lane_busy[lane] ? lane_a[lane] : next_a;
      active_b[lane] = lane_busy[lane] ? lane_b[lane] : next_b;
      active_step[lane] = lane_busy[lane] ? lane_step[lane] : 5'd0;
    end
  end

  // OPERATIONS
  logic [LANES-1:0] lane_finish;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] tap;
      logic [3:0] word;
      logic       second_phase;
      logic [4:0] last_tap;
      logic [9:0] base_a;
      logic [9:0] base_b;
      lane_op_t        op;
      lane_load_t      load;
      memory_request_t access;

      op = '0;
      load = '0;
      access = '0;
      init_now[lane] = 1'b0;
      lane_finish[lane] = 1'b0;

      load.word_memory = (lane == 0) ? MEMORY_RESPONSE : 3'(lane);
      load.x_memory = (lane == 0) ? MEMORY_RESPONSE : 3'(lane);
      base_a = {2'b00, active_a[lane], 4'b0000};
      base_b = {2'b00, active_b[lane], 4'b0000};
      tap = 5'd0;
      word = 4'd0;
      second_phase = 1'b0;
      last_tap = (active_kind[lane] == JOB_T1) ? 5'd14 : 5'd30;

      if (active[lane]) begin
        op.valid = 1'b1;
        op.conj = 1'b1;
        op.shift = (active_kind[lane] == JOB_PREPASS) ? pass_shift : exponent;
        if (active_kind[lane] == JOB_PREPASS) begin
          op.tag = {KIND_PREPASS, 22'(active_a[lane])};
        end else begin
          op.tag = {KIND_GRAM, 13'd0, active_kind[lane] == JOB_T1, active_a[lane], active_b[lane]};
        end

        if (active_kind[lane] == JOB_PREPASS) begin
          // prepass: the offset term, then conj(h) h for each tap
          if (active_step[lane] == 5'd0) begin
            op.a_select = A_OFFSET;
            op.b_select = B_OFFSET;
            op.offset_large = !fine_pass;
            op.subtract = 1'b1;
            op.first = 1'b1;
            op.init_mode = 2'd2;
            init_now[lane] = 1'b1;
          end else begin
            tap = active_step[lane] - 5'd1;
            op.a_select = A_WORD;
            op.b_select = B_WORD;
            op.half = tap[0];
            op.last = (tap == 5'd30);
            if (!tap[0]) begin
              access.valid = 1'b1;
              access.address = base_a + 10'(tap[4:1]);
              load.word_load = 1'b1;
            end
          end
          lane_finish[lane] = (active_step[lane] == 5'd31);
        end else begin
          // T0 and T1: the a word into X, then the b word into W
          word = active_step[lane][4:1];
          second_phase = active_step[lane][0];
          access.valid = 1'b1;
          if (!second_phase) begin
            access.address = base_a + 10'(word);
            load.x_load = 1'b1;
            if (word != 4'd0) begin
              tap = {word, 1'b0} - 5'd1;
              op.a_select = A_X_HIGH;
              op.b_select = B_WORD;
              op.half = 1'b1;
              op.last = (tap == last_tap);
            end else begin
              op.valid = 1'b0;
            end
          end else begin
            access.address = base_b + ((active_kind[lane] == JOB_T1) ? 10'd8 : 10'd0) + 10'(word);
            load.word_load = 1'b1;
            tap = {word, 1'b0};
            op.a_select = A_X_LOW;
            op.b_select = B_WORD;
            op.half = 1'b0;
            op.first = (word == 4'd0);
            op.last = (tap == last_tap);
            if (word == 4'd0 && active_kind[lane] == JOB_T0 && active_a[lane] == active_b[lane]) begin
              op.init_mode = 2'd2;
              init_now[lane] = 1'b1;
            end
          end
          lane_finish[lane] = (active_kind[lane] == JOB_T1) ? (active_step[lane] == 5'd15) : (active_step[lane] == 5'd31);
        end
      end
      lane_op[lane] = op;
      lane_load[lane] = load;
      response_request[lane] = access;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (init_now[lane]) begin
        assert (init_variance == variance[user_map[active_a[lane]]])
          else $error("lane %0d loads the variance of another code", lane);
      end
    end
  end

  // LANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
    end else if (abort || !phase_active) begin
      lane_busy <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_busy[lane] <= active[lane] && !lane_finish[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_kind[lane] <= active_kind[lane];
      lane_a[lane] <= active_a[lane];
      lane_b[lane] <= active_b[lane];
      lane_step[lane] <= active_step[lane] + 5'd1;
    end
  end

  // JOB COUNTERS
  logic [3:0] last_code;
  logic       job_taken;

  assign last_code = 4'(k - 5'd1);
  assign job_taken = |take;

  // One job takes a variance a cycle: a prepass job as it starts, with code
  // next_a, or a diagonal T0 job at its second step, with the code noted as
  // it started. The two never meet, so the code comes from registers and one
  // lookup serves every lane.
  logic [3:0] diagonal_code;

  always_ff @(posedge clk) begin
    if (job_taken && next_kind == JOB_T0 && next_a == next_b) begin
      diagonal_code <= next_a;
    end
  end

  assign init_variance = variance[user_map[(next_kind == JOB_PREPASS) ? next_a : diagonal_code]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_kind <= JOB_PREPASS;
      next_a <= '0;
      next_b <= '0;
      jobs_left <= 1'b0;
    end else if (abort) begin
      jobs_left <= 1'b0;
    end else if (start) begin
      next_kind <= JOB_PREPASS;
      next_a <= '0;
      next_b <= '0;
      jobs_left <= 1'b1;
    end else if (prepass_complete) begin
      next_kind <= coarse_empty ? JOB_PREPASS : JOB_T0;
      next_a <= '0;
      next_b <= '0;
      jobs_left <= 1'b1;
    end else if (job_taken) begin
      if (next_kind == JOB_PREPASS) begin
        next_a <= next_a + 4'd1;
        jobs_left <= (next_a != last_code);
      end else if (next_kind == JOB_T0) begin
        if (next_b == next_a) begin
          next_b <= '0;
          if (next_a == last_code) begin
            next_kind <= JOB_T1;
            next_a <= '0;
          end else begin
            next_a <= next_a + 4'd1;
          end
        end else begin
          next_b <= next_b + 4'd1;
        end
      end else begin
        if (next_b == last_code) begin
          next_b <= '0;
          next_a <= next_a + 4'd1;
          jobs_left <= (next_a != last_code);
        end else begin
          next_b <= next_b + 4'd1;
        end
      end
    end
  end

  // RESULTS
  logic [31:0]          result_of [LANES];
  logic [TAG_WIDTH-1:0] tag_of [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign result_of[lane] = result[lane];
    assign tag_of[lane] = result_tag[lane];
  end

  // The prepass gives floor(M / 2^s) for each code, and the largest sets E.
  logic [LANES-1:0]   gram_result;
  logic [7:0]         finished_jobs;

  always_comb begin
    finished_jobs = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      finished_jobs = finished_jobs + 8'(result_valid[lane]);
      gram_result[lane] = result_valid[lane] && (tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_GRAM);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      prepass_top <= '0;
    end else if (abort) begin
      outstanding <= '0;
      prepass_top <= '0;
    end else begin
      outstanding <= outstanding + 8'(job_taken) - finished_jobs;
      if (start || prepass_complete) begin
        prepass_top <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (result_valid[lane] && tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_PREPASS) begin
            if ($signed(result_of[lane][15:0]) > prepass_top) begin
              prepass_top <= result_of[lane][15:0];
            end
          end
        end
      end
    end
  end

  // A later lane wins a tie in the loop above only with an equal value, so
  // the order of several results in one cycle does not matter.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && result_valid[lane] && result_valid[other]
            && tag_of[lane][TAG_WIDTH-1 -: 3] == KIND_PREPASS && tag_of[other][TAG_WIDTH-1 -: 3] == KIND_PREPASS) begin
          assert (0) else $error("two prepass results in one cycle");
        end
      end
    end
  end

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int index = 0; index < 16; index++) begin
      if (value[index]) begin
        length = 5'(index + 1);
      end
    end
    return length;
  endfunction

  // GRAM RAM WRITES
  localparam int ENTRY_WIDTH = 8 + 1 + 32;

  logic [LANES-1:0][ENTRY_WIDTH-1:0] push_data;
  logic                              head_valid;
  logic [ENTRY_WIDTH-1:0]            head_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic       second;
      logic [3:0] code_a;
      logic [3:0] code_b;
      second = tag_of[lane][8];
      code_a = tag_of[lane][7:4];
      code_b = tag_of[lane][3:0];
      push_data[lane] = {second, code_a, code_b[3:1], code_b[0], result_of[lane]};
    end
  end

  // Gram jobs keep the phases of their first takes, so at most one result
  // arrives a cycle and the Gram RAM port takes it at once.
  always_comb begin
    head_valid = 1'b0;
    head_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (gram_result[lane]) begin
        head_valid = 1'b1;
        head_data = push_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !abort) begin
      assert ($countones(gram_result) <= 1)
        else $error("%0d Gram results in one cycle", $countones(gram_result));
    end
  end

  always_comb begin
    gram_request = '0;
    gram_request.valid = head_valid;
    gram_request.write = 1'b1;
    gram_request.address = {2'b00, head_data[ENTRY_WIDTH-1 -: 8]};
    gram_request.half = head_data[32];
    gram_request.data = {32'd0, head_data[31:0]};
  end

  // SEQUENCE
  // The prepass ends when its last result is in. A coarse pass that finds
  // every M below 2^16 is repeated with shift 14; otherwise the T jobs
  // start in the next cycle.

  assign all_idle = !(|lane_busy) && !jobs_left && (outstanding == 8'd0);
  assign prepass_complete = (state == STATE_PREPASS) && all_idle;
  assign coarse_empty = !fine_pass && (prepass_top <= 16'sd0);
  assign gram_complete = (state == STATE_GRAM) && all_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      fine_pass <= 1'b0;
      exponent <= '0;
    end else if (abort) begin
      state <= STATE_IDLE;
      fine_pass <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PREPASS;
            fine_pass <= 1'b0;
          end
        end
        STATE_PREPASS: begin
          if (prepass_complete) begin
            if (prepass_top > 16'sd0) begin
              exponent <= bit_length(prepass_top) + (fine_pass ? 5'd0 : 5'd2);
              state <= STATE_GRAM;
            end else if (fine_pass) begin
              exponent <= 5'd0;
              state <= STATE_GRAM;
            end else begin
              fine_pass <= 1'b1;
            end
          end
        end
        STATE_GRAM: begin
          if (gram_complete) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (start) begin
            state <= STATE_PREPASS;
            fine_pass <= 1'b0;
          end
        end
      endcase
    end
  end

  assign pass_shift = fine_pass ? 5'd14 : 5'd16;
  assign busy = (state != STATE_IDLE) && (state != STATE_DONE);
  assign done = gram_complete || (state == STATE_DONE);

endmodule
