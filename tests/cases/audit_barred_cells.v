// a four-input mux and a drive-1 NAND, both off the approved list, beside an allowed inverter
module barred (a, b, c, d, s0, s1, y, z);
  input a;
  input b;
  input c;
  input d;
  input s0;
  input s1;
  output y;
  output z;
  wire n1;

  sg13g2_mux4_1 select (.X(n1), .A0(a), .A1(b), .A2(c), .A3(d), .S0(s0), .S1(s1));
  sg13g2_nand2_1 gate (.Y(z), .A(a), .B(b));
  sg13g2_inv_2 drive (.Y(y), .A(n1));
endmodule
