module jd_output_formatter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        symbol_valid;
  logic [31:0] symbol_data;
  logic        symbol_last;
  logic        symbol_space;
  logic [4:0]  exponent = '0;
  logic [4:0]  out_shift = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        last_transfer;
  logic [1:0]  saturated;

  jd_output_formatter dut (.*);

  // The run ends when the clock stops, so the summary stays the last line.
  bit running = 1'b1;

  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // RANDOM
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  // REFERENCE
  // sat(shift(v, a), 16) as the specification defines it
  function automatic logic [15:0] reference(input logic signed [15:0] value, input int amount, output bit clamp);
    longint wide;
    longint magnitude;
    if (amount >= 0) begin
      wide = longint'(value) * (64'sd1 <<< amount);
    end else begin
      magnitude = (value < 0) ? -longint'(value) : longint'(value);
      magnitude = (magnitude + (64'sd1 <<< (-amount - 1))) >>> (-amount);
      wide = (value < 0) ? -magnitude : magnitude;
    end
    clamp = (wide > 32767) || (wide < -32768);
    if (wide > 32767) begin
      wide = 32767;
    end
    if (wide < -32768) begin
      wide = -32768;
    end
    return wide[15:0];
  endfunction

  // SEQUENCER MODEL
  // A read decided on symbol_space in cycle c arrives in cycle c + latency.
  logic [31:0] source_data [$];
  logic [31:0] expected_data [$];
  logic        expected_last [$];
  int          latency = 3;
  int          issue_percent = 100;
  int          ready_percent = 100;
  int          expected_clamps = 0;
  int          counted_clamps = 0;
  int          last_transfers = 0;
  logic [3:1]  delay_valid = '0;
  logic [31:0] delay_data [3:1];
  logic [3:1]  delay_last = '0;

  always @(posedge clk) begin
    logic issue;
    issue = rst_n && symbol_space && (source_data.size() > 0) && (random_range(1, 100) <= issue_percent);
    delay_valid[1] <= issue;
    delay_last[1] <= issue && (source_data.size() == 1);
    if (issue) begin
      delay_data[1] <= source_data.pop_front();
    end
    delay_valid[3:2] <= delay_valid[2:1];
    delay_last[3:2] <= delay_last[2:1];
    delay_data[2] <= delay_data[1];
    delay_data[3] <= delay_data[2];
  end

  assign symbol_valid = delay_valid[latency] && rst_n;
  assign symbol_data = delay_data[latency];
  assign symbol_last = delay_last[latency];

  // OUTPUT CHECKS
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  int          transfers = 0;
  int          first_transfer_cycle;
  int          last_transfer_cycle;
  int          cycle = 0;
  logic        expect_last_transfer = 1'b0;

  // Counters are blocking, because the test steps clear them.
  always @(posedge clk) begin
    cycle++;
    m_axis_tready <= (random_range(1, 100) <= ready_percent);

    if (rst_n) begin
      counted_clamps += int'(saturated[0]) + int'(saturated[1]);

      check(last_transfer == expect_last_transfer, "last_transfer one cycle after the tlast transfer");
      expect_last_transfer <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      if (last_transfer) begin
        last_transfers++;
      end

      // AXI4-Stream holds data while stalled
      if (held_valid) begin
        check(m_axis_tvalid, "tvalid held while stalled");
        check(m_axis_tdata == held_data && m_axis_tlast == held_last, "tdata and tlast held while stalled");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        if (expected_data.size() == 0) begin
          check(1'b0, "transfer with nothing expected");
        end else begin
          logic [31:0] want;
          logic        want_last;
          want = expected_data.pop_front();
          want_last = expected_last.pop_front();
          check(m_axis_tdata == want, $sformatf("symbol %0d got %h want %h (out_shift %0d exponent %0d)",
                                                transfers, m_axis_tdata, want, out_shift, exponent));
          check(m_axis_tlast == want_last, $sformatf("tlast of symbol %0d", transfers));
        end
        if (transfers == 0) begin
          first_transfer_cycle = cycle;
        end
        last_transfer_cycle = cycle;
        transfers++;
      end
    end else begin
      held_valid <= 1'b0;
      expect_last_transfer <= 1'b0;
    end
  end

  // TEST STEPS
  task automatic push_symbol(input logic [15:0] real_part, input logic [15:0] imaginary_part, input int amount);
    bit clamp_real;
    bit clamp_imaginary;
    logic [15:0] out_real;
    logic [15:0] out_imaginary;
    out_real = reference(real_part, amount, clamp_real);
    out_imaginary = reference(imaginary_part, amount, clamp_imaginary);
    source_data.push_back({imaginary_part, real_part});
    expected_data.push_back({out_imaginary, out_real});
    expected_last.push_back(1'b0);
    expected_clamps += int'(clamp_real) + int'(clamp_imaginary);
  endtask

  // Every tie at the rounding point, both signs, and the ends of the range
  task automatic push_timeslot(input int amount, input int count);
    int shift;
    logic [15:0] value;
    push_symbol(16'h7FFF, 16'h8000, amount);
    push_symbol(16'h8001, 16'h0000, amount);
    push_symbol(16'h0001, 16'hFFFF, amount);
    push_symbol(16'h3FFF, 16'hC000, amount);
    push_symbol(16'h4000, 16'hBFFF, amount);
    if (amount < 0) begin
      shift = -amount;
      for (int multiple = 0; multiple < 6; multiple++) begin
        value = 16'((multiple << shift) + (1 << (shift - 1)));
        push_symbol(value, -value, amount);
        push_symbol(value + 16'd1, value - 16'd1, amount);
        push_symbol(-value + 16'd1, -value - 16'd1, amount);
      end
    end else begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        value = 16'(1 << bit_index);
        push_symbol(value, -value, amount);
        push_symbol(value - 16'd1, -value + 16'd1, amount);
      end
    end
    for (int index = 0; index < count; index++) begin
      logic [31:0] word;
      word = random();
      if (random_range(0, 3) == 0) begin
        word = word >>> random_range(0, 15);
      end
      push_symbol(word[15:0], word[31:16], amount);
    end
    expected_last[expected_last.size()-1] = 1'b1;
  endtask

  task automatic run_timeslot(input int amount);
    int timeout;
    int transfers_before;
    int wanted;
    if (amount >= 0) begin
      exponent = 5'(random_range(0, (31 - amount < 18) ? 31 - amount : 18));
    end else begin
      exponent = 5'(random_range(-amount, 18));
    end
    out_shift = 5'(amount + int'(exponent));
    transfers_before = last_transfers;
    expected_clamps = 0;
    counted_clamps = 0;
    transfers = 0;
    repeat (2) @(posedge clk);
    push_timeslot(amount, random_range(20, 60));
    wanted = expected_data.size();
    timeout = 0;
    while ((expected_data.size() > 0 || source_data.size() > 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    check(timeout < 20000, $sformatf("timeslot at shift %0d finished", amount));
    check(last_transfers == transfers_before + 1, $sformatf("one last_transfer at shift %0d", amount));
    check(counted_clamps == expected_clamps, $sformatf("clamp count %0d want %0d at shift %0d",
                                                       counted_clamps, expected_clamps, amount));
    check(transfers == wanted, "symbol count");
  endtask

  // MAIN
  initial begin
    int seed;
    int sustained;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end

    // The reset falls after time zero, so the asynchronous reset acts on random start values.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Every shift at full rate
    latency = 3;
    ready_percent = 100;
    for (int amount = -18; amount <= 31; amount++) begin
      run_timeslot(amount);
    end

    // Sustained rate
    latency = 3;
    exponent = 5'd4;
    out_shift = 5'd6;
    repeat (2) @(posedge clk);
    transfers = 0;
    for (int index = 0; index < 704; index++) begin
      push_symbol(16'(random()), 16'(random()), 2);
    end
    expected_last[expected_last.size()-1] = 1'b1;
    while (expected_data.size() > 0) begin
      @(posedge clk);
    end
    @(posedge clk);
    sustained = last_transfer_cycle - first_transfer_cycle + 1;
    check(sustained == 704, $sformatf("704 symbols in %0d cycles with tready high", sustained));

    // Random backpressure, both read latencies
    for (int round = 0; round < 100; round++) begin
      latency = random_range(2, 3);
      ready_percent = random_range(5, 95);
      issue_percent = random_range(30, 100);
      run_timeslot(random_range(-18, 31));
    end

    // Reset while stalled, in the cycle of a saturation flag
    ready_percent = 0;
    issue_percent = 100;
    exponent = 5'd0;
    out_shift = 5'd31;
    repeat (2) @(posedge clk);
    push_timeslot(31, 30);
    do begin
      @(posedge clk);
      #1;
    end while (saturated == 2'b00);
    rst_n = 1'b0;
    #1 check(!m_axis_tvalid && !last_transfer && saturated == 2'b00 && symbol_space, "outputs cleared in reset");
    source_data.delete();
    expected_data.delete();
    expected_last.delete();
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;
    ready_percent = 100;
    run_timeslot(-5);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    while (running && $time < 20ms) begin
      #1us;
    end
    if (running) begin
      $display("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
  end

endmodule
