// SEQUENCER
// Lanes and operand network are gated once an idle period outlasts the
// four-stage operation pipeline.
module jd_sequencer_checker (
  input logic clk,
  input logic rst_n,
  input logic idle,
  input logic core_active
);

  localparam int DRAIN_CYCLES = 4;

  int idle_cycles = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 0;
    end else begin
      if (idle && idle_cycles >= DRAIN_CYCLES) begin
        assert (!core_active)
          else $error("lane and operand clocks open after %0d idle cycles", idle_cycles);
      end
      if (!idle) begin
        idle_cycles <= 0;
      end else if (idle_cycles < DRAIN_CYCLES) begin
        idle_cycles <= idle_cycles + 1;
      end
    end
  end

endmodule
