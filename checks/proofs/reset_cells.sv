// behavioural models of the kit cells in the reset synchronizer's scan bypass, for the proofs
module INVx2_ASAP7_75t_L (input A, output Y);
  assign Y = !A;
endmodule

module NOR2x1_ASAP7_75t_L (input A, input B, output Y);
  assign Y = !(A | B);
endmodule
