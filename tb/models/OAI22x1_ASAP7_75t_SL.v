// Simulation model of the kit cell OAI22x1_ASAP7_75t_SL, function only
module OAI22x1_ASAP7_75t_SL (Y, A1, A2, B1, B2);
  output Y;
  input A1;
  input A2;
  input B1;
  input B2;

  assign Y = ~((A1 | A2) & (B1 | B2));

endmodule
