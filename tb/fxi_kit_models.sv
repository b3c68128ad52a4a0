module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic latched;

  always_latch if (!CLK) latched = ENA | SE;

  assign GCLK = CLK & latched;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
