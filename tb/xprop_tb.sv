`timescale 1ns / 1ps

module xprop_tb;

  // CLOCKS, RESETS AND PORTS
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  wire m_axis_tlast;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0] scan_out;

  jd_solver dut (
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
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial forever #5.0 clk = ~clk;

  initial begin
    #7.3;
    forever #10.0 clk_cfg = ~clk_cfg;
  end

  // CONTROL OUTPUT SAMPLES
  bit judging = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(input string edge_name);
    samples++;
    if ((^{s_axis_tready, m_axis_tvalid, m_axis_tlast, cfg_ack}) === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown at %0.1f ns (%s): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b cfg_ack %b",
                 $realtime, edge_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, cfg_ack);
    end
  endtask

  always @(posedge clk)
    if (judging)
      sample("clk rise");

  always @(negedge clk)
    if (judging)
      sample("clk fall");

  always @(posedge clk_cfg)
    if (judging)
      sample("clk_cfg rise");

  // REGISTER WRITE
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int edges;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    edges = 0;
    while (cfg_ack !== 1'b1 && edges < 200) begin
      @(posedge clk_cfg);
      edges++;
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    @(posedge clk_cfg);
  endtask

  // SEQUENCE
  initial begin
    // a bad input for the check itself: resets never asserted
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      rst_cfg_n = 1'b1;
    end

    // judged once the reset has been held for its minimum length
    #40.0;
    judging = 1'b1;
    #62.0;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (20) @(negedge clk_cfg);

    // apply the reset set, then a one-word packet that is dropped
    write_register(8'h0C, 32'h1);
    repeat (40) @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    s_axis_tdata = 64'h0123_4567_89AB_CDEF;
    repeat (3) @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (40) @(negedge clk);

    // each reset alone at its minimum length
    #3.1;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    repeat (40) @(negedge clk);
    #3.1;
    rst_cfg_n = 1'b0;
    #40.0;
    rst_cfg_n = 1'b1;
    repeat (100) @(negedge clk);

    $display("xprop: %0d samples of the control outputs, %0d unknown", samples, unknown);
    if (samples > 0 && unknown == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
