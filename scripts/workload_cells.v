// Clock gate model for the activity build

// The kit's model of this cell is a UDP, which the activity build cannot
// read, so it is given here by its function: a latch open while CLK is low,
// ANDed with CLK
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable;

  always @(*) begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
