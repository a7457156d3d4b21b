// Functional models of the kit cells in the RTL, for runs outside sign-off
module AND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module AO22x2_ASAP7_75t_L (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module HB4xp67_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = A;
endmodule

module INVx2_ASAP7_75t_L (input logic A, output logic Y);
  assign Y = ~A;
endmodule

// Enable latch, transparent while the clock is low
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA | SE;
    end
  end

  assign GCLK = CLK & open_gate;
endmodule
