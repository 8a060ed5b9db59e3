module hdr_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:1]       stage_valid,
  input  logic [2:0][11:0] raw_s1,
  input  logic [2:0][15:0] lin_s4,
  output logic [15:0]      merged_s8
);

  typedef logic [511:0][22:0] reciprocal_table_t;

  // floor(2^24 / w); sums below 3 never occur and hold 0
  function automatic reciprocal_table_t build_reciprocal_table();
    reciprocal_table_t entries;
    for (int sum = 0; sum < 512; sum++) begin
      if (sum < 3) begin
        entries[sum] = '0;
      end else begin
        entries[sum] = 23'((1 << 24) / sum);
      end
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = build_reciprocal_table();

  logic [2:0][7:0]  weight_s2;
  logic [2:0][7:0]  weight_s3;
  logic [2:0][7:0]  weight_s4;
  logic [8:0]       weight_sum_s3;
  logic [22:0]      reciprocal_s4;
  logic [22:0]      reciprocal_s5;
  logic [22:0]      reciprocal_s6;
  logic [2:0][22:0] product_s5;
  logic [24:0]      sum_s6;
  logic [28:0]      upper_s7;
  logic [24:0]      lower_s7;
  logic [2:0][7:0]  weight;
  logic [36:0]      upper_product;
  logic [35:0]      lower_product;
  logic [28:0]      total;
  logic [8:2]       stage_clk;

  // stage clocks, open for a pixel
  for (genvar stage = 2; stage <= 8; stage++) begin : g_stage
    hdr_clock_gate u_stage_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // hat weights, at least 1
  for (genvar bracket = 0; bracket < 3; bracket++) begin : g_weight
    assign weight[bracket] = (raw_s1[bracket][11] ? {1'b0, ~raw_s1[bracket][10:4]} : {1'b0, raw_s1[bracket][10:4]}) + 8'd1;
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      weight_s2 <= '0;
    end else begin
      weight_s2 <= weight;
    end
  end

  // weight sum and its reciprocal
  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      weight_s3 <= '0;
      weight_sum_s3 <= '0;
    end else begin
      weight_s3 <= weight_s2;
      weight_sum_s3 <= 9'(weight_s2[0]) + 9'(weight_s2[1]) + 9'(weight_s2[2]);
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      weight_s4 <= '0;
      reciprocal_s4 <= '0;
    end else begin
      weight_s4 <= weight_s3;
      reciprocal_s4 <= RECIPROCAL[weight_sum_s3];
    end
  end

  // weighted sum
  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_s5 <= '0;
      product_s5 <= '0;
    end else begin
      reciprocal_s5 <= reciprocal_s4;
      for (int bracket = 0; bracket < 3; bracket++) begin
        product_s5[bracket] <= weight_s4[bracket] * lin_s4[bracket];
      end
    end
  end

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_s6 <= '0;
      sum_s6 <= '0;
    end else begin
      reciprocal_s6 <= reciprocal_s5;
      sum_s6 <= 25'(product_s5[0]) + 25'(product_s5[1]) + 25'(product_s5[2]);
    end
  end

  // product with the reciprocal, split in two halves
  assign upper_product = sum_s6 * reciprocal_s6[22:11];
  assign lower_product = sum_s6 * reciprocal_s6[10:0];

  // the full product stays below 2^40, so the upper half needs 29 bits and the low 11 bits of the lower half carry nothing
  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      upper_s7 <= '0;
      lower_s7 <= '0;
    end else begin
      upper_s7 <= upper_product[28:0];
      lower_s7 <= lower_product[35:11];
    end
  end

  assign total = upper_s7 + 29'(lower_s7);

  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      merged_s8 <= '0;
    end else begin
      merged_s8 <= total[28:13];
    end
  end

endmodule
