module hdr_clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic divide_enable,
  output logic divided_clk
);

  logic enable_q;

  // the enable is registered at the pin and never reset, so no reset moves the phase
  always_ff @(posedge clk) begin
    enable_q <= divide_enable;
  end

  hdr_clock_gate u_gate (
    .clk         (clk),
    // no reset may re-phase clk_axi, so this gate stays on its enable in reset
    .rst_n       (1'b1),
    .enable      (enable_q),
    .test_enable (test_mode),
    .gated_clk   (divided_clk)
  );

endmodule
