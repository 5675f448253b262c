// BINDINGS
bind jd_factor_control jd_factor_control_checker u_checker (
  .clk        (clk),
  .rst_n      (rst_n),
  .start      (start),
  .abort      (abort),
  .ready_high (ready_high)
);

bind jd_sequencer jd_sequencer_checker u_checker (
  .clk         (clk),
  .rst_n       (rst_n),
  .idle        (phase == PHASE_IDLE),
  .core_active (core_active)
);

bind jd_write_queue jd_write_queue_checker #(.SOURCES (SOURCES)) u_checker (
  .clk   (clk),
  .rst_n (rst_n),
  .clear (clear),
  .push  (push),
  .take  (take),
  .count (32'(count))
);

bind jd_mac_lane jd_mac_lane_checker u_checker (
  .clk            (clk),
  .combine_valid  (combine_valid),
  .combine_scale  (combine_scale),
  .accumulator_re (accumulator_re),
  .accumulator_im (accumulator_im)
);
