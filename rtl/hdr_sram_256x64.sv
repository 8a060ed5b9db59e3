module hdr_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        read_strobe;
  logic        read_clk;
  logic [63:0] macro_data;

  // shifting must never write the array
  assign memory_enable = enable & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // A_DOUT moves only on a read, so the read register loads in the cycle after one. The strobe resets
  // high so that the first edge after a reset still takes the macro output, as an ungated register does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b1;
    end else begin
      read_strobe <= memory_enable & ~write;
    end
  end

  hdr_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // pin-edge register, no logic in front of it
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
