// a register that no structure names must stop the breakdown rather than land in a shared row
module etretat_hdr(clk, rst_n, in_valid, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  output out_valid;
  wire _0_;
  wire _1_;
  sg13g2_inv_1 _2_ (
    .A(in_valid),
    .Y(_0_)
  );
  sg13g2_dfrbpq_1 \u_merge.merged_s8[0]$_DFF_PN0_  (
    .Q(out_valid),
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_merge.spare_s9[0]$_DFF_PN0_  (
    .Q(_1_),
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n)
  );
endmodule
