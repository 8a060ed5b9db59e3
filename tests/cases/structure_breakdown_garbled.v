// behavioural code is no gate netlist, so the breakdown must stop at the line it cannot read
module etretat_hdr(clk, in_valid, out_valid);
  input clk;
  input in_valid;
  output out_valid;
  wire _0_;
  sg13g2_inv_1 _1_ (
    .A(in_valid),
    .Y(_0_)
  );
  always @(posedge clk) out_valid <= _0_;
endmodule
