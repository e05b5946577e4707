// Simulation model of the kit cell NOR2x2_ASAP7_75t_SL, function only
module NOR2x2_ASAP7_75t_SL (Y, A, B);
  output Y;
  input A;
  input B;

  assign Y = ~(A | B);

endmodule
