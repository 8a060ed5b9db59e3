module hdr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is open in reset, so the registers behind it see clock edges while their reset is low. A
  // simulator that starts with the reset already low sees no reset edge and loads the reset values only
  // on a clock edge.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
