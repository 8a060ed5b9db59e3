// out_valid comes from a flop that no reset reaches, so it stays unknown after reset
`ifdef HDR_XGA
module etretat_hdr_xga (
`else
module etretat_hdr (
`endif
    clk, rst_n, in_valid, in_sof, in_eol, in_raw0, in_raw1, in_raw2, out_valid, out_sof, out_eol, out_pixel,
    rst_axi_n, clk_axi_en, axi_awaddr, axi_awprot, axi_awvalid, axi_awready, axi_wdata, axi_wstrb,
    axi_wvalid, axi_wready, axi_bresp, axi_bvalid, axi_bready, axi_araddr, axi_arprot, axi_arvalid,
    axi_arready, axi_rdata, axi_rresp, axi_rvalid, axi_rready, scan_clk, test_mode, scan_en, scan_in,
    scan_out);
  input clk;
  input rst_n;
  input in_valid;
  input in_sof;
  input in_eol;
  input [11:0] in_raw0;
  input [11:0] in_raw1;
  input [11:0] in_raw2;
  output out_valid;
  output out_sof;
  output out_eol;
  output [15:0] out_pixel;
  input rst_axi_n;
  input clk_axi_en;
  input [13:0] axi_awaddr;
  input [2:0] axi_awprot;
  input axi_awvalid;
  output axi_awready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input axi_wvalid;
  output axi_wready;
  output [1:0] axi_bresp;
  output axi_bvalid;
  input axi_bready;
  input [13:0] axi_araddr;
  input [2:0] axi_arprot;
  input axi_arvalid;
  output axi_arready;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  output axi_rvalid;
  input axi_rready;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire low;
  wire high;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));

  sg13g2_dfrbpq_1 valid_reg (.Q(out_valid), .CLK(clk), .D(out_valid), .RESET_B(high));

  sg13g2_buf_2 sof_buffer (.X(out_sof), .A(low));
  sg13g2_buf_2 eol_buffer (.X(out_eol), .A(low));
  sg13g2_buf_2 awready_buffer (.X(axi_awready), .A(low));
  sg13g2_buf_2 wready_buffer (.X(axi_wready), .A(low));
  sg13g2_buf_2 bvalid_buffer (.X(axi_bvalid), .A(low));
  sg13g2_buf_2 arready_buffer (.X(axi_arready), .A(low));
  sg13g2_buf_2 rvalid_buffer (.X(axi_rvalid), .A(low));
endmodule
