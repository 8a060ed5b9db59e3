module hdr_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // both edges of the reset are taken on clk, so a domain enters and leaves reset on a clock edge
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // in test mode the pin drives the domain, so shifting a chain never clears it
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_n),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
