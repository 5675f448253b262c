  // RUN reset_compute

  // A request raised in the middle of a reset pulse and held through it. The
  // clk_cfg end leaves reset two clk_cfg edges after the release, so the
  // request is first seen at the third edge and cfg_ack follows that edge.
  localparam int HELD_REQUEST_EDGE = 3;

  task automatic check_held_request(input bit compute, input bit write, input logic [7:0] address,
                                    input logic [31:0] data, input string what);
    logic [31:0] value;
    int edges;
    int first_ack;
    wait_clear_instant(cfg_period_ns);
    fork
      begin
        if (compute)
          pulse_compute_reset();
        else
          pulse_config_reset(1'b0);
      end
      begin
        #(RESET_LENGTH_NS / 2.0);
        register_access(write, address, data, value, $realtime, 1'b0);
      end
      begin
        #(RESET_LENGTH_NS);
        first_ack = -1;
        for (edges = 1; edges <= HELD_REQUEST_EDGE + 2; edges++) begin
          @(posedge clk_cfg);
          @(negedge clk_cfg);
          if (cfg_ack && first_ack < 0)
            first_ack = edges;
        end
      end
    join
    check_equal(first_ack, HELD_REQUEST_EDGE, $sformatf("%s: clk_cfg edge after the release that cfg_ack follows", what));
    if (!write)
      check_equal(value, expected_register(address), $sformatf("%s: read data", what));
  endtask

  // rst_n alone, the state it must leave, then the next set and a timeslot
  task automatic after_compute_reset(input int slot, input string what);
    logic [31:0] status;

    // register request in the first clk_cfg cycle after the release
    register_access(1'b0, ADDRESS_STATUS, 32'h0, status, $realtime);
    check_registers({what, ", after rst_n"});
    check(!s_axis_tready, {what, ": s_axis_tready low until an APPLY"});
    expect_no_output(what);
    run_case(slot, what);
  endtask

  task automatic run_reset_compute();
    int slot_five;
    int slot_one;
    bit accepted;
    longint input_edge;
    longint cycles;
    int words;
    real apply_edge;
    logic [31:0] value;

    load_case("k5", slot_five);
    load_case("k1", slot_one);
    start_up();

    // status to clear: a timeslot, a dropped packet and a refused K
    run_case(slot_five, "reset_compute, before the resets");
    send_packet(slot_five, 1, 0, EXPECT_DROP, accepted, input_edge);
    write_register(ADDRESS_CONFIG, 32'h0);
    check_registers("reset_compute, before the resets");

    // during a packet, then APPLY and first word in the first cycle after the release
    words = random_between(1, case_words(slot_five) - 2);
    fork
      send_packet(slot_five, case_words(slot_five), 20, EXPECT_ACCEPT, accepted, input_edge);
      begin
        wait (words_sent >= words);
        wait_clear_instant(clk_period_ns);
        pulse_compute_reset();
      end
    join
    $display("reset_compute: rst_n after %0d packet words", words_sent);
    fork
      begin
        write_register_at(ADDRESS_APPLY, 32'h1, $realtime);
        wait_apply_taken("reset_compute: APPLY in the first cycle after rst_n");
        wait_cfg(CROSSING_CYCLES);
        read_register(ADDRESS_STATUS, value);
        check((value & STATUS_VALID) != 0, "reset_compute: configuration valid after the APPLY in the first cycle after rst_n");
      end
      send_packet(slot_five, case_words(slot_five), 0, EXPECT_ACCEPT, accepted, input_edge, $realtime);
    join
    finish_timeslot(slot_five, input_edge, cycles);
    check_registers("reset_compute, after the packet that waited through rst_n");

    // during the solve
    send_case(slot_five, input_edge);
    wait_clk(random_between(2, 40));
    wait_clear_instant(clk_period_ns);
    pulse_compute_reset();
    expect_abandoned(slot_five, "reset_compute, rst_n during the solve");
    after_compute_reset(slot_five, "reset_compute, rst_n during the solve");

    // during the output, with backpressure
    words = random_between(1, case_symbols(slot_five) - 2);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_case(slot_five, input_edge);
    while (received_data.size() < words && timeslots_outstanding() > 0)
      @(negedge clk);
    wait_clear_instant(clk_period_ns);
    pulse_compute_reset();
    ready_mode = READY_ALWAYS;
    expect_abandoned(slot_five, "reset_compute, rst_n during the output");
    after_compute_reset(slot_one, "reset_compute, rst_n during the output");

    // APPLY held through rst_n, acknowledged at the exact edge
    for (int round = 0; round < 2; round++) begin
      check_held_request(1'b1, 1'b1, ADDRESS_APPLY, 32'h1, "reset_compute: APPLY held through rst_n");
      wait_apply_taken("reset_compute: APPLY held through rst_n");
      check_registers("reset_compute, after an APPLY held through rst_n");
    end
    run_case(slot_one, "reset_compute, after an APPLY held through rst_n");

    // in each clk cycle of an apply handshake
    for (int offset = 0; offset < 14; offset++) begin
      apply_edge = next_cfg_rise($realtime + 100.0);
      fork
        write_register_at(ADDRESS_APPLY, 32'h1, apply_edge - cfg_period_ns / 2.0);
        begin
          wait_until(apply_edge + offset * clk_period_ns);
          wait_clear_instant(clk_period_ns);
          pulse_compute_reset();
        end
      join
      wait_apply_taken($sformatf("reset_compute: apply cut by rst_n %0d cycles after it", offset));
      config_valid = 1'b0;
      check_registers($sformatf("reset_compute, rst_n %0d cycles into an apply", offset));
      run_case(slot_one, $sformatf("reset_compute, after rst_n %0d cycles into an apply", offset));
    end
  endtask

  // RUN reset_config

  task automatic run_reset_config();
    int slot_five;
    int slot_two;
    int slot_one;
    bit accepted;
    longint input_edge;
    longint cycles;
    int words;
    logic [31:0] value;
    real apply_edge;
    real predicted_end;
    longint solve_cycles;
    bit used_new [14];
    int changes;
    int ended_before;

    load_case("k5", slot_five);
    load_case("k2", slot_two);
    load_case("k1", slot_one);
    start_up();
    run_case(slot_five, "reset_config, before the resets");

    // during a packet, with flags set and other shadows written
    write_register(ADDRESS_CONFIG, 32'h0);
    write_register(ADDRESS_APPLY, 32'h1);
    write_register(ADDRESS_APPLY, 32'h1);
    sticky_errors[1] = 1'b1;
    wait_apply_taken("reset_config: double apply before the reset");
    write_register(ADDRESS_CONFIG, case_config(slot_two));
    write_register(ADDRESS_USER_MAP0, meta_word[slot_two][META_USER_MAP0]);
    check_registers("reset_config, flags and shadows before rst_cfg_n");
    words = random_between(1, case_words(slot_five) - 2);
    fork
      send_packet(slot_five, case_words(slot_five), 20, EXPECT_ACCEPT, accepted, input_edge);
      begin
        wait (words_sent >= words);
        wait_clear_instant(clk_period_ns);
        pulse_config_reset(1'b0);
        register_access(1'b0, ADDRESS_CONFIG, 32'h0, value, $realtime, 1'b0);
        check_equal(value, CONFIG_RESET, "reset_config: CONFIG read in the first cycle after rst_cfg_n");
      end
    join
    finish_timeslot(slot_five, input_edge, cycles);
    wait_cfg(4);
    check_registers("reset_config, rst_cfg_n during a packet");
    run_again(slot_five, "reset_config, active set kept through rst_cfg_n");

    // during the solve, with a write request held through the reset
    send_case(slot_five, input_edge);
    wait_clk(random_between(2, 40));
    wait_clear_instant(clk_period_ns);
    fork
      pulse_config_reset(1'b0);
      begin
        #(RESET_LENGTH_NS / 2.0);
        register_access(1'b1, ADDRESS_CONFIG, case_config(slot_two), value, $realtime, 1'b0);
      end
    join
    finish_timeslot(slot_five, input_edge, cycles);
    check_registers("reset_config, rst_cfg_n during the solve, write held through it");

    // during the output, with backpressure
    words = random_between(1, case_symbols(slot_five) - 2);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_case(slot_five, input_edge);
    while (received_data.size() < words && timeslots_outstanding() > 0)
      @(negedge clk);
    wait_clear_instant(clk_period_ns);
    pulse_config_reset(1'b0);
    finish_timeslot(slot_five, input_edge, cycles);
    ready_mode = READY_ALWAYS;
    check_registers("reset_config, rst_cfg_n during the output");

    // In each clk cycle of an apply handshake. The old set is k2's and the new
    // one k1's, so a k1 packet shows which set the clk side holds, and a
    // cleared or default set drops both packets.
    for (int offset = 0; offset < 14; offset++) begin
      apply_case(slot_two);
      write_register(ADDRESS_CONFIG, case_config(slot_one));
      write_register(ADDRESS_USER_MAP0, meta_word[slot_one][META_USER_MAP0]);
      write_register(ADDRESS_USER_MAP1, meta_word[slot_one][META_USER_MAP1]);
      apply_edge = next_cfg_rise($realtime + 100.0);
      fork
        register_access(1'b1, ADDRESS_APPLY, 32'h1, value, apply_edge - cfg_period_ns / 2.0, 1'b0);
        begin
          wait_until(apply_edge + offset * clk_period_ns);
          wait_clear_instant(clk_period_ns);
          pulse_config_reset(1'b1);
        end
      join
      send_packet(slot_one, case_words(slot_one), 0, EXPECT_UNKNOWN, accepted, input_edge);
      used_new[offset] = accepted;
      if (accepted) begin
        finish_timeslot(slot_one, input_edge, cycles);
      end else begin
        send_case(slot_two, input_edge);
        finish_timeslot(slot_two, input_edge, cycles);
      end
      $display("reset_config: rst_cfg_n %0d cycles into an apply: %s set used", offset,
               accepted ? "new" : "old");
      wait_cfg(4);
      check_registers($sformatf("reset_config, rst_cfg_n %0d cycles into an apply", offset));
    end
    changes = 0;
    for (int offset = 1; offset < 14; offset++) begin
      if (used_new[offset] != used_new[offset - 1])
        changes++;
    end
    check(used_new[13] && changes <= 1, "reset_config: later resets keep the new set, with one change");

    // requests held through rst_cfg_n, acknowledged at the exact edge
    check_held_request(1'b0, 1'b0, ADDRESS_ID, 32'h0, "reset_config: ID read held through rst_cfg_n");
    check_held_request(1'b0, 1'b1, ADDRESS_CONFIG, case_config(slot_two),
                       "reset_config: CONFIG write held through rst_cfg_n");
    check_held_request(1'b0, 1'b0, ADDRESS_CONFIG, 32'h0, "reset_config: CONFIG read held through rst_cfg_n");
    check_registers("reset_config, after requests held through rst_cfg_n");

    // in each clk_cfg cycle of the status crossing at the end of a timeslot
    apply_case(slot_one);
    send_case(slot_one, input_edge);
    finish_timeslot(slot_one, input_edge, solve_cycles);
    for (int offset = -4; offset < 20; offset++) begin
      ended_before = packets_ended;
      fork
        begin
          send_case(slot_one, input_edge);
          finish_timeslot(slot_one, input_edge, cycles);
        end
        begin
          wait (packets_ended > ended_before);
          predicted_end = last_word_ns + solve_cycles * clk_period_ns;
          wait_until(predicted_end + offset * cfg_period_ns);
          wait_clear_instant(clk_period_ns);
          pulse_config_reset(1'b1);
          register_access(1'b0, ADDRESS_TIMESLOTS, 32'h0, value, $realtime, 1'b0);
        end
      join
      check_equal(cycles, solve_cycles, "reset_config: same cycles for the same timeslot");
      wait_cfg(4);
      check_registers($sformatf("reset_config, rst_cfg_n %0d clk_cfg cycles from a timeslot's end", offset));
    end
  endtask

  // RUN reset_both

  task automatic random_stream_traffic(input int slot);
    bit accepted;
    longint input_edge;
    longint cycles;
    int length;
    while (!traffic_stop) begin
      if (random_below(100) < 70)
        length = case_words(slot);
      else
        length = random_between(1, 2 * case_words(slot));
      send_packet(slot, length, random_below(40),
                  length == case_words(slot) ? EXPECT_ACCEPT : EXPECT_DROP, accepted, input_edge);
      if (accepted && !traffic_stop)
        finish_timeslot(slot, input_edge, cycles);
      else
        @(negedge clk);
    end
  endtask

  task automatic random_register_traffic(input int slot);
    logic [7:0] address;
    logic [31:0] value;
    int choice;
    while (!traffic_stop) begin
      choice = random_below(10);
      if (choice < 4) begin
        address = random_word();
        read_register(address, value);
        if (!traffic_stop && (address > ADDRESS_ID || address[1:0] != 2'b00))
          check_equal(value, 32'h0, $sformatf("reset_both: unmapped 0x%02h during traffic", address));
      end else if (choice < 6) begin
        write_register(random_below(3) * 4, random_word());
      end else if (choice < 7) begin
        write_register(ADDRESS_ERRORS, random_word());
      end else if (choice < 8) begin
        write_register(ADDRESS_CONFIG, 32'h0000_0D00 | (random_below(2) * 17));
      end else begin
        write_register(ADDRESS_CONFIG, case_config(slot));
        if (!traffic_stop)
          write_register(ADDRESS_USER_MAP0, meta_word[slot][META_USER_MAP0]);
        if (!traffic_stop)
          write_register(ADDRESS_USER_MAP1, meta_word[slot][META_USER_MAP1]);
        if (!traffic_stop)
          write_register(ADDRESS_APPLY, 32'h1);
        if (!traffic_stop)
          wait_apply_taken("reset_both: apply during traffic");
      end
      if (!traffic_stop)
        wait_cfg(random_below(8));
    end
  endtask

  task automatic run_reset_both();
    string names [3];
    int slot [3];
    int chosen;
    logic [31:0] value;

    names = '{"k1", "k2", "k5"};
    for (int index = 0; index < 3; index++)
      load_case(names[index], slot[index]);
    start_up();

    for (int round = 0; round < 6; round++) begin
      chosen = random_below(3);
      apply_case(slot[chosen]);
      traffic_stop = 1'b0;
      fork
        vary_output_ready();
        random_stream_traffic(slot[chosen]);
        random_register_traffic(slot[chosen]);
        begin
          wait_clk(random_between(200, 3000));
          wait_clear_instant(clk_period_ns);
          traffic_stop = 1'b1;
          $display("reset_both: round %0d, case %s, both resets at %0.2f ns", round, names[chosen], $realtime);
          pulse_both_resets();
          register_access(1'b0, ADDRESS_CONFIG, 32'h0, value, $realtime, 1'b0);
          check_equal(value, CONFIG_RESET, "reset_both: CONFIG read in the first cycle after the resets");
        end
      join
      expect_abandoned(slot[chosen], $sformatf("reset_both, round %0d", round));
      check_registers($sformatf("reset_both, round %0d, after the resets", round));
      check(!s_axis_tready && !m_axis_tvalid, "reset_both: streams idle after the resets");
      run_case(slot[random_below(3)], $sformatf("reset_both, round %0d", round));
    end
  endtask
