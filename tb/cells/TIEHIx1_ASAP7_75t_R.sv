// Behavioural stand-in for the kit's tie cell in our own simulations
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
