module hdr_splat
  import hdr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  side_t               side_s8,
  input  frame_cfg_t          cfg_s8,
  input  logic [15:0]         merged_s8,
  output logic [15:0]         luma_s9,
  output logic                linebuf_enable,
  output logic                linebuf_write,
  output logic [LINEBUF_ADDRESS_BITS-1:0] linebuf_address,
  output logic [63:0]         linebuf_write_data,
  input  logic [63:0]         linebuf_read_data,
  output logic                flush_valid,
  input  logic                flush_ready,
  output logic [3:0]          flush_cell,
  output logic [BIN_BITS-1:0] flush_bin,
  output logic [22:0]         flush_sum,
  output logic [7:0]          flush_count,
  output logic                flush_first_line,
  output logic                flush_last_line,
  output logic [3:0]          flush_band,
  output logic                frame_start
);

  typedef struct packed {
    logic [3:0] column;
    logic       first_line;
    logic       last_line;
    logic [3:0] band;
  } segment_t;

  // pixel at stage 8
  logic        pixel;
  logic [1:0]  lane;
  logic [1:0]  lane_left;
  logic [LINEBUF_ADDRESS_BITS-1:0] word;
  logic        first_row;
  logic        line_start;
  logic        in_frame;
  logic        segment_end;
  segment_t    segment;

  assign pixel = side_s8.valid;
  assign lane = side_s8.x[1:0];
  assign lane_left = lane - 2'd1;
  assign word = side_s8.x[LINEBUF_ADDRESS_BITS+1:2];
  assign first_row = (side_s8.y == 11'd0);
  assign line_start = (side_s8.x == 11'd0);
  assign in_frame = pixel && ({1'b0, side_s8.x} < cfg_s8.width) && (side_s8.y < cfg_s8.height);
  assign segment_end = in_frame && ((side_s8.x[6:0] == 7'h7F) || ({1'b0, side_s8.x} == cfg_s8.width - 12'd1));
  assign segment.column = side_s8.x[10:7];
  assign segment.first_line = (side_s8.y[6:0] == 7'd0);
  assign segment.last_line = (side_s8.y[6:0] == 7'h7F) || (side_s8.y == cfg_s8.height - 11'd1);
  assign segment.band = side_s8.y[10:7];

  // line buffer requests
  // The word of the next group is read at lane 0 and the finished word is written at lane 3, so the
  // two never meet. Word 0 of the next line is read one cycle after the end of line, behind its write.
  logic pixel_write;
  logic pixel_read;
  logic prefetch_pending;

`ifdef HDR_XGA
  // A pixel at x >= 1024 lies past the line buffer and makes no access, or its word would wrap onto
  // the line in use. The read ahead at x = 1020 is for such a group, so it is dropped too.
  assign pixel_write = pixel && (lane == 2'd3) && (side_s8.x < 11'(MAX_WIDTH));
  assign pixel_read = pixel && (lane == 2'd0) && !first_row && (side_s8.x < 11'(MAX_WIDTH - 4));
`else
  assign pixel_write = pixel && (lane == 2'd3);
  assign pixel_read = pixel && (lane == 2'd0) && !first_row;
`endif

  logic address_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linebuf_enable <= 1'b0;
      linebuf_write <= 1'b0;
      prefetch_pending <= 1'b0;
    end else begin
      linebuf_enable <= pixel_write || pixel_read || prefetch_pending;
      linebuf_write <= pixel_write;
      prefetch_pending <= (pixel && side_s8.eol) || (prefetch_pending && (pixel_write || pixel_read));
    end
  end

  hdr_clock_gate u_address_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pixel || prefetch_pending),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      linebuf_address <= '0;
    end else if (pixel_write) begin
      linebuf_address <= word;
    end else if (pixel_read) begin
      linebuf_address <= word + LINEBUF_ADDRESS_BITS'(1);
    end else if (prefetch_pending) begin
      linebuf_address <= '0;
    end
  end

  // current line words
  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic lane_clk;

    hdr_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (pixel && (lane == index)),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        linebuf_write_data[16*index +: 16] <= '0;
      end else begin
        linebuf_write_data[16*index +: 16] <= merged_s8;
      end
    end
  end

  // previous line words
  logic        read_delay1;
  logic        read_delay2;
  logic        next_clk;
  logic        current_clk;
  logic [63:0] next_word;
  logic [63:0] current_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
    end else begin
      read_delay1 <= linebuf_enable && !linebuf_write;
      read_delay2 <= read_delay1;
    end
  end

  hdr_clock_gate u_next_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_delay2),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= linebuf_read_data;
    end
  end

  hdr_clock_gate u_current_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pixel && (lane == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
    end else begin
      current_word <= next_word;
    end
  end

  // 2x2 window
  logic [63:0] group_word;
  logic [15:0] left;
  logic [15:0] above;
  logic [15:0] above_left;
  logic [15:0] previous_pixel;

  assign group_word = (lane == 2'd0) ? next_word : current_word;
  assign left = line_start ? merged_s8 : previous_pixel;

  always_comb begin
    if (first_row) begin
      above = merged_s8;
      above_left = left;
    end else begin
      above = group_word[16*lane +: 16];
      if (line_start) begin
        above_left = above;
      end else if (lane == 2'd0) begin
        above_left = current_word[63:48];
      end else begin
        above_left = group_word[16*lane_left +: 16];
      end
    end
  end

  // stage a: pair sums
  // The pair sums feed the slice as luma_s9, which it takes only behind side_s9.valid.
  logic        a_valid;
  logic        a_sof;
  logic        a_start;
  logic        a_end;
  logic [16:0] a_this_line;
  logic [16:0] a_above_line;
  segment_t    a_segment;
  logic        stage_a_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_sof <= 1'b0;
    end else begin
      a_valid <= in_frame;
      a_sof <= pixel && side_s8.sof;
    end
  end

  hdr_clock_gate u_stage_a_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pixel),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_pixel <= '0;
      a_start <= 1'b0;
      a_end <= 1'b0;
      a_this_line <= '0;
      a_above_line <= '0;
      a_segment <= '0;
    end else begin
      previous_pixel <= merged_s8;
      a_start <= (side_s8.x[6:0] == 7'd0);
      a_end <= segment_end;
      a_this_line <= {1'b0, merged_s8} + {1'b0, left};
      a_above_line <= {1'b0, above} + {1'b0, above_left};
      a_segment <= segment;
    end
  end

  // stage b: log luminance
  logic        b_valid;
  logic        b_sof;
  logic        b_start;
  logic        b_end;
  logic [17:0] a_total;
  logic [17:0] b_total;
  logic [15:0] b_luma;
  segment_t    b_segment;

  // the slice takes the same luminance as its intensity coordinate
  assign a_total = {1'b0, a_this_line} + {1'b0, a_above_line};
  assign luma_s9 = a_total[17:2];
  assign b_luma = b_total[17:2];

  // The bin is taken from Y * BINS a stage ahead, so the accumulate select starts from a register.
  localparam int SCALED_BITS = BIN_BITS + 16;

  logic [BIN_BITS-1:0] a_bin;
  logic [BIN_BITS-1:0] b_bin;

  assign a_bin = BIN_BITS'((SCALED_BITS'(luma_s9) * SCALED_BITS'(BINS)) >> 16);

  logic stage_b_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_sof <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_sof <= a_sof;
    end
  end

  hdr_clock_gate u_stage_b_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_start <= 1'b0;
      b_end <= 1'b0;
      b_total <= '0;
      b_bin <= '0;
      b_segment <= '0;
    end else begin
      b_start <= a_start;
      b_end <= a_end;
      b_total <= a_total;
      b_bin <= a_bin;
      b_segment <= a_segment;
    end
  end

  // The restart is taken where the frame's first pixel accumulates, so a segment of the previous
  // frame that is still in the pipeline is dropped together with the queued banks.
  logic restart;

  assign restart = b_sof;
  assign frame_start = restart;

  // accumulator bank
  logic [22:0] sum_bank [BINS];
  logic [7:0]  count_bank [BINS];
  logic [22:0] sum_select [2**BIN_BITS];
  logic [7:0]  count_select [2**BIN_BITS];
  segment_t    bank_segment;
  logic        bank_full;
  logic        clear;
  logic [22:0] base_sum;
  logic [7:0]  base_count;
  logic [22:0] new_sum;
  logic [7:0]  new_count;

  assign clear = bank_full || (b_valid && b_start);
  assign base_sum = clear ? '0 : sum_select[b_bin];
  assign base_count = clear ? '0 : count_select[b_bin];
  assign new_sum = base_sum + {7'd0, b_luma};
  assign new_count = base_count + 8'd1;

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic        hit;
    logic        bin_clk;
    logic [22:0] stored_sum;
    logic [7:0]  stored_count;

    assign hit = b_valid && (b_bin == bin);

    hdr_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (hit || clear),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_sum <= '0;
        stored_count <= '0;
      end else begin
        stored_sum <= hit ? new_sum : '0;
        stored_count <= hit ? new_count : '0;
      end
    end

    assign sum_bank[bin] = stored_sum;
    assign count_bank[bin] = stored_count;
  end

  // bin select, zero past the last bin
  for (genvar bin = 0; bin < 2**BIN_BITS; bin++) begin : g_select
    if (bin < BINS) begin : g_used
      assign sum_select[bin] = sum_bank[bin];
      assign count_select[bin] = count_bank[bin];
    end else begin : g_unused
      assign sum_select[bin] = '0;
      assign count_select[bin] = '0;
    end
  end

  logic segment_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 1'b0;
    end else begin
      bank_full <= b_valid && b_end;
    end
  end

  hdr_clock_gate u_segment_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_segment <= '0;
    end else begin
      bank_segment <= b_segment;
    end
  end

  // flush queue of two banks
  // On a band's last line the blur needs four cycles per entry, so a short last segment can wait behind
  // a full one while the next line starts. The second queued bank takes that segment.
  logic [22:0] queue_sum [2][BINS];
  logic [7:0]  queue_count [2][BINS];
  segment_t    queue_segment [2];
  logic [1:0]  queue_used;
  logic        queue_head;
  logic        queue_tail;
  logic        load;
  logic        take;
  logic        last_take;

  assign queue_tail = (queue_used == 2'd0) ? queue_head : !queue_head;
  assign load = bank_full && !restart && (queue_used != 2'd2);
  assign take = flush_valid && flush_ready;
  assign last_take = take && (flush_bin == BIN_BITS'(BINS - 1));

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic        queue_clk;
    logic [22:0] stored_sum [BINS];
    logic [7:0]  stored_count [BINS];
    segment_t    stored_segment;

    hdr_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (load && (queue_tail == slot)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_sum <= '{default: '0};
        stored_count <= '{default: '0};
        stored_segment <= '0;
      end else begin
        stored_sum <= sum_bank;
        stored_count <= count_bank;
        stored_segment <= bank_segment;
      end
    end

    assign queue_sum[slot] = stored_sum;
    assign queue_count[slot] = stored_count;
    assign queue_segment[slot] = stored_segment;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= '0;
      queue_head <= 1'b0;
      flush_bin <= '0;
    end else if (restart) begin
      queue_used <= '0;
      flush_bin <= '0;
    end else begin
      queue_used <= queue_used + {1'b0, load} - {1'b0, last_take};
      if (last_take) begin
        queue_head <= !queue_head;
      end
      if (last_take) begin
        flush_bin <= '0;
      end else if (take) begin
        flush_bin <= flush_bin + BIN_BITS'(1);
      end
    end
  end

  // flush stream
  logic [22:0] head_sum [2**BIN_BITS];
  logic [7:0]  head_count [2**BIN_BITS];

  for (genvar bin = 0; bin < 2**BIN_BITS; bin++) begin : g_head
    if (bin < BINS) begin : g_used
      assign head_sum[bin] = queue_sum[queue_head][bin];
      assign head_count[bin] = queue_count[queue_head][bin];
    end else begin : g_unused
      assign head_sum[bin] = '0;
      assign head_count[bin] = '0;
    end
  end

  assign flush_valid = (queue_used != 2'd0);
  assign flush_sum = head_sum[flush_bin];
  assign flush_count = head_count[flush_bin];
  assign flush_cell = queue_segment[queue_head].column;
  assign flush_first_line = queue_segment[queue_head].first_line;
  assign flush_last_line = queue_segment[queue_head].last_line;
  assign flush_band = queue_segment[queue_head].band;

endmodule
