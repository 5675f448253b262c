module jd_input_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic [63:0]       s_axis_tdata = '0;
  logic              s_axis_tvalid = 1'b0;
  logic              s_axis_tready;
  logic              s_axis_tlast = 1'b0;
  logic              config_valid = 1'b0;
  logic [4:0]        start_k = 5'd1;
  logic              solver_busy = 1'b0;
  logic              packet_first;
  logic              receiving;
  logic              response_we;
  logic [7:0]        response_addr;
  logic [63:0]       response_wdata;
  logic              vector_we;
  logic [8:0]        vector_addr;
  logic [63:0]       vector_wdata;
  logic [7:0][29:0]  variance;
  logic [4:0]        packet_k;
  logic              packet_done;
  logic              packet_error;

  jd_input_stream dut (.*);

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
  logic [63:0] random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  // SOURCE, SOLVER AND MODEL STATE
  logic [63:0] source_data [$];
  logic [63:0] response_memory [256];
  logic [63:0] vector_memory [512];
  logic [63:0] model_words [$];
  logic        source_last [$];
  logic [4:0]  source_k [$];        // nonzero on a packet's first word
  int          valid_percent = 100;
  int          busy_mode = 0;       // 0 with packet_done, 1 after it, 2 inside the packet
  int          busy_length = 10;
  int          busy_left = 0;
  int          spurious_percent = 0;
  bit          model_in_packet = 1'b0;
  bit          model_waiting = 1'b0;
  bit          busy_seen = 1'b0;
  bit          ended_last = 1'b0;
  int          model_count = 0;
  logic [4:0]  model_k = '0;
  bit          expect_done = 1'b0;
  bit          expect_error = 1'b0;
  bit          expect_receiving = 1'b0;
  bit          expect_tready = 1'b0;
  bit          expect_response = 1'b0;
  logic [7:0]  expect_response_address;
  logic [63:0] expect_response_data;
  bit          expect_vector = 1'b0;
  logic [8:0]  expect_vector_address;
  logic [63:0] expect_vector_data;
  bit          compare_packet = 1'b0;
  int          variance_due [2] = '{-1, -1};
  logic [63:0] variance_word [2];
  int          good_packets = 0;
  int          bad_packets = 0;
  int          transfers = 0;

  function automatic logic [31:0] tap(input logic [31:0] word);
    return {{4{word[27]}}, word[27:16], {4{word[11]}}, word[11:0]};
  endfunction

  task automatic compare_memories();
    int k;
    k = int'(model_k);
    for (int word = 0; word < 16 * k; word++) begin
      logic [63:0] want;
      want = {tap(model_words[word][63:32]), tap(model_words[word][31:0])};
      if (word % 16 == 15) begin
        check(response_memory[word][31:0] == want[31:0], $sformatf("response word %0d", word));
      end else begin
        check(response_memory[word] == want, $sformatf("response word %0d", word));
      end
    end
    for (int user = 0; user < 8; user++) begin
      logic [63:0] word;
      word = model_words[16 * k + user / 2];
      check(variance[user] == ((user % 2 == 1) ? word[61:32] : word[29:0]), $sformatf("variance %0d", user));
    end
    for (int entry = 0; entry < 22 * k; entry++) begin
      check(vector_memory[entry] == model_words[16 * k + 4 + entry], $sformatf("vector word %0d", entry));
    end
  endtask

  // One process checks the cycle that ends, then drives the next, to keep the order fixed.
  always @(posedge clk) begin
    bit transfer;
    bit good_end;
    bit waiting_next;
    bit in_packet_next;

    good_end = 1'b0;

    if (!rst_n) begin
      check(!s_axis_tready && !packet_done && !packet_error && !receiving && !response_we && !vector_we,
            "outputs low in reset");
      model_in_packet = 1'b0;
      model_waiting = 1'b0;
      ended_last = 1'b0;
      expect_done = 1'b0;
      expect_error = 1'b0;
      expect_receiving = 1'b0;
      expect_tready = 1'b0;
      expect_response = 1'b0;
      expect_vector = 1'b0;
      compare_packet = 1'b0;
      variance_due = '{-1, -1};
      busy_left = 0;
      solver_busy <= 1'b0;
    end else begin
      // Writes of the cycle that ends
      if (response_we) begin
        response_memory[response_addr] = response_wdata;
        check(int'(response_addr) < 16 * int'(model_k), "response address inside the layout");
      end
      if (vector_we) begin
        vector_memory[vector_addr] = vector_wdata;
        check(int'(vector_addr) < 22 * int'(model_k), "vector address inside the layout");
      end

      // Outputs against the last edge
      check(packet_done == expect_done, "packet_done");
      check(packet_error == expect_error, "packet_error");
      check(receiving == expect_receiving, "receiving");
      check(s_axis_tready == expect_tready, $sformatf("s_axis_tready is %0d", s_axis_tready));
      check(response_we == expect_response, "response_we");
      if (expect_response) begin
        check(response_addr == expect_response_address, "response_addr");
        check(response_wdata[31:0] == expect_response_data[31:0], "response_wdata tap 2w");
        check(response_wdata[63:32] == expect_response_data[63:32] || response_addr[3:0] == 4'hF,
              "response_wdata tap 2w+1");
      end
      check(vector_we == expect_vector, "vector_we");
      if (expect_vector) begin
        check(vector_addr == expect_vector_address && vector_wdata == expect_vector_data, "vector write");
      end
      if (model_in_packet) begin
        check(packet_k == model_k, "packet_k");
      end

      // A variance is in place from the second cycle after its word
      if (variance_due[1] >= 0) begin
        check(variance[2 * variance_due[1]] == variance_word[1][29:0]
              && variance[2 * variance_due[1] + 1] == variance_word[1][61:32], "variance two cycles after its word");
      end
      variance_due[1] = variance_due[0];
      variance_word[1] = variance_word[0];
      variance_due[0] = -1;
      if (compare_packet) begin
        compare_memories();
      end
      compare_packet = packet_done;

      // This cycle
      transfer = s_axis_tvalid && s_axis_tready;
      check(packet_first == (transfer && !model_in_packet), "packet_first");

      expect_done = 1'b0;
      expect_error = 1'b0;
      expect_response = 1'b0;
      expect_vector = 1'b0;
      expect_receiving = transfer || model_in_packet;
      in_packet_next = model_in_packet;

      if (transfer) begin
        int index;
        int k;
        transfers++;
        if (!model_in_packet) begin
          model_k = start_k;
          model_count = 0;
          model_words.delete();
        end
        k = int'(model_k);
        index = model_count;
        model_words.push_back(s_axis_tdata);
        model_count++;
        if (index < 16 * k) begin
          expect_response = 1'b1;
          expect_response_address = 8'(index);
          expect_response_data = {tap(s_axis_tdata[63:32]), tap(s_axis_tdata[31:0])};
        end else if (index < 16 * k + 4) begin
          variance_due[0] = index - 16 * k;
          variance_word[0] = s_axis_tdata;
        end else if (index < 38 * k + 4) begin
          expect_vector = 1'b1;
          expect_vector_address = 9'(index - 16 * k - 4);
          expect_vector_data = s_axis_tdata;
        end
        in_packet_next = !s_axis_tlast;
        if (s_axis_tlast) begin
          good_end = (model_count == 38 * k + 4);
          expect_done = good_end;
          expect_error = !good_end;
          if (good_end) begin
            good_packets++;
          end else begin
            bad_packets++;
          end
        end
      end

      // Ready is low from the cycle after a well-formed last word until solver_busy has risen and fallen.
      if (model_waiting) begin
        check(!s_axis_tready, "s_axis_tready low while the timeslot is solved");
      end
      waiting_next = good_end || (model_waiting && !(busy_seen && !solver_busy));
      busy_seen = good_end ? solver_busy : (busy_seen || solver_busy);
      expect_tready = config_valid && !good_end && !ended_last && (in_packet_next || !solver_busy);
      ended_last = good_end;
      model_waiting = waiting_next;
      model_in_packet = in_packet_next;

      // Solver: busy from the packet_done cycle, the cycle after, or inside the packet until past its end
      if (busy_left > 0) begin
        if (busy_mode == 2 && model_in_packet) begin
          busy_left = busy_length + 2;
        end else begin
          busy_left--;
        end
        solver_busy <= (busy_left > 0);
      end else if ((busy_mode == 0 && good_end) || (busy_mode == 1 && packet_done)
                   || (busy_mode == 2 && model_in_packet && model_count == 16 * int'(model_k) + 6)) begin
        solver_busy <= 1'b1;
        busy_left = busy_length;
      end else if (!model_in_packet && !model_waiting && random_range(1, 100) <= spurious_percent) begin
        solver_busy <= 1'b1;
        busy_left = 1;
      end else begin
        solver_busy <= 1'b0;
      end
    end

    // Source: a word keeps its place until taken, and start_k is scrambled except while a first word waits
    if (!s_axis_tvalid || s_axis_tready) begin
      if (source_data.size() > 0 && random_range(1, 100) <= valid_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_data.pop_front();
        s_axis_tlast <= source_last.pop_front();
        start_k <= (source_k[0] != 5'd0) ? source_k[0] : 5'(random_range(1, 16));
        void'(source_k.pop_front());
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {random(), random()};
        s_axis_tlast <= random_range(0, 1) == 1;
        start_k <= 5'(random_range(1, 16));
      end
    end else if (model_in_packet) begin
      start_k <= 5'(random_range(1, 16));
    end
  end

  // TEST STEPS
  task automatic queue_packet(input int k, input int length);
    for (int index = 0; index < length; index++) begin
      source_data.push_back({random(), random()});
      source_last.push_back(index == length - 1);
      source_k.push_back((index == 0) ? 5'(k) : 5'd0);
    end
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((source_data.size() > 0 || s_axis_tvalid || model_waiting || solver_busy) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    check(timeout < 100000, "source drained");
    repeat (2) @(posedge clk);
  endtask

  task automatic send(input int k, input int length);
    int good_before;
    int bad_before;
    good_before = good_packets;
    bad_before = bad_packets;
    queue_packet(k, length);
    wait_drained();
    if (length == 38 * k + 4) begin
      check(good_packets == good_before + 1, $sformatf("packet K %0d length %0d accepted", k, length));
    end else begin
      check(bad_packets == bad_before + 1, $sformatf("packet K %0d length %0d dropped", k, length));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    int k;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed);
    end

    // The reset falls after time zero, so the asynchronous reset acts on random start values.
    #1 rst_n = 1'b0;

    // Held off while the configuration is invalid
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    queue_packet(3, 38 * 3 + 4);
    repeat (50) @(posedge clk);
    check(transfers == 0, "no transfer while the configuration is invalid");

    // First word in the first cycle of s_axis_tready
    #1 config_valid = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1 check(s_axis_tready, "s_axis_tready one cycle after config_valid");
    @(posedge clk);
    check(transfers == 1, "first word taken in the first ready cycle");
    wait_drained();
    check(good_packets == 1, "first packet accepted");

    // Every K, full rate, each way of raising solver_busy
    for (k = 1; k <= 16; k++) begin
      busy_mode = k % 3;
      busy_length = random_range(1, 40);
      send(k, 38 * k + 4);
    end

    // Short and long packets
    for (int round = 0; round < 3; round++) begin
      k = random_range(1, 16);
      send(k, 1);
      send(k, 2);
      send(k, 16 * k);
      send(k, 16 * k + 4);
      send(k, 38 * k + 3);
      send(k, random_range(1, 38 * k + 3));
      send(k, 38 * k + 5);
      send(k, 38 * k + 4 + random_range(2, 100));
    end
    send(16, 38 * 16 + 4 + 600);

    // Dropped packets back to back with good ones
    valid_percent = 100;
    for (int round = 0; round < 10; round++) begin
      k = random_range(1, 16);
      queue_packet(k, random_range(1, 38 * k + 10));
      queue_packet(k, 38 * k + 4);
    end
    wait_drained();

    // Gaps, backpressure from a busy solver, idle solver pulses
    for (int round = 0; round < 60; round++) begin
      valid_percent = random_range(20, 100);
      busy_mode = random_range(0, 2);
      busy_length = random_range(1, 60);
      spurious_percent = random_range(0, 20);
      k = random_range(1, 16);
      case (random_range(0, 3))
        0: send(k, random_range(1, 38 * k + 3));
        1: send(k, 38 * k + 4 + random_range(1, 30));
        default: send(k, 38 * k + 4);
      endcase
    end
    spurious_percent = 0;

    // First word after a long idle period
    valid_percent = 100;
    repeat (500) @(posedge clk);
    send(7, 38 * 7 + 4);

    // Reset in mid-packet, then configuration invalid until the next apply
    queue_packet(9, 38 * 9 + 4);
    repeat (150) @(posedge clk);
    #1 rst_n = 1'b0;
    config_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    source_data.delete();
    source_last.delete();
    source_k.delete();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    queue_packet(5, 38 * 5 + 4);
    repeat (30) @(posedge clk);
    check(transfers != 0 && !s_axis_tready, "s_axis_tready low after reset until an apply");
    #1 config_valid = 1'b1;
    wait_drained();

    // Reset in the cycle of packet_error, then of packet_done
    for (int round = 0; round < 2; round++) begin
      queue_packet(4, (round == 0) ? 7 : 38 * 4 + 4);
      do begin
        @(posedge clk);
        #1;
      end while (!(round == 0 ? packet_error : packet_done));
      rst_n = 1'b0;
      config_valid = 1'b0;
      #1 check(!packet_error && !packet_done && !receiving && !s_axis_tready, "pulses cleared by the reset");
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      config_valid = 1'b1;
      wait_drained();
    end
    send(11, 38 * 11 + 4);

    check(good_packets > 40 && bad_packets > 30, $sformatf("%0d good and %0d dropped packets", good_packets, bad_packets));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    while (running && $time < 50ms) begin
      #1us;
    end
    if (running) begin
      $display("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
  end

endmodule
