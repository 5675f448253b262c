// Joint-detection MMSE solver: Gram formation, L D L^H factorization and both solves.
module jd_solver
  import jd_core_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // the chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic rst_core_n;           // rst_n in clk
  logic rst_config_n;         // rst_cfg_n in clk_cfg

  jd_reset_sync u_reset_core (
    .clk        (clk),
    .rst_a_n    (rst_n),
    .rst_b_n    (1'b1),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  jd_reset_sync u_reset_config (
    .clk        (clk_cfg),
    .rst_a_n    (rst_cfg_n),
    .rst_b_n    (1'b1),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_config_n)
  );

  // REGISTER PORT
  logic              config_valid;
  logic [4:0]        start_k;
  logic [4:0]        active_k;
  logic [4:0]        core_k;             // K of the timeslot, registered in the sequencer
  logic [8:0]        rows;               // N = 22 K, registered in the sequencer
  logic [4:0]        active_out_shift;
  logic [15:0][2:0]  active_user_map;
  logic              packet_first;
  logic              receiving;
  logic              solver_busy;
  logic              timeslot_done;
  logic              packet_error;
  logic [4:0]        last_exponent;
  logic [15:0]       last_cycles;
  logic [15:0]       last_raised;
  logic [15:0]       last_saturations;

  jd_register_port #(
    .LANES (LANES)
  ) u_register_port (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_config_n),
    .rst_n_async      (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_mode        (scan_mode),
    .packet_first     (packet_first),
    .config_valid     (config_valid),
    .start_k          (start_k),
    .active_k         (active_k),
    .active_out_shift (active_out_shift),
    .active_user_map  (active_user_map),
    .busy             (receiving || solver_busy),
    .timeslot_done    (timeslot_done),
    .packet_error     (packet_error),
    .last_exponent    (last_exponent),
    .last_cycles      (last_cycles),
    .last_raised      (last_raised),
    .last_saturations (last_saturations)
  );

  // INPUT STREAM
  logic              response_we;
  logic [7:0]        response_addr;
  logic [63:0]       response_wdata;
  logic              vector_we;
  logic [8:0]        vector_addr;
  logic [63:0]       vector_wdata;
  logic [7:0][29:0]  variance;
  logic [4:0]        packet_k;
  logic              packet_done;

  jd_input_stream u_input_stream (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .config_valid   (config_valid),
    .start_k        (start_k),
    .solver_busy    (solver_busy),
    .packet_first   (packet_first),
    .receiving      (receiving),
    .response_we    (response_we),
    .response_addr  (response_addr),
    .response_wdata (response_wdata),
    .vector_we      (vector_we),
    .vector_addr    (vector_addr),
    .vector_wdata   (vector_wdata),
    .variance       (variance),
    .packet_k       (packet_k),
    .packet_done    (packet_done),
    .packet_error   (packet_error)
  );

  // CLOCK GATES
  // One gate a unit and one a macro, each open only while its unit or
  // memory has work. Ports, synchronisers and the phase control stay on clk.
  logic       gram_active;
  logic       factor_active;
  logic       solve_active;
  logic       core_active;
  logic       gram_start;
  logic       factor_start;
  logic       solve_start;
  logic       abort;
  logic [2:0] lane_drain;
  logic       lanes_enable;
  logic       operand_enable;
  logic       pivot_enable;
  logic       gram_enable;
  logic       factor_enable;
  logic       solve_enable;
  logic       table_enable;
  logic       formatter_enable;
  logic       table_fill_up;
  logic       table_fill_down;
  logic       last_transfer;
  logic [7:0] memory_clock_enable;
  memory_request_t [7:0] request;

  logic clk_lanes;
  logic clk_operand;
  logic clk_pivot;
  logic clk_gram;
  logic clk_factor;
  logic clk_solve;
  logic clk_table;
  logic clk_pipeline;
  logic clk_formatter;
  logic [7:0] clk_memory;

  // lanes keep their clock until the last operation has left the pipeline
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_drain <= '0;
    end else if (core_active) begin
      lane_drain <= 3'd7;
    end else if (lane_drain != 3'd0) begin
      lane_drain <= lane_drain - 3'd1;
    end
  end

  // Outside the phases, only the packet's writes use the memory request registers.
  always_comb begin
    lanes_enable = core_active || (lane_drain != 3'd0);
    operand_enable = lanes_enable || response_we || vector_we || (|memory_clock_enable);
    pivot_enable = factor_active || solve_active;
    gram_enable = gram_active || gram_start;
    factor_enable = factor_active || factor_start || abort;
    solve_enable = solve_active || solve_start || abort;
    table_enable = gram_active || factor_active || solve_active || table_fill_up;
    formatter_enable = solver_busy || m_axis_tvalid || last_transfer;
  end

  jd_clock_gate u_gate_lanes (.clk (clk), .enable (lanes_enable), .test_enable (scan_en), .gated_clk (clk_lanes));
  jd_clock_gate u_gate_operand (.clk (clk), .enable (operand_enable), .test_enable (scan_en), .gated_clk (clk_operand));
  jd_clock_gate u_gate_pivot (.clk (clk), .enable (pivot_enable), .test_enable (scan_en), .gated_clk (clk_pivot));
  jd_clock_gate u_gate_gram (.clk (clk), .enable (gram_enable), .test_enable (scan_en), .gated_clk (clk_gram));
  jd_clock_gate u_gate_factor (.clk (clk), .enable (factor_enable), .test_enable (scan_en), .gated_clk (clk_factor));
  jd_clock_gate u_gate_solve (.clk (clk), .enable (solve_enable), .test_enable (scan_en), .gated_clk (clk_solve));
  jd_clock_gate u_gate_table (.clk (clk), .enable (table_enable), .test_enable (scan_en), .gated_clk (clk_table));
  jd_clock_gate u_gate_pipeline (.clk (clk), .enable (lanes_enable), .test_enable (scan_en), .gated_clk (clk_pipeline));
  jd_clock_gate u_gate_formatter (.clk (clk), .enable (formatter_enable), .test_enable (scan_en), .gated_clk (clk_formatter));

  for (genvar memory = 0; memory < 8; memory++) begin : g_memory_gate
    jd_clock_gate u_gate (
      .clk         (clk),
      .enable      (memory_clock_enable[memory]),
      .test_enable (scan_en),
      .gated_clk   (clk_memory[memory])
    );
  end

  // LANE RESULTS
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][31:0]          result;
  logic [LANES-1:0][1:0]           result_saturated;
  logic [LANES-1:0][TAG_WIDTH-1:0] result_tag;

  // GRAM FORMER
  lane_op_t   [LANES-1:0]      gram_op;
  lane_load_t [LANES-1:0]      gram_load;
  logic [LANES-1:0]            init_now;
  logic [29:0]                 init_variance;
  memory_request_t [LANES-1:0] gram_response_request;
  memory_request_t             gram_write_request;
  logic                        gram_busy;
  logic                        gram_done;
  logic [4:0]                  exponent;

  jd_gram_former #(
    .LANES (LANES)
  ) u_gram_former (
    .clk              (clk_gram),
    .rst_n            (rst_core_n),
    .start            (gram_start),
    .abort            (abort),
    .k                (core_k),
    .variance         (variance),
    .user_map         (active_user_map),
    .result_valid     (result_valid),
    .result           (result),
    .result_tag       (result_tag),
    .lane_op          (gram_op),
    .lane_load        (gram_load),
    .init_now         (init_now),
    .init_variance    (init_variance),
    .response_request (gram_response_request),
    .gram_request     (gram_write_request),
    .busy             (gram_busy),
    .done             (gram_done),
    .exponent         (exponent)
  );

  // ROW TABLE
  logic [4:0][9:0] table_base;
  logic [1:0][2:0] factor_table_bank;
  logic [1:0][2:0] factor_table_slot;
  logic [2:0][2:0] solve_table_bank;
  logic [2:0][2:0] solve_table_slot;
  logic [8:0]      factor_window;
  logic [8:0]      solve_window;

  jd_row_table u_row_table (
    .clk         (clk_table),
    .rst_n       (rst_core_n),
    .k           (core_k),
    .rows        (rows),
    .fill_up     (table_fill_up),
    .fill_down   (table_fill_down),
    .window      (solve_active ? solve_window : (factor_active ? factor_window : 9'd0)),
    .lookup_bank ({solve_table_bank, factor_table_bank}),
    .lookup_slot ({solve_table_slot, factor_table_slot}),
    .lookup_base (table_base)
  );

  // FACTORIZATION
  lane_op_t   [LANES-1:0] factor_op;
  lane_load_t [LANES-1:0] factor_load;
  memory_request_t [4:0]  factor_bank_request;
  memory_request_t        factor_gram_request;
  logic                   pivot_valid;
  logic signed [15:0]     pivot;
  logic                   reciprocal_valid;
  logic [14:0]            reciprocal_y1;
  logic [4:0]             reciprocal_shift;
  logic                   reciprocal_raised;
  logic                   prefetch_write;
  logic [4:0]             prefetch_word;
  logic [2:0]             prefetch_bank;
  logic                   factor_busy;
  logic                   factor_done;
  logic [7:0][63:0]       memory_read_data;

  jd_factor_control #(
    .LANES (LANES)
  ) u_factor_control (
    .clk              (clk_factor),
    .rst_n            (rst_core_n),
    .start            (factor_start),
    .abort            (abort),
    .k                (core_k),
    .result_valid     (result_valid),
    .result           (result),
    .result_tag       (result_tag),
    .pivot_valid      (pivot_valid),
    .pivot            (pivot),
    .reciprocal_valid (reciprocal_valid),
    .reciprocal_y1    (reciprocal_y1),
    .reciprocal_shift (reciprocal_shift),
    .lane_op          (factor_op),
    .lane_load        (factor_load),
    .bank_request     (factor_bank_request),
    .gram_request     (factor_gram_request),
    .prefetch_write   (prefetch_write),
    .prefetch_word    (prefetch_word),
    .prefetch_bank    (prefetch_bank),
    .table_bank       (factor_table_bank),
    .table_slot       (factor_table_slot),
    .table_base       (table_base[1:0]),
    .window           (factor_window),
    .busy             (factor_busy),
    .done             (factor_done)
  );

  jd_pivot_reciprocal u_reciprocal (
    .clk      (clk_factor),
    .rst_n    (rst_core_n),
    .d_valid  (pivot_valid),
    .d        (pivot),
    .r_valid  (reciprocal_valid),
    .r_y1     (reciprocal_y1),
    .r_shift  (reciprocal_shift),
    .r_raised (reciprocal_raised)
  );

  // SOLVES
  lane_op_t   [LANES-1:0]  solve_op;
  lane_load_t [LANES-1:0]  solve_load;
  memory_request_t [4:0]   solve_bank_request;
  memory_request_t         solve_vector_request;
  logic [LANES/2-1:0]      cache_write;
  logic [4:0]              cache_word;
  logic                    solve_backward;
  logic                    solve_busy;
  logic                    solve_done;

  jd_solve_control #(
    .LANES (LANES)
  ) u_solve_control (
    .clk            (clk_solve),
    .rst_n          (rst_core_n),
    .start          (solve_start),
    .backward_start (solve_backward),
    .abort          (abort),
    .k              (core_k),
    .rows           (rows),
    .result_valid   (result_valid),
    .result         (result),
    .result_tag     (result_tag),
    .bank_data      (memory_read_data[4:0]),
    .lane_op        (solve_op),
    .lane_load      (solve_load),
    .bank_request   (solve_bank_request),
    .vector_request (solve_vector_request),
    .cache_write    (cache_write),
    .cache_word     (cache_word),
    .table_bank     (solve_table_bank),
    .table_slot     (solve_table_slot),
    .table_base     (table_base[4:2]),
    .window         (solve_window),
    .busy           (solve_busy),
    .done           (solve_done)
  );

  // SEQUENCER
  lane_load_t [LANES-1:0] stage_load;
  lane_op_t   [LANES-1:0] stage_op;
  logic [LANES-1:0][5:0]  pivot_index;
  logic                   symbol_valid;
  logic [31:0]            symbol_data;
  logic                   symbol_last;
  logic                   symbol_space;
  logic [1:0]             symbol_saturated;

  jd_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .clk_pipeline          (clk_pipeline),
    .k                     (active_k),
    .rows                  (rows),
    .core_k                (core_k),
    .response_we           (response_we),
    .response_addr         (response_addr),
    .response_wdata        (response_wdata),
    .vector_we             (vector_we),
    .vector_addr           (vector_addr),
    .vector_wdata          (vector_wdata),
    .packet_done           (packet_done),
    .packet_error          (packet_error),
    .solver_busy           (solver_busy),
    .gram_start            (gram_start),
    .factor_start          (factor_start),
    .solve_start           (solve_start),
    .solve_backward        (solve_backward),
    .abort                 (abort),
    .table_fill_up         (table_fill_up),
    .table_fill_down       (table_fill_down),
    .gram_done             (gram_done),
    .factor_done           (factor_done),
    .solve_done            (solve_done),
    .gram_active           (gram_active),
    .factor_active         (factor_active),
    .solve_active          (solve_active),
    .core_active           (core_active),
    .gram_op               (gram_op),
    .gram_load             (gram_load),
    .gram_response_request (gram_response_request),
    .gram_write_request    (gram_write_request),
    .factor_op             (factor_op),
    .factor_load           (factor_load),
    .factor_bank_request   (factor_bank_request),
    .factor_gram_request   (factor_gram_request),
    .solve_op              (solve_op),
    .solve_load            (solve_load),
    .solve_bank_request    (solve_bank_request),
    .solve_vector_request  (solve_vector_request),
    .request               (request),
    .stage_load            (stage_load),
    .stage_op              (stage_op),
    .pivot_index           (pivot_index),
    .result_valid          (result_valid),
    .result_saturated      (result_saturated),
    .result_tag            (result_tag),
    .pivot_raised          (reciprocal_valid && reciprocal_raised),
    .vector_read_data      (memory_read_data[MEMORY_VECTOR]),
    .symbol_valid          (symbol_valid),
    .symbol_data           (symbol_data),
    .symbol_last           (symbol_last),
    .symbol_space          (symbol_space),
    .last_transfer         (last_transfer),
    .symbol_saturated      (symbol_saturated),
    .exponent              (exponent),
    .timeslot_done         (timeslot_done),
    .last_exponent         (last_exponent),
    .last_cycles           (last_cycles),
    .last_raised           (last_raised),
    .last_saturations      (last_saturations)
  );

  // OPERAND NETWORK AND PIVOT BUFFER
  logic [7:0]             memory_enable;
  logic [7:0]             memory_write;
  logic [7:0]             memory_read;
  logic [7:0][9:0]        memory_address;
  logic [7:0][63:0]       memory_write_data;
  logic [7:0][63:0]       memory_write_mask;
  logic [LANES-1:0][31:0] pivot_data;
  logic [LANES-1:0][31:0] op_a;
  logic [LANES-1:0][31:0] op_b;
  logic [LANES-1:0][31:0] op_init;

  jd_operand_network #(
    .LANES (LANES)
  ) u_operand_network (
    .clk                 (clk_operand),
    .rst_n               (rst_core_n),
    .request             (request),
    .memory_enable       (memory_enable),
    .memory_write        (memory_write),
    .memory_read         (memory_read),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data),
    .memory_write_mask   (memory_write_mask),
    .memory_clock_enable (memory_clock_enable),
    .memory_read_data    (memory_read_data),
    .lane_load           (stage_load),
    .lane_op             (stage_op),
    .init_now            (init_now),
    .init_variance       (init_variance),
    .pivot_data          (pivot_data),
    .op_a                (op_a),
    .op_b                (op_b),
    .op_init             (op_init)
  );

  // A pair's two solutions share a word, and pairs never finish in one cycle.
  logic        pivot_write;
  logic [4:0]  pivot_write_word;
  logic [63:0] pivot_write_data;

  always_comb begin
    pivot_write = prefetch_write;
    pivot_write_word = prefetch_word;
    pivot_write_data = memory_read_data[prefetch_bank];
    for (int pair = 0; pair < LANES / 2; pair++) begin
      if (cache_write[pair]) begin
        pivot_write = 1'b1;
        pivot_write_word = cache_word;
        pivot_write_data = {result[2 * pair + 1], result[2 * pair]};
      end
    end
  end

  jd_pivot_buffer #(
    .LANES (LANES)
  ) u_pivot_buffer (
    .clk        (clk_pivot),
    .write      (pivot_write),
    .write_word (pivot_write_word),
    .write_data (pivot_write_data),
    .read_index (pivot_index),
    .read_data  (pivot_data)
  );

  // MAC LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jd_mac_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk              (clk_lanes),
      .rst_n            (rst_core_n),
      .op_valid         (stage_op[lane].valid),
      .op_scale         (stage_op[lane].scale),
      .op_conj          (stage_op[lane].conj),
      .op_subtract      (stage_op[lane].subtract),
      .op_first         (stage_op[lane].first),
      .op_last          (stage_op[lane].last),
      .op_shift         (stage_op[lane].shift),
      .op_a             (op_a[lane]),
      .op_b             (op_b[lane]),
      .op_init_mode     (stage_op[lane].init_mode),
      .op_init          (op_init[lane]),
      .op_tag           (stage_op[lane].tag),
      .result_valid     (result_valid[lane]),
      .result           (result[lane]),
      .result_saturated (result_saturated[lane]),
      .result_tag       (result_tag[lane])
    );
  end

  // MEMORIES
  // highest words of the packed layout for K = 16, checked by each wrapper
  jd_sram_1024x64 #(
    .LAST_WORD (1004)
  ) u_factor_bank_0 (
    .clk        (clk_memory[0]),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .read       (memory_read[0]),
    .address    (memory_address[0]),
    .write_data (memory_write_data[0]),
    .write_mask (memory_write_mask[0]),
    .read_data  (memory_read_data[0])
  );

  jd_sram_1024x64 #(
    .LAST_WORD (1008)
  ) u_factor_bank_1 (
    .clk        (clk_memory[1]),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .read       (memory_read[1]),
    .address    (memory_address[1]),
    .write_data (memory_write_data[1]),
    .write_mask (memory_write_mask[1]),
    .read_data  (memory_read_data[1])
  );

  jd_sram_1024x64 #(
    .LAST_WORD (995)
  ) u_factor_bank_2 (
    .clk        (clk_memory[2]),
    .enable     (memory_enable[2]),
    .write      (memory_write[2]),
    .read       (memory_read[2]),
    .address    (memory_address[2]),
    .write_data (memory_write_data[2]),
    .write_mask (memory_write_mask[2]),
    .read_data  (memory_read_data[2])
  );

  jd_sram_1024x64 #(
    .LAST_WORD (998)
  ) u_factor_bank_3 (
    .clk        (clk_memory[3]),
    .enable     (memory_enable[3]),
    .write      (memory_write[3]),
    .read       (memory_read[3]),
    .address    (memory_address[3]),
    .write_data (memory_write_data[3]),
    .write_mask (memory_write_mask[3]),
    .read_data  (memory_read_data[3])
  );

  jd_sram_1024x64 #(
    .LAST_WORD (1001)
  ) u_factor_bank_4 (
    .clk        (clk_memory[4]),
    .enable     (memory_enable[4]),
    .write      (memory_write[4]),
    .read       (memory_read[4]),
    .address    (memory_address[4]),
    .write_data (memory_write_data[4]),
    .write_mask (memory_write_mask[4]),
    .read_data  (memory_read_data[4])
  );

  jd_sram_512x64 u_vector_ram (
    .clk        (clk_memory[MEMORY_VECTOR]),
    .enable     (memory_enable[MEMORY_VECTOR]),
    .write      (memory_write[MEMORY_VECTOR]),
    .read       (memory_read[MEMORY_VECTOR]),
    .address    (memory_address[MEMORY_VECTOR][8:0]),
    .write_data (memory_write_data[MEMORY_VECTOR]),
    .write_mask (memory_write_mask[MEMORY_VECTOR]),
    .read_data  (memory_read_data[MEMORY_VECTOR])
  );

  jd_sram_256x64 u_response_ram (
    .clk        (clk_memory[MEMORY_RESPONSE]),
    .enable     (memory_enable[MEMORY_RESPONSE]),
    .write      (memory_write[MEMORY_RESPONSE]),
    .read       (memory_read[MEMORY_RESPONSE]),
    .address    (memory_address[MEMORY_RESPONSE][7:0]),
    .write_data (memory_write_data[MEMORY_RESPONSE]),
    .write_mask (memory_write_mask[MEMORY_RESPONSE]),
    .read_data  (memory_read_data[MEMORY_RESPONSE])
  );

  jd_sram_256x64 u_gram_ram (
    .clk        (clk_memory[MEMORY_GRAM]),
    .enable     (memory_enable[MEMORY_GRAM]),
    .write      (memory_write[MEMORY_GRAM]),
    .read       (memory_read[MEMORY_GRAM]),
    .address    (memory_address[MEMORY_GRAM][7:0]),
    .write_data (memory_write_data[MEMORY_GRAM]),
    .write_mask (memory_write_mask[MEMORY_GRAM]),
    .read_data  (memory_read_data[MEMORY_GRAM])
  );

  // OUTPUT FORMATTER
  jd_output_formatter u_output_formatter (
    .clk           (clk_formatter),
    .rst_n         (rst_core_n),
    .symbol_valid  (symbol_valid),
    .symbol_data   (symbol_data),
    .symbol_last   (symbol_last),
    .symbol_space  (symbol_space),
    .exponent      (exponent),
    .out_shift     (active_out_shift),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .last_transfer (last_transfer),
    .saturated     (symbol_saturated)
  );

endmodule
