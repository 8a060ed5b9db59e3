module etretat_hdr(clk, rst_n, in_valid, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  output out_valid;
  wire _0_;
  sg13g2_buf_1 _1_ (
    .A(in_valid),
    .X(_0_)
  );
  hdr_merge u_merge (
    .clk(clk),
    .rst_n(rst_n)
  );
  hdr_sram_256x32 u_lin0 (
    .clk(clk)
  );
  hdr_sram_256x32 u_ocurve (
    .clk(clk)
  );
endmodule
