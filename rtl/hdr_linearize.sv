module hdr_linearize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:1]  stage_valid,
  input  logic [11:0] raw_s1,
  input  logic [31:0] table_data_s3,
  output logic [15:0] lin_s4
);

  logic [3:0]         fraction_s2;
  logic [3:0]         fraction_s3;
  logic [15:0]        value;
  logic signed [15:0] slope;
  logic signed [19:0] step;
  logic signed [17:0] sum;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;

  // stage clocks, open for a pixel
  hdr_clock_gate u_stage2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  hdr_clock_gate u_stage3_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  hdr_clock_gate u_stage4_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  // low code bits wait beside the table read
  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_s2 <= '0;
    end else begin
      fraction_s2 <= raw_s1[3:0];
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_s3 <= '0;
    end else begin
      fraction_s3 <= fraction_s2;
    end
  end

  // value plus slope times fraction
  assign value = table_data_s3[15:0];
  assign slope = table_data_s3[31:16];
  assign step = slope * $signed({1'b0, fraction_s3});
  assign sum = $signed({2'b00, value}) + 18'(step >>> 4);

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      lin_s4 <= '0;
    end else if (sum[17]) begin
      lin_s4 <= '0;
    end else if (sum[16]) begin
      lin_s4 <= '1;
    end else begin
      lin_s4 <= sum[15:0];
    end
  end

endmodule
