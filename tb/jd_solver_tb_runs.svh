  // THREAD HANDOFF
  int inputs_done = 0;
  int outputs_done = 0;
  bit applied_ahead = 1'b0;
  bit traffic_stop = 1'b0;
  longint input_edge_of [8];
  longint cycles_of [8];
  real last_output_ns = 0.0;

  function automatic int cycle_bound(input int lanes);
    return 1600 + (173600 + lanes - 1) / lanes;
  endfunction

  // one timeslot from a case, from apply to status check
  task automatic run_case(input int slot, input string what);
    longint input_edge;
    longint cycles;
    apply_case(slot);
    send_case(slot, input_edge);
    finish_timeslot(slot, input_edge, cycles);
    $display("%s: case %s, %0d cycles", what, case_name[slot], cycles);
    check_registers($sformatf("%s, after case %s", what, case_name[slot]));
  endtask

  // a timeslot on the set already applied
  task automatic run_again(input int slot, input string what);
    longint input_edge;
    longint cycles;
    send_case(slot, input_edge);
    finish_timeslot(slot, input_edge, cycles);
    check_registers($sformatf("%s, after case %s", what, case_name[slot]));
  endtask

  // RUN workload

  task automatic run_workload();
    string names [3];
    int slot [3];
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    longint largest;
    logic [31:0] status;

    names = '{"k16_a", "k16_b", "k16_c"};
    for (int index = 0; index < 3; index++)
      load_case(names[index], slot[index]);
    start_up();
    check_registers("after reset");
    apply_case(slot[0]);
    ready_mode = READY_ALWAYS;

    // back-to-back timeslots, next set applied while the previous one is solved
    fork
      begin
        for (int index = 0; index < 3; index++) begin
          send_case(slot[index], input_edge_of[index]);
          if (index == 0)
            full_start_ns = first_word_ns;
          inputs_done++;
        end
      end
      begin
        for (int index = 0; index < 3; index++) begin
          wait (inputs_done > index);
          if (index < 2)
            apply_case(slot[index + 1]);
          wait (outputs_done > index);
          check_registers($sformatf("workload, after case %s", names[index]), index < 2 ? 2 : 0);
        end
      end
      begin
        for (int index = 0; index < 3; index++) begin
          wait (inputs_done > index);
          finish_timeslot(slot[index], input_edge_of[index], cycles_of[index]);
          last_output_ns = received_done_ns;
          outputs_done++;
        end
      end
    join
    full_end_ns = last_output_ns;

    // throughput
    largest = 0;
    for (int index = 0; index < 3; index++) begin
      $display("workload: case %s, %0d cycles from last input word to last soft symbol", names[index],
               cycles_of[index]);
      if (cycles_of[index] > largest)
        largest = cycles_of[index];
    end
    check(largest > 0 && largest <= cycle_bound(lanes_expected),
          $sformatf("workload: %0d cycles within the bound of %0d at LANES = %0d", largest,
                    cycle_bound(lanes_expected), lanes_expected));

    // idle window with every port quiet
    wait_clk(2);
    idle_start_ns = $realtime;
    wait_clk(5100);
    idle_end_ns = $realtime;
    expect_no_output("workload, idle window");
    check(s_axis_tready, "workload: s_axis_tready high when idle");
    read_register(ADDRESS_STATUS, status);
    check_equal(status, STATUS_VALID, "workload: STATUS after the idle window");

    $display("FIGURE timeslot_cycles %0d", largest);
    $display("FIGURE full_start_ns %0.1f", full_start_ns);
    $display("FIGURE full_end_ns %0.1f", full_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
  endtask

  // RUN cases

  task automatic run_cases();
    string names [12];
    int slot;
    names = '{"k1", "k2", "k5", "k8", "k13", "k16_sat", "k16_exp_max", "k16_exp_min", "zero_all",
              "silent_code", "equal_codes", "weak_code"};
    start_up();
    for (int index = 0; index < 12; index++) begin
      load_case(names[index], slot);
      run_case(slot, "cases");
    end
  endtask

  // RUN backpressure

  task automatic vary_output_ready();
    int percents [5];
    percents = '{0, 20, 50, 85, 100};
    ready_mode = READY_RANDOM;
    while (!traffic_stop) begin
      ready_percent = percents[random_below(5)];
      wait_clk(random_between(1, 60));
    end
    ready_mode = READY_ALWAYS;
  endtask

  task automatic run_backpressure();
    int slot_large;
    int slot_small;
    int slot_stall;
    bit accepted;
    longint input_edge;
    longint cycles;

    load_case("k16_b", slot_large);
    load_case("k5", slot_small);
    load_case("k1", slot_stall);
    start_up();
    apply_case(slot_large);

    // K = 16 then K = 5, the second offered while the first is solved
    traffic_stop = 1'b0;
    fork
      vary_output_ready();
      begin
        send_packet(slot_large, case_words(slot_large), 30, EXPECT_ACCEPT, accepted, input_edge_of[0]);
        inputs_done = 1;
        wait (applied_ahead);
        send_packet(slot_small, case_words(slot_small), 50, EXPECT_ACCEPT, accepted, input_edge_of[1]);
        inputs_done = 2;
      end
      begin
        wait (inputs_done >= 1);
        apply_case(slot_small);
        applied_ahead = 1'b1;
        wait (outputs_done >= 1);
        check_registers("backpressure, after case k16_b", 2);
        wait (outputs_done >= 2);
        check_registers("backpressure, after case k5");
        traffic_stop = 1'b1;
      end
      begin
        wait (inputs_done >= 1);
        finish_timeslot(slot_large, input_edge_of[0], cycles_of[0]);
        outputs_done = 1;
        wait (inputs_done >= 2);
        finish_timeslot(slot_small, input_edge_of[1], cycles_of[1]);
        outputs_done = 2;
      end
    join
    $display("backpressure: case k16_b %0d cycles, case k5 %0d cycles", cycles_of[0], cycles_of[1]);

    // output held off past the CYCLES limit
    apply_case(slot_stall);
    ready_mode = READY_NEVER;
    send_case(slot_stall, input_edge);
    wait_clk(66000);
    check(m_axis_tvalid, "backpressure: m_axis_tvalid held while m_axis_tready is low");
    ready_mode = READY_ALWAYS;
    finish_timeslot(slot_stall, input_edge, cycles);
    check(cycles > 65535, "backpressure: stall longer than the CYCLES limit");
    check_registers("backpressure, after the long stall");
  endtask

  // RUN malformed

  task automatic run_malformed();
    int slot;
    int lengths [6];
    bit accepted;
    longint input_edge;
    logic [31:0] status;

    load_case("k2", slot);
    start_up();
    apply_case(slot);
    lengths = '{79, 81, 117, 1, 40, 42};

    // each bad packet followed by a good one
    for (int index = 0; index < 6; index++) begin
      send_packet(slot, lengths[index], 0, EXPECT_DROP, accepted, input_edge);
      check_registers($sformatf("malformed, after a packet of %0d words", lengths[index]));
      run_again(slot, $sformatf("malformed, good packet after %0d words", lengths[index]));
    end

    // busy through a short packet that pauses, idle once it is dropped
    pause_at_word = 30;
    pause_cycles = 300;
    fork
      send_packet(slot, 60, 0, EXPECT_DROP, accepted, input_edge);
      begin
        wait (words_sent >= 30);
        wait_cfg(CROSSING_CYCLES);
        read_register(ADDRESS_STATUS, status);
        check_equal(status, STATUS_VALID | STATUS_BUSY, "malformed: STATUS busy within a packet");
      end
    join
    pause_at_word = -1;
    check_registers("malformed, after the paused packet");

    // error count held at 255 and kept by a write of ones
    for (int index = 0; index < 260; index++)
      send_packet(slot, 1, 0, EXPECT_DROP, accepted, input_edge);
    check_registers("malformed, after 260 one-word packets");
    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFF);
    check_registers("malformed, after a write of ones to ERRORS");
    run_again(slot, "malformed, good packet after the count is full");
  endtask

  // RUN registers

  task automatic expect_field_write(input logic [7:0] address, input logic [31:0] written, input string what);
    write_register(address, written);
    check_register(address, what);
  endtask

  task automatic run_registers();
    int slot_two;
    int slot_one;
    int slot_five;
    logic [31:0] status;
    logic [31:0] value;
    longint input_edge;
    longint cycles;
    bit busy_seen;
    int finished_before;
    int address;

    load_case("k2", slot_two);
    load_case("k1", slot_one);
    load_case("k5", slot_five);
    start_up();

    // reset values over the whole map
    check_register_range("registers, reset value", 0, 255, 1, 1'b0, 0);

    // fields
    expect_field_write(ADDRESS_CONFIG, 32'hFFFF_FF10, "registers: CONFIG fields");
    expect_field_write(ADDRESS_CONFIG, 32'hFFFF_FFE1, "registers: CONFIG with K = 1 and OUT_SHIFT = 31");
    expect_field_write(ADDRESS_CONFIG, 32'h0000_0D00, "registers: CONFIG with K = 0 refused");
    check_equal(sticky_errors, 2'b01, "registers: model flags K = 0");
    expect_register(ADDRESS_ERRORS, 32'h1, "registers: ERRORS K refused after K = 0");
    write_register(ADDRESS_ERRORS, 32'h1);
    expect_field_write(ADDRESS_CONFIG, 32'h0000_0D11, "registers: CONFIG with K = 17 refused");
    expect_register(ADDRESS_ERRORS, 32'h1, "registers: ERRORS K refused after K = 17");
    expect_field_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, "registers: CONFIG with K = 31 refused");
    expect_field_write(ADDRESS_CONFIG, 32'h0000_00F0, "registers: CONFIG with K = 16 and unlisted bits");
    expect_field_write(ADDRESS_USER_MAP0, 32'hFFFF_FFFF, "registers: USER_MAP0 fields");
    expect_field_write(ADDRESS_USER_MAP0, 32'h89AB_CDEF, "registers: USER_MAP0 pattern");
    expect_field_write(ADDRESS_USER_MAP1, 32'hFFFF_FFFF, "registers: USER_MAP1 fields");
    expect_field_write(ADDRESS_USER_MAP1, 32'h1357_0246, "registers: USER_MAP1 pattern");

    // read-only registers and unmapped addresses ignore writes
    for (int address = 0; address < 256; address++) begin
      if (address != ADDRESS_CONFIG && address != ADDRESS_USER_MAP0 && address != ADDRESS_USER_MAP1 &&
          address != ADDRESS_APPLY && address != ADDRESS_ERRORS)
        write_register(address, 32'hFFFF_FFFF);
    end
    check_register_range("registers, after writes of ones to read-only and unmapped addresses", 0, 255, 1, 1'b0, 0);

    // write one to clear
    write_register(ADDRESS_CONFIG, 32'h0000_0000);
    expect_register(ADDRESS_ERRORS, 32'h1, "registers: ERRORS bit 0 set");
    write_register(ADDRESS_ERRORS, 32'h0);
    expect_register(ADDRESS_ERRORS, 32'h1, "registers: ERRORS kept by a write of zero");
    write_register(ADDRESS_ERRORS, 32'h2);
    expect_register(ADDRESS_ERRORS, 32'h1, "registers: ERRORS bit 0 kept by a write to bit 1");
    write_register(ADDRESS_ERRORS, 32'h1);
    expect_register(ADDRESS_ERRORS, 32'h0, "registers: ERRORS bit 0 cleared");

    // a refused K leaves the set to apply as it was
    write_register(ADDRESS_CONFIG, case_config(slot_two));
    write_register(ADDRESS_USER_MAP0, meta_word[slot_two][META_USER_MAP0]);
    write_register(ADDRESS_USER_MAP1, meta_word[slot_two][META_USER_MAP1]);
    write_register(ADDRESS_CONFIG, 32'h0000_0D11);
    write_register(ADDRESS_APPLY, 32'h0);
    wait_apply_taken("registers: apply after a refused K");
    run_again(slot_two, "registers, set applied after K = 17");

    // second APPLY before the first is taken
    write_register(ADDRESS_ERRORS, 32'h3);
    write_register(ADDRESS_APPLY, 32'h1);
    write_register(ADDRESS_APPLY, 32'h1);
    sticky_errors[1] = 1'b1;
    expect_register(ADDRESS_ERRORS, 32'h2, "registers: second APPLY flagged");
    wait_apply_taken("registers: double apply");
    write_register(ADDRESS_APPLY, 32'h1);
    read_register(ADDRESS_STATUS, status);
    check((status & STATUS_PENDING) != 0, "registers: STATUS apply pending right after APPLY");
    wait_apply_taken("registers: single apply");
    write_register(ADDRESS_ERRORS, 32'h2);
    run_again(slot_two, "registers, after two APPLY writes");

    // shadow write while a set is in flight
    write_register(ADDRESS_CONFIG, case_config(slot_one));
    write_register(ADDRESS_USER_MAP0, meta_word[slot_one][META_USER_MAP0]);
    write_register(ADDRESS_USER_MAP1, meta_word[slot_one][META_USER_MAP1]);
    write_register(ADDRESS_APPLY, 32'h1);
    write_register(ADDRESS_CONFIG, case_config(slot_five));
    wait_apply_taken("registers: apply with a shadow write behind it");
    run_again(slot_one, "registers, set in flight kept");

    // register traffic and an APPLY while a timeslot runs
    apply_case(slot_five);
    busy_seen = 1'b0;
    finished_before = timeslots_finished;
    fork
      begin
        send_case(slot_five, input_edge);
        inputs_done = 100;
        finish_timeslot(slot_five, input_edge, cycles);
      end
      begin
        wait (inputs_done == 100);
        write_register(ADDRESS_CONFIG, case_config(slot_two));
        write_register(ADDRESS_USER_MAP0, meta_word[slot_two][META_USER_MAP0]);
        write_register(ADDRESS_USER_MAP1, meta_word[slot_two][META_USER_MAP1]);
        write_register(ADDRESS_APPLY, 32'h1);
        wait_apply_taken("registers: apply while a timeslot runs");
        while (timeslots_finished == finished_before) begin
          address = random_below(12) * 4;
          if (address == ADDRESS_STATUS) begin
            read_register(address, value);
            check((value & ~STATUS_BUSY) == STATUS_VALID, "registers: STATUS while a timeslot runs");
            busy_seen = busy_seen | value[0];
          end else if (address == ADDRESS_CONFIG || address == ADDRESS_USER_MAP0 ||
                       address == ADDRESS_USER_MAP1 || address == ADDRESS_ID) begin
            check_register(address, "registers, while a timeslot runs");
          end else begin
            read_register(address, value);
          end
          write_register(ADDRESS_CONFIG, 32'h0000_0400 | random_between(1, 16));
          write_register(ADDRESS_USER_MAP0, random_word());
          write_register(ADDRESS_USER_MAP1, random_word());
          write_register(ADDRESS_ERRORS, 32'h0);
        end
      end
    join
    inputs_done = 0;
    check(busy_seen, "registers: STATUS busy seen while a timeslot runs");
    check_registers("registers, after register traffic during a timeslot");
    run_again(slot_two, "registers, set applied during the previous timeslot");

    // apply in each clk cycle around a packet's first word
    sweep_apply_at_first_word(slot_two, slot_one);
  endtask

  // Set A is case k2. Set B has K = 1, so a k2 packet under B is dropped, and
  // a map that gives k2's codes other users, so a mix of the two sets shows in
  // the k2 results.
  task automatic sweep_apply_at_first_word(input int slot_two, input int slot_one);
    logic [31:0] set_b_map0;
    logic [31:0] variance [8];
    int user_a_code1;
    int user_b_code1;
    real apply_edge;
    real first_edge;
    bit accepted;
    bit used_b [17];
    longint input_edge;
    longint cycles;
    int changes;

    // variances of k2, to pick a user for code 1 that changes the result
    for (int word = 0; word < 4; word++) begin
      variance[2 * word] = packet_word[slot_two][16 * case_k(slot_two) + word][31:0] & 32'h3FFF_FFFF;
      variance[2 * word + 1] = packet_word[slot_two][16 * case_k(slot_two) + word][63:32] & 32'h3FFF_FFFF;
    end
    user_a_code1 = int'(meta_word[slot_two][META_USER_MAP0][6:4]);
    user_b_code1 = user_a_code1;
    for (int user = 0; user < 8; user++) begin
      if (variance[user] != variance[user_a_code1])
        user_b_code1 = user;
    end
    check(user_b_code1 != user_a_code1, "registers: set B gives code 1 a user of another variance");
    set_b_map0 = (meta_word[slot_one][META_USER_MAP0] & 32'hFFFF_FF0F) | (user_b_code1 << 4);

    for (int offset = -8; offset <= 8; offset++) begin
      // set A next, set B in the shadows
      apply_case(slot_two);
      write_register(ADDRESS_CONFIG, case_config(slot_one));
      write_register(ADDRESS_USER_MAP0, set_b_map0);
      write_register(ADDRESS_USER_MAP1, meta_word[slot_one][META_USER_MAP1]);

      // APPLY seen at apply_edge, first word transferred offset clk cycles after it
      apply_edge = next_cfg_rise($realtime + 200.0);
      first_edge = next_clk_rise(apply_edge) + offset * clk_period_ns;
      fork
        write_register_at(ADDRESS_APPLY, 32'h1, apply_edge - cfg_period_ns / 2.0);
        send_packet(slot_two, case_words(slot_two), 0, EXPECT_UNKNOWN, accepted, input_edge,
                    first_edge - clk_period_ns / 2.0);
      join
      check(same_time(register_seen_ns, apply_edge) && same_time(first_word_ns, first_edge),
            $sformatf("registers: apply sweep alignment at offset %0d", offset));

      used_b[offset + 8] = !accepted;
      if (accepted)
        finish_timeslot(slot_two, input_edge, cycles);
      wait_apply_taken("registers: apply sweep");
      run_again(slot_one, $sformatf("registers, k1 after the apply at offset %0d", offset));
      $display("registers: first word %0d clk cycles after the APPLY edge: packet used set %s", offset,
               used_b[offset + 8] ? "B" : "A");
    end

    // early applies give B, late ones A, with one change between
    changes = 0;
    for (int index = 1; index < 17; index++) begin
      if (used_b[index] != used_b[index - 1])
        changes++;
    end
    check(!used_b[0] && used_b[16] && changes == 1, "registers: apply sweep changes set once, from A to B");
  endtask

  // RUN idle_first_word

  task automatic run_idle_first_word();
    int slot;
    bit accepted;
    longint input_edge;
    longint cycles;
    logic [31:0] value;

    load_case("k2", slot);
    start_up();

    // first word waiting through a long idle with the configuration invalid
    write_register(ADDRESS_CONFIG, case_config(slot));
    write_register(ADDRESS_USER_MAP0, meta_word[slot][META_USER_MAP0]);
    write_register(ADDRESS_USER_MAP1, meta_word[slot][META_USER_MAP1]);
    fork
      send_packet(slot, case_words(slot), 0, EXPECT_ACCEPT, accepted, input_edge);
      begin
        wait_clk(2500);
        check(words_sent == 0, "idle_first_word: no word taken before APPLY");
        write_register(ADDRESS_APPLY, 32'h1);
        wait_apply_taken("idle_first_word: apply after a long idle");
      end
    join
    finish_timeslot(slot, input_edge, cycles);
    check_registers("idle_first_word, first word waiting through the idle");

    // first word in a single cycle after a long quiet idle
    wait_clk(2500 + random_below(7));
    send_case(slot, input_edge);
    finish_timeslot(slot, input_edge, cycles);
    check_registers("idle_first_word, first word after a quiet idle");

    // first word in the first cycle s_axis_tready is high after a timeslot
    fork
      begin
        send_case(slot, input_edge);
        inputs_done = 1;
        offer_when_ready = 1'b1;
        send_case(slot, input_edge_of[1]);
        offer_when_ready = 1'b0;
        inputs_done = 2;
      end
      begin
        wait (inputs_done == 1);
        finish_timeslot(slot, input_edge, cycles);
        wait (inputs_done == 2);
        finish_timeslot(slot, input_edge_of[1], cycles);
      end
    join
    inputs_done = 0;
    check_registers("idle_first_word, packet offered as s_axis_tready rises");

    // register request and APPLY after a long quiet idle
    wait_clk(2500);
    read_register(ADDRESS_ID, value);
    check_equal(value, ID_BASE | lanes_expected, "idle_first_word: ID read after a long idle");
    write_register(ADDRESS_APPLY, 32'h1);
    wait_apply_taken("idle_first_word: apply after a long quiet idle");
    wait_clk(2500);
    send_case(slot, input_edge);
    finish_timeslot(slot, input_edge, cycles);
    check_registers("idle_first_word, packet after a register access");
  endtask
