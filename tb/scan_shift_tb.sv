`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH = 4096;  // longer than any chain
  localparam int HEADER = 8;
  localparam int REPEATS = 32;
  localparam int PATTERN = HEADER + 4 * REPEATS;
  localparam int CYCLES = FLUSH + PATTERN + FLUSH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks come from one tester source in shift
  jd_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_cfg(clk),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  bit seen [CHAINS][CYCLES];

  // PATTERN
  // Header 1110 1 and the chain number, then 0011 repeated. Zeros before and after.
  function automatic bit pattern_bit(input int chain, input int position);
    logic [HEADER-1:0] header;
    header = {5'b11101, 3'(chain)};
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < HEADER)
      return header[HEADER-1-position];
    return (position - HEADER) % 4 >= 2;
  endfunction

  function automatic bit sent(input int chain, input int cycle);
    return pattern_bit(chain, cycle - FLUSH);
  endfunction

  // CLOCK
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // SHIFT
  // Each bit is driven and each output read at the falling edge ahead of rising edge number cycle.
  initial begin
    int failures;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("ERROR: no +length%0d", chain);
        failures++;
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent(chain, cycle);
      end
    end

    // CHECK
    // The first one after the flush gives the measured length, and every bit from the end of the
    // flush on must match the pattern delayed by exactly the expected length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle]) begin
          measured[chain] = cycle - FLUSH;
          break;
        end
      end
      mismatches[chain] = 0;
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] != sent(chain, cycle - expected[chain]))
          mismatches[chain]++;
      end
      if (measured[chain] != expected[chain] || mismatches[chain] != 0 || expected[chain] <= 0)
        failures++;
      $display("chain %0d expected %0d measured %0d mismatches %0d %s", chain, expected[chain], measured[chain],
               mismatches[chain], measured[chain] == expected[chain] && mismatches[chain] == 0 ? "pass" : "FAIL");
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
