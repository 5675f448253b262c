module jd_register_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  // clk_cfg takes an extra delay of phase_step once, so its phase against clk moves during the run.
  // +clk_ps slows clk below clk_cfg for a run that holds every handshake open longer.
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  bit   running = 1'b1;
  real  clk_period = 10.0;
  real  initial_phase = 0.0;
  real  phase_step = 0.0;
  int   settle_edges = 16;

  initial begin
    int period_ps;
    if ($value$plusargs("clk_ps=%d", period_ps)) begin
      clk_period = period_ps / 1000.0;
      settle_edges = 16 + 6 * ((period_ps + 19999) / 20000);
    end
    while (running) begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    int phase_ps;
    if ($value$plusargs("phase_ps=%d", phase_ps)) begin
      initial_phase = phase_ps / 1000.0;
    end
    #(initial_phase);
    while (running) begin
      #10 clk_cfg = 1'b1;
      #10 clk_cfg = 1'b0;
      if (phase_step > 0.0) begin
        #(phase_step);
        phase_step = 0.0;
      end
    end
  end

  // RESETS
  // Each reset enters its own domain through a reset synchroniser, as at the top level, and rst_n
  // also reaches the port as it arrives at the pin.
  logic rst_n_raw = 1'b1;
  logic rst_cfg_n_raw = 1'b1;
  logic rst_n;
  logic rst_cfg_n;
  logic rst_n_async;
  logic cfg_end_released;   // the clk_cfg end out of both resets

  assign rst_n_async = rst_n_raw;
  assign cfg_end_released = rst_cfg_n & dut.compute_running;

  jd_reset_sync u_reset_clk (
    .clk        (clk),
    .rst_a_n    (rst_n_raw),
    .rst_b_n    (1'b1),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  jd_reset_sync u_reset_cfg (
    .clk        (clk_cfg),
    .rst_a_n    (rst_cfg_n_raw),
    .rst_b_n    (1'b1),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_cfg_n)
  );

  // DUT
  logic              cfg_req = 1'b0;
  logic              cfg_write = 1'b0;
  logic [7:0]        cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              scan_mode = 1'b0;
  logic              packet_first = 1'b0;
  logic              config_valid;
  logic [4:0]        start_k;
  logic [4:0]        active_k;
  logic [4:0]        active_out_shift;
  logic [15:0][2:0]  active_user_map;
  logic              busy = 1'b0;
  logic              timeslot_done = 1'b0;
  logic              packet_error = 1'b0;
  logic [4:0]        last_exponent = '0;
  logic [15:0]       last_cycles = '0;
  logic [15:0]       last_raised = '0;
  logic [15:0]       last_saturations = '0;

  jd_register_port #(
    .LANES (4)
  ) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // RANDOM
  logic [63:0] random_state = 64'hA076_1D64_78BD_642F;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  // MODEL
  typedef struct packed {
    logic [4:0]       k;
    logic [4:0]       out_shift;
    logic [15:0][2:0] user_map;
  } config_set_t;

  localparam config_set_t DEFAULT_SET = '{k: 5'd16, out_shift: 5'd13, user_map: 48'o7654_3210_7654_3210};

  config_set_t shadow = DEFAULT_SET;
  bit          k_refused = 1'b0;
  int          timeslots = 0;
  int          packet_errors = 0;
  logic [4:0]  held_exponent = '0;
  logic [15:0] held_cycles = '0;
  logic [15:0] held_raised = '0;
  logic [15:0] held_saturations = '0;
  longint      change_edge = 0;      // clk_cfg edge count at the last clk-side change
  longint      cfg_edges = 0;

  always @(posedge clk_cfg) begin
    cfg_edges++;
  end

  function automatic logic [31:0] map_word(input config_set_t set, input int half);
    logic [31:0] word;
    word = '0;
    for (int code = 0; code < 8; code++) begin
      word[4*code +: 3] = set.user_map[8*half + code];
    end
    return word;
  endfunction

  function automatic config_set_t active_set();
    return '{k: active_k, out_shift: active_out_shift, user_map: active_user_map};
  endfunction

  function automatic config_set_t random_set();
    config_set_t set;
    set.k = 5'(random_range(1, 15));
    set.out_shift = 5'(random());
    set.user_map = 48'({random(), random()});
    return set;
  endfunction

  // Expected read value with every crossing settled
  function automatic logic [31:0] expected_read(input logic [7:0] address);
    case (address)
      8'h00: return {19'd0, shadow.out_shift, 3'd0, shadow.k};
      8'h04: return map_word(shadow, 0);
      8'h08: return map_word(shadow, 1);
      8'h10: return {30'd0, config_valid, busy};
      8'h14: return {16'd0, 8'(packet_errors), 7'd0, k_refused};
      8'h18: return {16'd0, 16'(timeslots)};
      8'h1C: return {27'd0, held_exponent};
      8'h20: return {16'd0, held_cycles};
      8'h24: return {16'd0, held_raised};
      8'h28: return {16'd0, held_saturations};
      8'h2C: return 32'h4A44_0004;
      default: return '0;
    endcase
  endfunction

  // PROTOCOL MONITOR
  // cfg_ack is high exactly in the cycle after the first edge that sees cfg_req, outside reset,
  // except for an APPLY. That is acknowledged once, with its set in the pending set, and never
  // while the clk_cfg end sees rst_n, which it does through two flops, so three edges back here.
  // The monitor starts once the first reset has acted on the random start values.
  bit       request_seen = 1'b0;
  bit       expect_ack = 1'b0;
  bit       apply_waiting = 1'b0;
  bit       monitors_on = 1'b0;
  int       acknowledges = 0;
  logic [3:0] rst_n_at_edge = '0;

  always @(posedge clk_cfg) begin
    rst_n_at_edge = {rst_n_at_edge[2:0], rst_n_raw};
    if (monitors_on) begin
      if (!apply_waiting) begin
        check(cfg_ack == expect_ack, $sformatf("cfg_ack is %0d", cfg_ack));
      end else if (cfg_ack) begin
        check(rst_n_at_edge[3], "APPLY acknowledged while the clk_cfg end sees rst_n");
        check(!(&rst_n_at_edge) || (config_valid && dut.pending_set == dut.transfer_set), "APPLY acknowledged with its set in clk");
      end
      check(cfg_ack || cfg_rdata == '0, "cfg_rdata zero without cfg_ack");
    end
    if (!rst_cfg_n) begin
      expect_ack = 1'b0;
      request_seen = 1'b0;
      apply_waiting = 1'b0;
    end else begin
      apply_waiting = cfg_req && cfg_write && cfg_addr == 8'h0C && !(request_seen || cfg_ack);
      expect_ack = cfg_req && !(request_seen || cfg_ack) && !apply_waiting;
      request_seen = cfg_req && (request_seen || cfg_ack || !apply_waiting);
    end
  end

  // counted as it rises, since rst_cfg_n can cut it short
  always @(posedge cfg_ack) begin
    acknowledges++;
  end

  always @(negedge rst_cfg_n) begin
    expect_ack = 1'b0;
    request_seen = 1'b0;
    apply_waiting = 1'b0;
  end

  // ACTIVE SET MONITOR
  // The active set changes only at an edge with packet_first, or in reset.
  config_set_t previous_active = '0;
  bit          previous_first = 1'b0;
  bit          previous_reset = 1'b1;

  always @(posedge clk) begin
    if (monitors_on && active_set() != previous_active) begin
      check(previous_first || previous_reset, "active set changed only at packet_first");
    end
    previous_active = active_set();
    previous_first = packet_first;
    previous_reset = !rst_n;
  end

  always @(negedge rst_n) begin
    previous_reset = 1'b1;
  end

  // PENDING SET MONITOR
  // Outside rst_n the pending set changes only to the whole transfer register.
  config_set_t previous_pending = '0;

  always @(posedge clk) begin
    #0.01;
    if (monitors_on && rst_n && dut.pending_set != previous_pending) begin
      check(dut.pending_set == dut.transfer_set, "pending set taken whole from the transfer register");
    end
    previous_pending = dut.pending_set;
  end

  // STATUS LAG
  // The largest delay from a new timeslot count to its clk_cfg copy, in clk_cfg cycles
  int     lag_worst = 0;
  longint lag_start = -1;

  always @(posedge clk_cfg) begin
    if (lag_start >= 0 && cfg_end_released && int'(dut.status_copy.timeslots) == (timeslots % 65536)) begin
      if (int'(cfg_edges - lag_start) > lag_worst) begin
        lag_worst = int'(cfg_edges - lag_start);
      end
      lag_start = -1;
    end
  end

  // REGISTER ACCESS
  int ack_wait = 0;
  int requester_acks = 0;   // acknowledges that the requester saw at an edge

  task automatic raise_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random();
  endtask

  task automatic finish_request(output logic [31:0] value);
    ack_wait = 0;
    do begin
      @(negedge clk_cfg);
      ack_wait++;
    end while (!cfg_ack && ack_wait < 200);
    check(cfg_ack, "request acknowledged");
    if (cfg_ack) begin
      requester_acks++;
    end
    value = cfg_rdata;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = random_range(0, 1) == 1;
    cfg_addr = 8'(random());
    cfg_wdata = random();
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk_cfg);
    raise_request(write, address, data);
    finish_request(value);
  endtask

  // An APPLY on an idle handshake is acknowledged after the clk side has the set: in cycle
  // 5 + ceil(3 clk / clk_cfg) at most, which is 7 at the nominal clocks, and exactly that there.
  function automatic int apply_wait_most();
    return 5 + int'($ceil(3.0 * clk_period / 20.0 - 0.001));
  endfunction

  function automatic int apply_wait_least();
    return 6 + int'($floor(2.0 * clk_period / 20.0 + 0.001));
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    if (address != 8'h0C) begin
      check(ack_wait == 1, "write acknowledged in the next cycle");
    end else if (clk_period == 10.0) begin
      check(ack_wait == apply_wait_most(), $sformatf("APPLY acknowledged in cycle %0d, not %0d", apply_wait_most(), ack_wait));
    end else begin
      check(ack_wait >= apply_wait_least(), $sformatf("APPLY acknowledged in cycle %0d, not before %0d", ack_wait, apply_wait_least()));
    end
    if (address == 8'h00) begin
      if (data[4:0] >= 5'd1 && data[4:0] <= 5'd16) begin
        shadow.k = data[4:0];
        shadow.out_shift = data[12:8];
      end else begin
        k_refused = 1'b1;
      end
    end
    for (int code = 0; code < 8; code++) begin
      if (address == 8'h04) begin
        shadow.user_map[code] = data[4*code +: 3];
      end
      if (address == 8'h08) begin
        shadow.user_map[code+8] = data[4*code +: 3];
      end
    end
    if (address == 8'h14) begin
      k_refused = k_refused && !data[0];
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
    check(ack_wait == 1, "read acknowledged in the next cycle");
  endtask

  task automatic expect_register(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] want;
    read_register(address, value);
    want = expected_read(address);
    check(value == want, $sformatf("read %02h gave %08h, want %08h", address, value, want));
  endtask

  task automatic write_set(input config_set_t set);
    write_register(8'h00, {19'(random()), set.out_shift, 3'(random()), set.k});
    write_register(8'h04, map_word(set, 0) | 32'h8888_8888);
    write_register(8'h08, map_word(set, 1) | (random() & 32'h8888_8888));
  endtask

  // Waits until a read seen now is at least 16 clk_cfg edges after the last clk-side change
  // (more with a slow clk).
  task automatic settle();
    while (cfg_edges < change_edge + longint'(settle_edges) - 1) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic expect_all();
    settle();
    for (int address = 8'h00; address <= 8'h2C; address += 4) begin
      expect_register(8'(address));
    end
  endtask

  // the APPLY acknowledge comes after the clk side has taken the set
  task automatic wait_apply_done();
    logic [31:0] value;
    read_register(8'h10, value);
    check(value[1] && !value[2], "STATUS bit 1 high and bit 2 low after the APPLY acknowledge");
    check(config_valid, "set in clk after the APPLY acknowledge");
    repeat (20) @(posedge clk);
  endtask

  task automatic apply(input config_set_t set);
    write_set(set);
    write_register(8'h0C, random());
    wait_apply_done();
    check(config_valid && start_k == set.k, "apply reaches clk");
  endtask

  // CLK SIDE STIMULUS
  task automatic pulse_first();
    @(negedge clk);
    packet_first = 1'b1;
    @(negedge clk);
    packet_first = 1'b0;
  endtask

  task automatic pulse_timeslot();
    @(negedge clk);
    last_exponent = 5'(random());
    last_cycles = 16'(random());
    last_raised = 16'(random());
    last_saturations = 16'(random());
    timeslot_done = 1'b1;
    @(posedge clk);
    if (rst_n) begin
      timeslots++;
      held_exponent = last_exponent;
      held_cycles = last_cycles;
      held_raised = last_raised;
      held_saturations = last_saturations;
      change_edge = cfg_edges;
      lag_start = cfg_edges;
    end
    @(negedge clk);
    timeslot_done = 1'b0;
    last_exponent = 5'(random());
    last_cycles = 16'(random());
    last_raised = 16'(random());
    last_saturations = 16'(random());
  endtask

  task automatic pulse_error();
    @(negedge clk);
    packet_error = 1'b1;
    @(posedge clk);
    if (rst_n && packet_errors < 255) begin
      packet_errors++;
    end
    change_edge = cfg_edges;
    @(negedge clk);
    packet_error = 1'b0;
  endtask

  task automatic set_busy(input bit value);
    @(negedge clk);
    busy = value;
    @(posedge clk);
    change_edge = cfg_edges;
  endtask

  // RESET HELPERS
  task automatic clk_side_reset_model();
    timeslots = 0;
    packet_errors = 0;
    held_exponent = '0;
    held_cycles = '0;
    held_raised = '0;
    held_saturations = '0;
    lag_start = -1;
  endtask

  task automatic cfg_side_reset_model();
    shadow = DEFAULT_SET;
    k_refused = 1'b0;
  endtask

  task automatic wait_released();
    while (!(rst_n && rst_cfg_n && cfg_end_released)) begin
      @(posedge clk);
    end
  endtask

  // TESTS
  task automatic test_reset_values();
    logic [31:0] value;
    expect_all();
    for (int address = 0; address < 256; address++) begin
      read_register(8'(address), value);
      check(value == ((address % 4 == 0) ? expected_read(8'(address)) : 32'd0),
            $sformatf("read %02h gave %08h", address, value));
    end
    check(!config_valid && start_k == 5'd0 && active_set() == '0, "configuration invalid after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    for (int round = 0; round < 200; round++) begin
      logic [7:0]  address;
      logic [31:0] data;
      address = 8'(4 * random_range(0, 2));
      data = random();
      if (address == 8'h00 && random_range(0, 1) == 1) begin
        data[4:0] = 5'(random_range(1, 16));
      end
      write_register(address, data);
      expect_register(8'h00);
      expect_register(8'h04);
      expect_register(8'h08);
      expect_register(8'h14);
    end

    // Read-only and unmapped addresses ignore writes
    for (int address = 8'h10; address < 256; address++) begin
      if (address != 8'h14) begin
        write_register(8'(address), random());
      end
    end
    for (int address = 1; address < 16; address++) begin
      if (address % 4 != 0) begin
        write_register(8'(address), random());
      end
    end
    expect_all();
    check(!config_valid, "no apply from other addresses");
  endtask

  task automatic test_refused_k();
    config_set_t kept_set;
    logic [31:0] value;
    write_register(8'h14, 32'h3);
    write_register(8'h00, 32'h0000_0507);
    for (int k = 0; k < 32; k++) begin
      if (k == 0 || k > 16) begin
        kept_set = shadow;
        write_register(8'h00, {19'(random()), 5'(random()), 3'(random()), 5'(k)});
        check(shadow == kept_set, "model keeps CONFIG");
        expect_register(8'h00);
        read_register(8'h14, value);
        check(value[0], $sformatf("K %0d refused", k));
        write_register(8'h14, 32'h0000_FF02);
        read_register(8'h14, value);
        check(value[0], "ERRORS bit 0 kept by a write of 0");
        write_register(8'h14, 32'hFFFF_FF01);
        read_register(8'h14, value);
        check(!value[0], "ERRORS bit 0 cleared by a write of 1");
      end
    end
    for (int k = 1; k <= 16; k++) begin
      write_register(8'h00, {19'd0, 5'(k), 3'd0, 5'(k)});
      expect_register(8'h00);
      expect_register(8'h14);
    end
  endtask

  task automatic test_apply();
    config_set_t first_set;
    config_set_t second_set;
    config_set_t third_set;
    logic [31:0] value;

    // First apply, taking effect only at packet_first
    first_set = random_set();
    write_set(first_set);
    write_register(8'h0C, random());
    check(start_k == first_set.k, "set in clk at the APPLY acknowledge");
    wait_apply_done();
    check(config_valid && start_k == first_set.k && active_set() == '0, "first set pending");
    change_edge = cfg_edges;
    expect_all();
    repeat (30) @(posedge clk);
    check(active_set() == '0, "pending set waits for packet_first");
    pulse_first();
    check(active_set() == first_set && start_k == first_set.k, "first set active at packet_first");

    // A shadow write right after APPLY leaves the set in flight
    second_set = random_set();
    third_set = random_set();
    write_set(second_set);
    write_register(8'h0C, random());
    write_register(8'h00, {19'd0, third_set.out_shift, 3'd0, third_set.k});
    wait_apply_done();
    expect_register(8'h00);
    check(start_k == second_set.k, "set in flight unchanged by a later shadow write");
    pulse_first();
    check(active_set() == second_set, "second set active");

    // A second APPLY before packet_first replaces the pending set, with no flag
    write_set(first_set);
    write_register(8'h0C, random());
    write_set(third_set);
    write_register(8'h0C, random());
    wait_apply_done();
    expect_register(8'h14);
    check(start_k == third_set.k, "second APPLY replaces the pending set");
    pulse_first();
    check(active_set() == third_set, "third set active");
    write_register(8'h14, 32'h1);
    expect_register(8'h14);
    write_register(8'h14, 32'h2);
    expect_register(8'h14);

    // An APPLY right after the acknowledge of another meets the handshake on its way back to idle.
    for (int round = 0; round < 20; round++) begin
      first_set = random_set();
      write_set(first_set);
      write_register(8'h0C, random());
      second_set = first_set;
      second_set.k = (first_set.k == 5'd15) ? 5'd1 : first_set.k + 5'd1;
      check(start_k == first_set.k, "first set taken before the next apply");
      write_register(8'h00, {19'd0, second_set.out_shift, 3'd0, second_set.k});
      write_register(8'h0C, random());
      wait_apply_done();
      check(start_k == second_set.k, "apply during the return to idle");
      pulse_first();
      check(active_set() == second_set, "apply during the return to idle, whole set");
    end
    expect_register(8'h14);
  endtask

  // An apply against a first word at every clk offset
  int first_before = 0;
  int first_same = 0;
  int first_after = 0;

  task automatic test_apply_order();
    config_set_t old_set;
    config_set_t new_set;
    logic [31:0] value;
    longint half_period;
    half_period = longint'(clk_period / 2.0);
    for (int offset = 0; offset < 40; offset++) begin
      longint take_time;
      longint first_time;
      // On odd offsets the old set is still pending, behind an older active set.
      old_set = random_set();
      apply(old_set);
      if (offset % 2 == 0) begin
        pulse_first();
      end
      new_set = random_set();
      new_set.k = (old_set.k == 5'd15) ? 5'd1 : old_set.k + 5'd1;
      write_set(new_set);
      phase_step = random_range(0, 9999) / 1000.0;
      @(negedge clk_cfg);
      raise_request(1'b1, 8'h0C, random());
      take_time = -1;
      first_time = -1;
      fork
        finish_request(value);
        begin
          // The last two offsets place the first word exactly on the take edge.
          if (offset >= 38) begin
            do begin
              @(negedge clk);
            end while (!dut.apply_take);
          end else begin
            @(negedge clk);
            repeat (offset / 2) @(negedge clk);
          end
          packet_first = 1'b1;
          @(posedge clk);
          first_time = $time;
          @(negedge clk);
          packet_first = 1'b0;
        end
        begin
          while (start_k != new_set.k) begin
            @(negedge clk);
          end
          take_time = $time;
        end
      join
      // take_time is the negedge after the take edge.
      if (first_time < take_time - half_period) begin
        first_before++;
        check(active_set() == old_set && start_k == new_set.k, "first word before the take keeps the old set");
      end else if (first_time == take_time - half_period) begin
        first_same++;
        check(active_set() == old_set && start_k == new_set.k, "first word at the take edge uses the earlier set");
      end else begin
        first_after++;
        check(active_set() == new_set, "first word after the take uses the new set");
      end
      wait_apply_done();
      pulse_first();
      check(active_set() == new_set, "new set active at the next first word");
    end
    check(first_before > 0 && first_same > 0 && first_after > 0,
          $sformatf("first word before %0d, same edge %0d, after %0d", first_before, first_same, first_after));
  endtask

  task automatic test_status();
    logic [31:0] value;
    for (int round = 0; round < 30; round++) begin
      pulse_timeslot();
      if (random_range(0, 1) == 1) begin
        pulse_error();
      end
      set_busy(random_range(0, 1) == 1);
      expect_all();
    end

    // Values change only at timeslot_done
    @(negedge clk);
    last_exponent = 5'(random());
    last_cycles = 16'(random());
    change_edge = cfg_edges;
    expect_all();

    // Packet errors held at 255
    for (int pulse = 0; pulse < 300; pulse++) begin
      pulse_error();
    end
    settle();
    expect_register(8'h14);

    // Timeslot count wraps
    while (timeslots % 65536 != 65530) begin
      @(negedge clk);
      timeslot_done = 1'b1;
      @(negedge clk);
      timeslot_done = 1'b0;
      timeslots++;
    end
    change_edge = cfg_edges;
    settle();
    expect_register(8'h18);
    for (int pulse = 0; pulse < 10; pulse++) begin
      pulse_timeslot();
    end
    timeslots = timeslots % 65536;
    expect_all();
    set_busy(1'b0);
  endtask

  // True when a clk rising edge is less than 1 ns away, so a reset is not placed on it.
  function automatic bit clk_edge_near();
    longint phase;
    longint period;
    period = longint'(clk_period * 1000.0);
    phase = longint'($realtime * 1000.0) % period;
    return phase >= period / 2 - 1000 && phase <= period / 2 + 500;
  endfunction

  // Accesses at the first edge of each clock after a reset's release
  task automatic first_edge_accesses(input bit compute_reset, input bit cfg_access, input bit apply_write);
    logic [31:0] value;
    longint      release_edge;
    fork
      begin
        if (compute_reset) begin
          @(posedge rst_n);
        end else begin
          @(posedge rst_cfg_n);
        end
        pulse_timeslot();
      end
      begin
        if (cfg_access) begin
          @(posedge cfg_end_released);
          @(negedge clk_cfg);
          raise_request(1'b1 & apply_write, apply_write ? 8'h0C : 8'h2C, random());
          finish_request(value);
          check(ack_wait == 1 || (apply_write && ack_wait <= 2 * apply_wait_most()),
                "request at the first edge after the release acknowledged at once, or an APPLY once its set is in clk");
          check(apply_write || value == 32'h4A44_0004, "read at the first edge after the release");
        end
      end
      begin
        @(posedge cfg_end_released);
        release_edge = cfg_edges;
      end
    join
    if (release_edge > change_edge) begin
      change_edge = release_edge;
    end
  endtask

  // rst_n alone or rst_cfg_n alone at each clk offset of an apply handshake
  realtime ack_seen_time = 0;
  int      cfg_reset_acknowledged = 0;
  int      cfg_reset_taken_replayed = 0;
  int      cfg_reset_replayed = 0;
  bit      request_finished = 1'b0;
  bit      took_settled = 1'b0;
  bit      took_window = 1'b0;

  task automatic test_reset_in_apply(input bit compute_reset);
    config_set_t old_set;
    config_set_t new_set;
    logic [31:0] value;
    for (int offset = 0; offset < 32; offset++) begin
      bit      took;
      bit      replayed;
      int      acknowledges_before;
      realtime reset_time;
      old_set = random_set();
      apply(old_set);
      pulse_first();
      pulse_timeslot();
      write_register(8'h00, 32'h0);
      new_set = random_set();
      new_set.k = (old_set.k == 5'd15) ? 5'd1 : old_set.k + 5'd1;
      write_set(new_set);
      phase_step = random_range(0, 9999) / 1000.0;
      @(negedge clk_cfg);
      acknowledges_before = requester_acks;
      raise_request(1'b1, 8'h0C, random());
      @(posedge clk_cfg);
      took = 1'b0;
      request_finished = 1'b0;
      fork
        begin
          finish_request(value);
          ack_seen_time = $realtime;
          request_finished = 1'b1;
        end
      join_none

      // Offset 0 lands before the requester sees cfg_ack and offset 1 before the take.
      if (offset < 2) begin
        #(offset * clk_period + random_range(500, 5000) / 1000.0);
      end else begin
        #(offset * clk_period + random_range(100, 9900) / 1000.0);
      end
      while (clk_edge_near()) begin
        #0.5;
      end
      took = (start_k == new_set.k);
      reset_time = $realtime;
      if (compute_reset) begin
        rst_n_raw = 1'b0;
      end else begin
        rst_cfg_n_raw = 1'b0;
      end
      #0.1;
      if (compute_reset) begin
        check(!config_valid && start_k == 5'd0 && active_set() == '0, "rst_n clears both sets at once");
      end else begin
        check(config_valid && start_k == (took ? new_set.k : old_set.k), "rst_cfg_n leaves the clk side");
      end
      // The clk end may still take a set that was in its synchroniser, within three clk cycles.
      took_settled = 1'b0;
      fork
        begin
          #(3.0 * clk_period);
          took_window = (start_k == new_set.k);
          took_settled = 1'b1;
        end
      join_none
      #39.9;
      rst_n_raw = 1'b1;
      rst_cfg_n_raw = 1'b1;

      // An APPLY not acknowledged before the reset is held and started again after it.
      replayed = requester_acks == acknowledges_before;
      if (!compute_reset) begin
        if (!replayed) begin
          cfg_reset_acknowledged++;
        end else if (took) begin
          cfg_reset_taken_replayed++;
        end else begin
          cfg_reset_replayed++;
        end
      end
      if (compute_reset) begin
        clk_side_reset_model();
      end else begin
        cfg_side_reset_model();
      end
      first_edge_accesses(compute_reset, !cfg_req, compute_reset);
      while (!request_finished) begin
        @(negedge clk_cfg);
      end
      wait_released();
      if (compute_reset) begin
        // an APPLY acknowledged just after the fall reports a set that rst_n then cleared
        if (!config_valid) begin
          check(ack_seen_time < reset_time + 5 * 20.0, "APPLY acknowledged with a cleared set only just after the fall");
          access(1'b1, 8'h0C, random(), value);
        end
        wait_apply_done();
        check(config_valid && start_k == new_set.k && active_set() == '0, "apply held through rst_n or at the first edge after it");
        pulse_first();
        check(active_set() == new_set, "set kept in the shadows through rst_n");
      end else if (replayed) begin
        wait_apply_done();
        check(start_k == DEFAULT_SET.k && active_set() == old_set, "held APPLY executed after rst_cfg_n");
        pulse_first();
        check(active_set() == DEFAULT_SET, "held APPLY moves the reset shadows");
      end else begin
        wait (took_settled);
        repeat (40) @(posedge clk);
        check(took && config_valid && start_k == new_set.k, "APPLY acknowledged before rst_cfg_n was taken");
        check(active_set() == old_set, "active set kept through rst_cfg_n");
        pulse_first();
        check(active_set() == new_set, "set after rst_cfg_n is whole");
      end
      read_register(8'h10, value);
      check(value[1] && !value[2], "STATUS bit 1 high and bit 2 low after the reset");
      expect_all();
      write_register(8'h14, 32'h3);
    end
  endtask

  // rst_n alone or rst_cfg_n alone at each clk offset of a status handshake
  task automatic test_reset_in_status(input bit compute_reset);
    for (int offset = 0; offset < 24; offset++) begin
      apply(random_set());
      pulse_first();
      pulse_timeslot();
      pulse_error();
      expect_all();
      phase_step = random_range(0, 9999) / 1000.0;
      @(posedge dut.status_request);
      #(offset * clk_period + random_range(100, 9900) / 1000.0);
      if (compute_reset) begin
        rst_n_raw = 1'b0;
      end else begin
        rst_cfg_n_raw = 1'b0;
      end
      #40;
      rst_n_raw = 1'b1;
      rst_cfg_n_raw = 1'b1;
      if (compute_reset) begin
        clk_side_reset_model();
      end else begin
        cfg_side_reset_model();
      end
      first_edge_accesses(compute_reset, 1'b1, 1'b0);
      wait_released();
      expect_all();
      if (compute_reset) begin
        check(!config_valid, "configuration invalid after rst_n");
      end else begin
        check(config_valid, "configuration kept through rst_cfg_n");
      end
    end
  endtask

  // Both resets together at the minimum length from a random state
  task automatic test_both_resets();
    logic [31:0] value;
    for (int round = 0; round < 20; round++) begin
      write_set(random_set());
      if (random_range(0, 1) == 1) begin
        write_register(8'h00, 32'h0);
      end
      if (random_range(0, 1) == 1) begin
        apply(shadow);
      end
      write_register(8'h0C, random());
      repeat (random_range(0, 40)) @(posedge clk);
      phase_step = random_range(0, 9999) / 1000.0;
      #(random_range(0, 9999) / 1000.0);
      rst_n_raw = 1'b0;
      rst_cfg_n_raw = 1'b0;
      #40;
      rst_n_raw = 1'b1;
      rst_cfg_n_raw = 1'b1;
      clk_side_reset_model();
      cfg_side_reset_model();
      while (!rst_cfg_n) begin
        @(posedge clk_cfg);
      end
      @(negedge clk_cfg);
      raise_request(1'b0, 8'h10, '0);
      finish_request(value);
      check(ack_wait == 1 && value == 32'd0, "read at the first edge after both resets");
      wait_released();
      change_edge = cfg_edges;
      expect_all();
      check(!config_valid && active_set() == '0, "configuration invalid after both resets");
    end
  endtask

  // A request held through rst_cfg_n, and one held past its acknowledge
  task automatic test_held_requests();
    logic [31:0] value;
    int count;
    @(negedge clk_cfg);
    raise_request(1'b0, 8'h2C, '0);
    #3;
    rst_cfg_n_raw = 1'b0;
    #40;
    rst_cfg_n_raw = 1'b1;
    cfg_side_reset_model();
    finish_request(value);
    check(value == 32'h4A44_0004, "request held through rst_cfg_n acknowledged after it");

    count = acknowledges;
    @(negedge clk_cfg);
    raise_request(1'b1, 8'h00, 32'h0000_0203);
    repeat (6) @(negedge clk_cfg);
    cfg_req = 1'b0;
    @(negedge clk_cfg);
    check(acknowledges == count + 1, "one acknowledge for a request held high");
    shadow.k = 5'd3;
    shadow.out_shift = 5'd2;
    expect_register(8'h00);
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    end

    // The resets fall after time zero, so the asynchronous resets act on random start values.
    #1;
    rst_n_raw = 1'b0;
    rst_cfg_n_raw = 1'b0;
    repeat (4) @(posedge clk_cfg);
    rst_n_raw = 1'b1;
    rst_cfg_n_raw = 1'b1;
    wait_released();
    change_edge = cfg_edges;
    monitors_on = 1'b1;

    test_reset_values();
    test_read_write();
    test_refused_k();
    test_apply();
    test_apply_order();
    test_status();
    test_reset_in_apply(1'b1);
    test_reset_in_apply(1'b0);
    test_reset_in_status(1'b1);
    test_reset_in_status(1'b0);
    test_both_resets();
    test_held_requests();

    check(lag_worst > 0 && (lag_worst <= 16 || clk_period > 10.0), $sformatf("status lag at most %0d clk_cfg cycles", lag_worst));
    check(cfg_reset_acknowledged > 0 && (cfg_reset_taken_replayed > 0 || clk_period > 10.0) && cfg_reset_replayed > 0,
          "every outcome of rst_cfg_n in an apply");
    $display("status lag at most %0d clk_cfg cycles", lag_worst);
    $display("apply against a first word: before the take %0d, same edge %0d, after %0d",
             first_before, first_same, first_after);
    $display("rst_cfg_n in an apply: acknowledged before it %0d, taken and started again %0d, started again %0d",
             cfg_reset_acknowledged, cfg_reset_taken_replayed, cfg_reset_replayed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    running = 1'b0;
  end

  // WATCHDOG
  initial begin
    while (running && $time < 100ms) begin
      #1us;
    end
    if (running) begin
      $display("watchdog expired");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $fatal(1);
    end
  end

endmodule
