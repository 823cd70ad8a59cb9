// Bad-input case for flow/eco_proof.tcl: gold side, three endpoints
module gold (input s0, input s1, input s2, output e0, output e1, output e2);
  wire g0, g1;
  assign g0 = ~(s0 & s1);
  assign g1 = g0 | s2;
  assign e0 = g1;
  assign e1 = s0 ^ s1;
  // e2 is 1 only when all three sources are 0, a condition that random
  // words at even odds rarely give
  assign e2 = ~(s0 | s1 | s2);
endmodule
