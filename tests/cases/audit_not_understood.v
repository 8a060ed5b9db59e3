// an always block is no gate netlist, so the audit must refuse it rather than pass it
module not_understood (a, y);
  input a;
  output reg y;
  sg13g2_inv_2 drive (.Y(n1), .A(a));
  always @(a) y = ~a;
endmodule
