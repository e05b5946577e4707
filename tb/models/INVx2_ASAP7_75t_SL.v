// Simulation model of the kit cell INVx2_ASAP7_75t_SL, function only
module INVx2_ASAP7_75t_SL (Y, A);
  output Y;
  input A;

  assign Y = ~A;

endmodule
