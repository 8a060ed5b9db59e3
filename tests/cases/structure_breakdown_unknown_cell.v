// a cell that the Liberty file lacks has no area, so the breakdown must refuse it
module etretat_hdr(clk, rst_n, in_valid, in_sof, in_eol, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  input in_sof;
  input in_eol;
  output out_valid;
  wire _0_;
  sg13g2_nand4_2 _1_ (
    .A(in_valid),
    .B(in_sof),
    .C(in_eol),
    .D(rst_n),
    .Y(_0_)
  );
  sg13g2_dfrbpq_1 \u_merge.merged_s8[0]$_DFF_PN0_  (
    .Q(out_valid),
    .CLK(clk),
    .D(_0_),
    .RESET_B(rst_n)
  );
endmodule
