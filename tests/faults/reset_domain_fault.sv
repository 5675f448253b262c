// A clk register cleared by the configuration reset, which the reset-domain check must refuse.
module reset_domain_fault (
  input  logic clk,
  input  logic clk_cfg,
  input  logic rst_n,
  input  logic rst_cfg_n,
  input  logic data,
  output logic config_q,
  output logic compute_q
);

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      config_q <= 1'b0;
    end else begin
      config_q <= data;
    end
  end

  // Deliberate fault: rst_cfg_n reaches a clk flop asynchronously
  always_ff @(posedge clk or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      compute_q <= 1'b0;
    end else if (rst_n) begin
      compute_q <= config_q;
    end
  end

endmodule
