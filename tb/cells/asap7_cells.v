// ----------------------------------------------------------------------------
// asap7_cells.v   Behavioural models of the kit cells the RTL uses
// ----------------------------------------------------------------------------

// Clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_q;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;
endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_q;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;
endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_L (
  output Y,
  input  A
);
  assign Y = A;
endmodule
