// SLVT cell names for the kit models

// The kit ships behavioural models for its RVT cells only. The SLVT cells have the same function, so each name
// used by the controller is mapped onto the RVT model here.

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module OR2x2_ASAP7_75t_SL (Y, A, B);
  output Y;
  input  A;
  input  B;

  OR2x2_ASAP7_75t_R model (.Y(Y), .A(A), .B(B));
endmodule
