module hdr_compress
  import hdr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [22:15] stage_valid,
  input  logic [15:0]  base_s15,
  input  logic [15:0]  log_s15,
  input  frame_cfg_t   cfg_s16,
  output logic [7:0]   curve_address_s20,
  input  logic [31:0]  curve_data_s22,
  output logic [15:0]  pixel_s23
);

  typedef logic [16:0][16:0] exponent_table_t;

  // round(32768 * 2^(j / 16))
  function automatic exponent_table_t build_exponent_table();
    exponent_table_t entries;
    for (int j = 0; j <= 16; j++) begin
      entries[j] = 17'(int'(32768.0 * 2.0 ** (real'(j) / 16.0)));
    end
    return entries;
  endfunction

  localparam exponent_table_t EXPONENT = build_exponent_table();

  logic [15:0]        base_s16;
  logic [15:0]        log_s16;
  logic [16:0]        scaled_s17;
  logic signed [17:0] detail_s17;
  logic [15:0]        out_log_s18;
  logic [15:0]        mantissa_s19;
  logic [3:0]         shift_s19;
  logic [15:0]        linear_s20;
  logic [7:0]         fraction_s21;
  logic [7:0]         fraction_s22;

  logic [24:0]        scaled_product;
  logic signed [18:0] out_log_sum;
  logic [3:0]         segment;
  logic [7:0]         segment_fraction;
  logic [16:0]        segment_start;
  logic [11:0]        segment_rise;
  logic [19:0]        rise_product;
  logic [30:0]        shifted;
  logic [15:0]        curve_value;
  logic signed [15:0] curve_slope;
  logic signed [23:0] curve_step;
  logic signed [17:0] curve_sum;
  logic [23:16]       stage_clk;

  // stage clocks, open for a pixel
  for (genvar stage = 16; stage <= 23; stage++) begin : g_stage
    hdr_clock_gate u_stage_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // transport
  always_ff @(posedge stage_clk[16] or negedge rst_n) begin
    if (!rst_n) begin
      base_s16 <= '0;
      log_s16 <= '0;
    end else begin
      base_s16 <= base_s15;
      log_s16 <= log_s15;
    end
  end

  // base scale and detail with offset
  assign scaled_product = cfg_s16.factor * base_s16;

  always_ff @(posedge stage_clk[17] or negedge rst_n) begin
    if (!rst_n) begin
      scaled_s17 <= '0;
      detail_s17 <= '0;
    end else begin
      scaled_s17 <= scaled_product[24:8];
      detail_s17 <= $signed({2'b00, log_s16}) - $signed({2'b00, base_s16}) + 18'($signed(cfg_s16.offset));
    end
  end

  // out_log
  assign out_log_sum = $signed({2'b00, scaled_s17}) + 19'(detail_s17);

  always_ff @(posedge stage_clk[18] or negedge rst_n) begin
    if (!rst_n) begin
      out_log_s18 <= '0;
    end else if (out_log_sum[18]) begin
      out_log_s18 <= '0;
    end else if (out_log_sum[17:16] != 2'b00) begin
      out_log_s18 <= '1;
    end else begin
      out_log_s18 <= out_log_sum[15:0];
    end
  end

  // exp2 mantissa
  assign segment = out_log_s18[11:8];
  assign segment_fraction = out_log_s18[7:0];
  assign segment_start = EXPONENT[segment];
  assign segment_rise = 12'(EXPONENT[5'(segment) + 5'd1] - EXPONENT[segment]);
  assign rise_product = segment_rise * segment_fraction;

  always_ff @(posedge stage_clk[19] or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_s19 <= '0;
      shift_s19 <= '0;
    end else begin
      mantissa_s19 <= 16'(segment_start + 17'(rise_product[19:8]));
      shift_s19 <= out_log_s18[15:12];
    end
  end

  // exp2 shift
  assign shifted = 31'(mantissa_s19) << shift_s19;

  always_ff @(posedge stage_clk[20] or negedge rst_n) begin
    if (!rst_n) begin
      linear_s20 <= '0;
    end else begin
      linear_s20 <= shifted[30:15];
    end
  end

  assign curve_address_s20 = linear_s20[15:8];

  // fraction waits for the curve read
  always_ff @(posedge stage_clk[21] or negedge rst_n) begin
    if (!rst_n) begin
      fraction_s21 <= '0;
    end else begin
      fraction_s21 <= linear_s20[7:0];
    end
  end

  always_ff @(posedge stage_clk[22] or negedge rst_n) begin
    if (!rst_n) begin
      fraction_s22 <= '0;
    end else begin
      fraction_s22 <= fraction_s21;
    end
  end

  // curve interpolation
  assign curve_value = curve_data_s22[15:0];
  assign curve_slope = curve_data_s22[31:16];
  assign curve_step = curve_slope * $signed({1'b0, fraction_s22});
  assign curve_sum = $signed({2'b00, curve_value}) + 18'(curve_step >>> 8);

  always_ff @(posedge stage_clk[23] or negedge rst_n) begin
    if (!rst_n) begin
      pixel_s23 <= '0;
    end else if (curve_sum[17]) begin
      pixel_s23 <= '0;
    end else if (curve_sum[16]) begin
      pixel_s23 <= '1;
    end else begin
      pixel_s23 <= curve_sum[15:0];
    end
  end

endmodule
