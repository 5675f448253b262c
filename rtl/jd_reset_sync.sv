// Reset synchroniser with asynchronous assertion and synchronous release.
module jd_reset_sync (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic reset_n;
  logic sync_stage1;
  logic sync_stage2;

  assign reset_n = rst_a_n & rst_b_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan takes the reset straight from the pins
  assign rst_sync_n = scan_mode ? reset_n : sync_stage2;

endmodule
