module core_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  // both resets fall after time zero, so that every reset flop sees the edge
  initial begin
    #1;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
  end
  bit   running = 1'b1;

  always #5 clk = running ? ~clk : clk;
  always #10 clk_cfg = running ? ~clk_cfg : clk_cfg;

  // DUT
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  scan_out;

  jd_solver #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CASE FILES
  logic [31:0] meta [0:15];
  logic [63:0] packet [0:1023];
  logic [31:0] expected [0:1023];
  string       name;
  int          errors = 0;
  bit          trace = 1'b0;

  // REGISTER PORT
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do begin
      @(posedge clk_cfg);
    end while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    @(posedge clk_cfg);
  endtask

  // CYCLE COUNT AND TRACE
  longint cycle = 0;
  longint first_word_cycle = -1;
  longint last_input = -1;
  longint last_output = -1;
  int     outputs = 0;
  logic [2:0] phase_seen = '0;
  longint     phase_start [6];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      last_input <= cycle;
    end
    if (dut.u_sequencer.phase != phase_seen) begin
      phase_seen <= dut.u_sequencer.phase;
      phase_start[dut.u_sequencer.phase] = cycle - last_input;
      if (last_input >= 0 || dut.u_sequencer.phase == 3'd2) begin
        $display("PHASE %0d at %0d", dut.u_sequencer.phase, cycle - last_input);
      end else begin
        $display("PHASE %0d at %0d before the last word", dut.u_sequencer.phase, cycle);
      end
    end
    if (trace) begin
      for (int memory = 0; memory < 8; memory++) begin
        if (dut.memory_enable[memory] && dut.u_sequencer.phase >= 3'd2) begin
          $display("TRACE M %0d %0d %0d %0d %016x %016x", cycle - last_input_view(), memory, dut.memory_write[memory],
                   dut.memory_address[memory], dut.memory_write[memory] ? dut.memory_write_data[memory] : 64'd0,
                   dut.memory_write[memory] ? dut.memory_write_mask[memory] : 64'd0);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.result_valid[lane]) begin
          $display("TRACE R %0d %0d %07x %08x %0d", cycle - last_input_view(), lane, dut.result_tag[lane], dut.result[lane],
                   dut.result_saturated[lane]);
        end
        if (dut.stage_op[lane].valid) begin
          $display("TRACE %0d %0d %07x %0d%0d%0d", cycle - last_input_view(), lane, dut.stage_op[lane].tag,
                   dut.stage_op[lane].scale, dut.stage_op[lane].first, dut.stage_op[lane].last);
        end
      end
    end
  end

  // traces before the last word are numbered from the expected last word
  function automatic longint last_input_view();
    if (first_word_cycle < 0) begin
      return last_input;
    end
    return longint'(first_word_cycle) + longint'(meta[4]) - 1;
  endfunction

  // +debug prints the factorization dispatch in its first cycles
  always @(posedge clk) begin
    if ($test$plusargs("debug") && dut.u_factor_control.running && cycle - last_input_view() < 90) begin
      $display("DEBUG %0d low %0d free %b staged %b next %b current %b dispatch %b %b %0d busy %b cand %h",
               cycle - last_input_view(), dut.u_factor_control.low, dut.u_factor_control.free_view,
               dut.u_factor_control.staged_valid, dut.u_factor_control.next_valid, dut.u_factor_control.current_valid,
               dut.u_factor_control.dispatch_valid, dut.u_factor_control.dispatch_lane, dut.u_factor_control.dispatch_offset,
               dut.u_factor_control.busy_banks, dut.u_factor_control.candidate);
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && rst_n) begin
      if (outputs >= int'(meta[5])) begin
        $display("ERROR output %0d beyond the %0d expected", outputs, meta[5]);
        errors++;
      end else begin
        if (m_axis_tdata !== expected[outputs]) begin
          if (errors < 20) begin
            $display("ERROR output %0d: %08x expected %08x", outputs, m_axis_tdata, expected[outputs]);
          end
          errors++;
        end
        if (m_axis_tlast !== (outputs == int'(meta[5]) - 1)) begin
          $display("ERROR tlast at output %0d", outputs);
          errors++;
        end
      end
      outputs <= outputs + 1;
      last_output <= cycle;
    end
  end

  // HIGHEST WORD WRITTEN IN EACH FACTOR BANK, FROM FACTORIZATION ON
  int highest [5] = '{-1, -1, -1, -1, -1};

  always @(posedge clk) begin
    for (int bank = 0; bank < 5; bank++) begin
      if (dut.memory_enable[bank] && dut.memory_write[bank] && dut.u_sequencer.phase >= 3'd2) begin
        if (int'(dut.memory_address[bank]) > highest[bank]) begin
          highest[bank] <= int'(dut.memory_address[bank]);
        end
      end
    end
  end

  // BACKPRESSURE
  // +stall holds m_axis_tready low in about one cycle of three.
  bit stall = 1'b0;

  always @(negedge clk) begin
    if (stall) begin
      m_axis_tready <= ($urandom_range(0, 2) != 0);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // STIMULUS
  int words;

  task automatic configure();
    logic [31:0] value;
    access(1'b1, 8'h00, {19'd0, meta[1][4:0], 3'd0, meta[0][4:0]}, value);
    access(1'b1, 8'h04, meta[2], value);
    access(1'b1, 8'h08, meta[3], value);
    access(1'b1, 8'h0C, 32'd1, value);
  endtask

  // one packet, one word a cycle, driven at the falling edge; length words
  task automatic send(input int length);
    @(negedge clk);
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    first_word_cycle = cycle;
    for (int word = 0; word < length; word++) begin
      s_axis_tdata <= packet[word];
      s_axis_tvalid <= 1'b1;
      s_axis_tlast <= (word == length - 1);
      @(negedge clk);
      if (!s_axis_tready && word != length - 1) begin
        $display("ERROR s_axis_tready fell inside the packet");
        errors++;
        break;
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic receive();
    longint timeout;
    timeout = 400000;
    while (outputs < int'(meta[5]) && timeout > 0) begin
      @(posedge clk);
      timeout--;
    end
    if (timeout == 0) begin
      $display("ERROR timeout with %0d of %0d outputs", outputs, meta[5]);
      errors++;
    end
    @(posedge clk);
    outputs <= 0;
    $display("FIGURE timeslot_cycles %0d", last_output - last_input);
    $display("PHASES %0d %0d %0d %0d %0d", phase_start[2], phase_start[3], phase_start[4], phase_start[5], last_output - last_input);
  endtask

  task automatic check_status();
    logic [31:0] value;
    repeat (40) @(posedge clk_cfg);
    access(1'b0, 8'h1C, 32'd0, value);
    if (value[4:0] !== meta[6][4:0]) begin
      $display("ERROR exponent %0d expected %0d", value[4:0], meta[6]);
      errors++;
    end
    access(1'b0, 8'h24, 32'd0, value);
    if (value[15:0] !== meta[7][15:0]) begin
      $display("ERROR raised %0d expected %0d", value[15:0], meta[7]);
      errors++;
    end
    access(1'b0, 8'h28, 32'd0, value);
    if (value[15:0] !== meta[8][15:0]) begin
      $display("ERROR saturations %0d expected %0d", value[15:0], meta[8]);
      errors++;
    end
    access(1'b0, 8'h20, 32'd0, value);
    if (value[15:0] !== 16'(last_output - last_input)) begin
      $display("ERROR CYCLES register %0d, counted %0d", value[15:0], last_output - last_input);
      errors++;
    end
  endtask

  // +repeat=N sends the timeslot N times, +short first sends a packet one
  // word short, which is dropped, and +reset pulses rst_n during the first
  // timeslot's factorization and then starts again.
  initial begin
    int times;

    if (!$value$plusargs("case=%s", name)) begin
      name = "k16_a";
    end
    if (!$value$plusargs("repeat=%d", times)) begin
      times = 1;
    end
    trace = $test$plusargs("trace");
    stall = $test$plusargs("stall");
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    $readmemh({"tests/cases/", name, ".in.hex"}, packet);
    $readmemh({"tests/cases/", name, ".out.hex"}, expected);
    words = int'(meta[4]);

    repeat (4) @(posedge clk_cfg);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    configure();

    if ($test$plusargs("short")) begin
      send(words - 1);
      repeat (20) @(posedge clk);
      if (dut.u_sequencer.phase != 3'd0) begin
        $display("ERROR the short packet left the sequencer busy");
        errors++;
      end
    end

    if ($test$plusargs("reset")) begin
      send(words);
      while (dut.u_sequencer.phase != 3'd2) begin
        @(posedge clk);
      end
      repeat (5000) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(posedge clk_cfg);
      rst_n = 1'b1;
      repeat (4) @(posedge clk_cfg);
      if (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0) begin
        $display("ERROR the streams are not idle after rst_n");
        errors++;
      end
      configure();
    end

    for (int time_index = 0; time_index < times; time_index++) begin
      send(words);
      receive();
      check_status();
    end

    // +then=NAME runs a second case after the first, under its own configuration
    if ($value$plusargs("then=%s", name)) begin
      $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
      $readmemh({"tests/cases/", name, ".in.hex"}, packet);
      $readmemh({"tests/cases/", name, ".out.hex"}, expected);
      words = int'(meta[4]);
      highest = '{-1, -1, -1, -1, -1};
      configure();
      send(words);
      receive();
      check_status();
    end

    for (int bank = 0; bank < 5; bank++) begin
      if (highest[bank] != int'(meta[9 + bank])) begin
        $display("ERROR bank %0d highest word %0d expected %0d", bank, highest[bank], meta[9 + bank]);
        errors++;
      end
    end

    running = 1'b0;
    if (errors == 0) begin
      $display("CORE PASS %s LANES %0d", name, LANES);
    end else begin
      $display("CORE FAIL %s LANES %0d with %0d errors", name, LANES, errors);
    end
    $finish;
  end

endmodule
