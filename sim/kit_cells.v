// Simulation models of the kit cells that the RTL instantiates
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module DFFHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
