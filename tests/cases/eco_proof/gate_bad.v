// Bad-input case for flow/eco_proof.tcl: e2 misses the term of s2, so it
// differs from gold only where s0 and s1 are 0 and s2 is 1
module gate (input s0, input s1, input s2, output e0, output e1, output e2);
  wire l0;
  assign l0 = ~s0 | ~s1;
  assign e0 = l0 | s2;
  assign e1 = (s0 & ~s1) | (~s0 & s1);
  assign e2 = ~(s0 | s1);
endmodule
