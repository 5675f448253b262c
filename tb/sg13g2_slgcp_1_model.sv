`timescale 1ns / 1ps

// Read from Liberty, the kit's clock gate has no function, so gate simulations take this model of
// its statetable: a latch open while CLK is low holds GATE or SCE, and GCLK is CLK and the latch.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
