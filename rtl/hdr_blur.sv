module hdr_blur
  import hdr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  frame_cfg_t          cfg_s8,
  input  logic                frame_start,
  input  logic                flush_valid,
  output logic                flush_ready,
  input  logic [3:0]          flush_cell,
  input  logic [BIN_BITS-1:0] flush_bin,
  input  logic [22:0]         flush_sum,
  input  logic [7:0]          flush_count,
  input  logic                flush_first_line,
  input  logic                flush_last_line,
  input  logic [3:0]          flush_band,
  output logic                band_enable,
  output logic                band_write,
  output logic [BAND_ADDRESS_BITS-1:0] band_address,
  output logic [63:0]         band_write_data,
  input  logic [63:0]         band_read_data,
  output logic                grid_write_valid,
  input  logic                grid_write_ready,
  output logic [1:0]          grid_write_macro,
  output logic [GRID_ADDRESS_BITS-1:0] grid_write_address,
  output logic [63:0]         grid_write_data,
  output logic                grid_done
);

  localparam int FIFO_DEPTH = 4;
  localparam int DIVIDER_STAGES = 8;
  localparam int CELL_BITS = $clog2(MAX_CELLS_X);

  typedef struct packed {
    logic [29:0] sum;
    logic [14:0] count;
  } total_t;

  typedef struct packed {
    logic [31:0] sum;
    logic [16:0] count;
  } blur_t;

  typedef struct packed {
    logic                window;
    logic                valid;
    logic [3:0]          column;
    logic [BIN_BITS-1:0] bin;
    logic                first_term;
    logic                last_term;
    logic                middle_row;
    logic                last_row;
    logic                final_word;
  } context_t;

  typedef struct packed {
    logic [1:0]                   macro;
    logic [GRID_ADDRESS_BITS-1:0] address;
    logic [63:0]                  data;
  } grid_word_t;

  // Every step takes four cycles and each band port access has its own phase: 0 write back,
  // 1 flush read, 2 slot read, 3 slot write. The divider takes the mean in the cycle of phase 1
  // and the two row divisions in phases 0 and 2.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // band of the last line in work
  logic [3:0] band;
  logic       band_middle;
  logic       band_older;

  assign band_middle = (band != 4'd0);
  assign band_older = (band > 4'd1);

  // output of a window step
  function automatic context_t step_output(input logic [4:0] arrival, input logic [BIN_BITS-1:0] bin,
                                           input logic [3:0] step_band, input logic [4:0] cells,
                                           input logic [3:0] rows);
    context_t result;
    result.window = 1'b1;
    if (bin != '0) begin
      result.valid = (arrival != 5'd0);
      result.column = 4'(arrival - 5'd1);
      result.bin = bin - BIN_BITS'(1);
    end else begin
      result.valid = (arrival > 5'd1);
      result.column = 4'(arrival - 5'd2);
      result.bin = BIN_BITS'(BINS - 1);
    end
    result.first_term = (bin == BIN_BITS'(1));
    result.last_term = (bin == '0);
    result.middle_row = (step_band != 4'd0);
    result.last_row = (step_band == rows - 4'd1);
    result.final_word = result.last_row && ({1'b0, result.column} == cells - 5'd1) && result.last_term;
    return result;
  endfunction

  // a grid word ends at lane 3 or at the last bin
  function automatic logic word_end(input logic [BIN_BITS-1:0] bin);
    return (bin[1:0] == 2'd3) || (bin == BIN_BITS'(BINS - 1));
  endfunction

  function automatic logic [2:0] words_needed(input context_t output_step);
    logic [2:0] words;
    words = '0;
    if (output_step.valid && word_end(output_step.bin)) begin
      words = {2'd0, output_step.middle_row} + {2'd0, output_step.last_row};
    end
    return words;
  endfunction

  // step start
  logic                draining;
  logic                drain_tail;
  logic [BIN_BITS-1:0] drain_bin;
  logic [4:0]          drain_cell;
  context_t            flush_output;
  context_t            drain_output;
  logic [2:0]          flush_words;
  logic [2:0]          drain_words;
  logic [2:0]          reserved;
  logic                flush_room;
  logic                drain_room;
  logic                start_flush;
  logic                start_drain;
  logic                line_end;

  assign drain_cell = cfg_s8.cells_x + {4'd0, drain_tail};
  assign flush_output = step_output({1'b0, flush_cell}, flush_bin, flush_band, cfg_s8.cells_x, cfg_s8.cells_y);
  assign drain_output = step_output(drain_cell, drain_bin, band, cfg_s8.cells_x, cfg_s8.cells_y);
  assign flush_words = flush_last_line ? words_needed(flush_output) : 3'd0;
  assign drain_words = words_needed(drain_output);
  assign flush_room = ({1'b0, reserved} + {1'b0, flush_words}) <= 4'(FIFO_DEPTH);
  assign drain_room = ({1'b0, reserved} + {1'b0, drain_words}) <= 4'(FIFO_DEPTH);

  assign flush_ready = (phase == 2'd0) && !draining && flush_room;
  assign start_flush = flush_ready && flush_valid;
  assign start_drain = (phase == 2'd0) && draining && drain_room;
  assign line_end = start_flush && flush_last_line && ({1'b0, flush_cell} == cfg_s8.cells_x - 5'd1) &&
                    (flush_bin == BIN_BITS'(BINS - 1));

  // drain: one step per bin past the last cell, then a tail step for its last bin
  // The next state holds by default, so that the equivalence reference gets no unknown default.
  logic                draining_next;
  logic                drain_tail_next;
  logic [BIN_BITS-1:0] drain_bin_next;

  always_comb begin
    draining_next = draining;
    drain_tail_next = drain_tail;
    drain_bin_next = drain_bin;
    if (line_end) begin
      draining_next = 1'b1;
      drain_tail_next = 1'b0;
      drain_bin_next = '0;
    end else if (start_drain) begin
      if (drain_tail) begin
        draining_next = 1'b0;
      end else if (drain_bin == BIN_BITS'(BINS - 1)) begin
        drain_tail_next = 1'b1;
        drain_bin_next = '0;
      end else begin
        drain_bin_next = drain_bin + BIN_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_tail <= 1'b0;
      drain_bin <= '0;
      band <= '0;
    end else if (frame_start) begin
      draining <= 1'b0;
      drain_tail <= 1'b0;
      drain_bin <= '0;
    end else begin
      draining <= draining_next;
      drain_tail <= drain_tail_next;
      drain_bin <= drain_bin_next;
      if (start_flush && flush_last_line) begin
        band <= flush_band;
      end
    end
  end

  // step registers
  logic                step_valid;
  logic                step_window;
  logic                step_read;
  logic [4:0]          step_cell;
  logic [BIN_BITS-1:0] step_bin;
  logic [22:0]         step_sum;
  logic [7:0]          step_count;
  context_t            step_context;
  logic                step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_window <= 1'b0;
      step_read <= 1'b0;
    end else if (frame_start) begin
      step_valid <= 1'b0;
      step_window <= 1'b0;
    end else if (phase == 2'd0) begin
      step_valid <= start_flush || start_drain;
      step_window <= start_drain || (start_flush && flush_last_line);
      step_read <= start_flush && !flush_first_line;
    end
  end

  // The step bank loads only where a flush entry waits or the drain runs. Elsewhere step_valid falls,
  // and every reader of the bank waits for step_valid.
  hdr_clock_gate u_step_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((phase == 2'd0) && (flush_valid || draining)),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cell <= '0;
      step_bin <= '0;
      step_sum <= '0;
      step_count <= '0;
      step_context <= '0;
    end else if (!frame_start) begin
      if (start_drain) begin
        step_cell <= drain_cell;
        step_bin <= drain_bin;
        step_sum <= '0;
        step_count <= '0;
        step_context <= drain_output;
      end else begin
        step_cell <= {1'b0, flush_cell};
        step_bin <= flush_bin;
        step_sum <= flush_sum;
        step_count <= flush_count;
        step_context <= flush_output;
      end
    end
  end

  // band-end datapath gate
  // A window step loads the datapath from 3 to 27 cycles after it starts and empties the grid context
  // at 28, so the gate stays open while the step register or any context holds one. A stalled grid
  // port only delays later starts. frame_start opens it too, so the contexts' clear never rests on the
  // busy flag, although every context is already empty whenever the flag is low.
  context_t window_context;
  context_t slot_context;
  context_t mean_context;
  context_t row_context;
  context_t queue_context;
  context_t grid_context;
  logic     datapath_busy;
  logic     datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_busy <= 1'b0;
    end else begin
      datapath_busy <= step_window || window_context.window || slot_context.window || mean_context.window ||
                       row_context.window || queue_context.window || grid_context.window;
    end
  end

  hdr_clock_gate u_datapath_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (datapath_busy || frame_start),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // final sums of the last line
  total_t read_total;
  total_t entry_total;
  total_t current;

  assign read_total.sum = band_read_data[29:0];
  assign read_total.count = band_read_data[46:32];
  assign entry_total.sum = (step_read ? read_total.sum : 30'd0) + {7'd0, step_sum};
  assign entry_total.count = (step_read ? read_total.count : 15'd0) + {7'd0, step_count};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if ((phase == 2'd3) && step_window) begin
      current <= entry_total;
    end
  end

  // window of two cells, shifted once per bin
  total_t left_cells [BINS];
  total_t middle_cells [BINS];
  total_t left_term;
  logic   window_step;
  logic   window_clk;

  assign window_step = (phase == 2'd0) && step_valid && step_window;

  hdr_clock_gate u_window_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (window_step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_cells <= '{default: '0};
      middle_cells <= '{default: '0};
    end else begin
      for (int index = 0; index < BINS - 1; index++) begin
        left_cells[index] <= left_cells[index+1];
        middle_cells[index] <= middle_cells[index+1];
      end
      left_cells[BINS-1] <= middle_cells[0];
      middle_cells[BINS-1] <= current;
    end
  end

  // blur in x
  blur_t  x_blur;
  blur_t  x_new;
  blur_t  x_previous;
  blur_t  x_older;
  logic   x_clk;

  assign left_term = (step_cell == 5'd1) ? '0 : left_cells[0];
  assign x_blur.sum = {2'd0, left_term.sum} + {1'b0, middle_cells[0].sum, 1'b0} + {2'd0, current.sum};
  assign x_blur.count = {2'd0, left_term.count} + {1'b0, middle_cells[0].count, 1'b0} + {2'd0, current.count};

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_new <= '0;
    end else if (!frame_start) begin
      x_new <= x_blur;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_context <= '0;
      slot_context <= '0;
      mean_context <= '0;
      row_context <= '0;
      queue_context <= '0;
      grid_context <= '0;
    end else if (frame_start) begin
      window_context <= '0;
      slot_context <= '0;
      mean_context <= '0;
      row_context <= '0;
      queue_context <= '0;
      grid_context <= '0;
    end else if (phase == 2'd0) begin
      window_context <= window_step ? step_context : '0;
      slot_context <= window_context;
      mean_context <= slot_context;
      row_context <= mean_context;
      queue_context <= row_context;
      grid_context <= queue_context;
    end
  end

  hdr_clock_gate u_x_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((phase == 2'd1) && window_context.window),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_previous <= '0;
      x_older <= '0;
    end else begin
      x_previous <= x_new;
      x_older <= x_previous;
    end
  end

  // blur in intensity
  logic [32:0] mean_dividend;
  logic [17:0] mean_divisor;
  blur_t       term_low;
  blur_t       term_high;

  assign term_low = window_context.first_term ? '0 : x_older;
  assign term_high = window_context.last_term ? '0 : x_new;
  assign mean_dividend = {1'b0, term_low.sum} + {x_previous.sum, 1'b0} + {1'b0, term_high.sum};
  assign mean_divisor = {1'b0, term_low.count} + {x_previous.count, 1'b0} + {1'b0, term_high.count};

  // blur in y
  logic [63:0] slot_word;
  logic        slot_clk;
  logic [31:0] older_band;
  logic [31:0] previous_band;
  logic [15:0] fresh_mean;
  logic [15:0] fresh_weight;
  logic [15:0] factor_mean;
  logic [15:0] factor_weight;
  logic [31:0] product;
  logic [31:0] older_product;
  logic [31:0] previous_product;
  logic [31:0] fresh_product;
  logic [32:0] middle_dividend;
  logic [17:0] middle_divisor;
  logic [32:0] last_dividend;
  logic [17:0] last_divisor;

  hdr_clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((phase == 2'd0) && slot_context.valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_word <= '0;
    end else begin
      slot_word <= band_read_data;
    end
  end

  // band b - 2 lies in slot b mod 2, band b - 1 in the other
  assign older_band = !band_older ? 32'd0 : band[0] ? slot_word[63:32] : slot_word[31:0];
  assign previous_band = !band_middle ? 32'd0 : band[0] ? slot_word[31:0] : slot_word[63:32];

  always_comb begin
    case (phase)
      2'd1: begin
        factor_mean = older_band[15:0];
        factor_weight = older_band[31:16];
      end
      2'd2: begin
        factor_mean = previous_band[15:0];
        factor_weight = previous_band[31:16];
      end
      default: begin
        factor_mean = fresh_mean;
        factor_weight = fresh_weight;
      end
    endcase
  end

  assign product = factor_mean * factor_weight;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      older_product <= '0;
      previous_product <= '0;
      fresh_product <= '0;
    end else begin
      if (phase == 2'd1) begin
        older_product <= product;
      end
      if (phase == 2'd2) begin
        previous_product <= product;
      end
      if (phase == 2'd3) begin
        fresh_product <= product;
      end
    end
  end

  assign middle_dividend = {1'b0, older_product} + {previous_product, 1'b0} + {1'b0, fresh_product};
  assign middle_divisor = {2'd0, older_band[31:16]} + {1'b0, previous_band[31:16], 1'b0} + {2'd0, fresh_weight};
  assign last_dividend = {1'b0, previous_product} + {fresh_product, 1'b0};
  assign last_divisor = {2'd0, previous_band[31:16]} + {1'b0, fresh_weight, 1'b0};

  // the last row waits one cycle for a free divider phase
  logic [32:0] held_dividend;
  logic [17:0] held_divisor;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_dividend <= '0;
      held_divisor <= '0;
    end else if (phase == 2'd0) begin
      held_dividend <= last_dividend;
      held_divisor <= last_divisor;
    end
  end

  // shared divider, two quotient bits per stage
  // Quotients of valid sums fit 16 bits because no mean exceeds 65535, so the upper dividend bits
  // start as a remainder below the divisor.
  logic [17:0] remainder [DIVIDER_STAGES + 1];
  logic [15:0] quotient [DIVIDER_STAGES + 1];
  logic [17:0] divisor [DIVIDER_STAGES + 1];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder[0] <= '0;
      quotient[0] <= '0;
      divisor[0] <= '0;
    end else begin
      case (phase)
        2'd1: begin
          remainder[0] <= {1'b0, mean_dividend[32:16]};
          quotient[0] <= mean_dividend[15:0];
          divisor[0] <= mean_divisor;
        end
        2'd0: begin
          remainder[0] <= {1'b0, middle_dividend[32:16]};
          quotient[0] <= middle_dividend[15:0];
          divisor[0] <= middle_divisor;
        end
        default: begin
          remainder[0] <= {1'b0, held_dividend[32:16]};
          quotient[0] <= held_dividend[15:0];
          divisor[0] <= held_divisor;
        end
      endcase
    end
  end

  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : g_divider
    logic [17:0] partial [3];
    logic [15:0] bits [3];

    logic [18:0] trial [2];
    logic [18:0] difference [2];

    assign partial[0] = remainder[stage];
    assign bits[0] = quotient[stage];

    for (genvar step = 0; step < 2; step++) begin : g_bit
      assign trial[step] = {partial[step], bits[step][15]};
      assign difference[step] = trial[step] - {1'b0, divisor[stage]};
      assign partial[step+1] = difference[step][18] ? trial[step][17:0] : difference[step][17:0];
      assign bits[step+1] = {bits[step][14:0], !difference[step][18]};
    end

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[stage+1] <= '0;
        quotient[stage+1] <= '0;
        divisor[stage+1] <= '0;
      end else begin
        remainder[stage+1] <= partial[2];
        quotient[stage+1] <= bits[2];
        divisor[stage+1] <= divisor[stage];
      end
    end
  end

  // quotient, or the bin center for an empty neighborhood
  typedef logic [2**BIN_BITS-1:0][15:0] center_table_t;

  function automatic center_table_t build_center_table();
    center_table_t entries;
    for (int bin = 0; bin < 2**BIN_BITS; bin++) begin
      if (bin < BINS) begin
        entries[bin] = 16'(((2 * bin + 1) * 32768) / BINS);
      end else begin
        entries[bin] = '0;
      end
    end
    return entries;
  endfunction

  localparam center_table_t CENTER = build_center_table();

  logic [15:0]         result;
  logic [BIN_BITS-1:0] result_bin;

  assign result_bin = (phase == 2'd2) ? mean_context.bin : grid_context.bin;
  assign result = (divisor[DIVIDER_STAGES] == 18'd0) ? CENTER[result_bin] : quotient[DIVIDER_STAGES];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_mean <= '0;
      fresh_weight <= '0;
    end else if (phase == 2'd2) begin
      fresh_mean <= result;
      fresh_weight <= divisor[DIVIDER_STAGES][17:2];
    end
  end

  // band port
  // A weight sum W1 is at most 2^17, so W1 >> 2 is taken as bits 17:2 and needs no saturation.
  logic [63:0] slot_update;

  assign slot_update = band[0] ? {divisor[DIVIDER_STAGES][17:2], result, slot_word[31:0]} :
                                 {slot_word[63:32], divisor[DIVIDER_STAGES][17:2], result};

`ifdef HDR_XGA
  // Cells from 8 on lie past the band memory, so their accesses are not made. Only a WIDTH above
  // 1024, which is out of range, reaches them.
  logic [3:0] band_cell;

  always_comb begin
    case (phase)
      2'd0: band_cell = flush_cell;
      2'd1: band_cell = slot_context.column;
      2'd2: band_cell = mean_context.column;
      default: band_cell = step_cell[3:0];
    endcase
  end

`endif
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_enable <= 1'b0;
      band_write <= 1'b0;
    end else begin
      band_enable <= 1'b0;
      band_write <= 1'b0;
      case (phase)
        2'd0: begin
          band_enable <= start_flush && !flush_first_line;
        end
        2'd1: begin
          band_enable <= slot_context.valid;
        end
        2'd2: begin
          band_enable <= mean_context.valid;
          band_write <= 1'b1;
        end
        default: begin
          band_enable <= step_valid && !step_window;
          band_write <= 1'b1;
        end
      endcase
`ifdef HDR_XGA
      if (band_cell >= 4'(MAX_CELLS_X)) begin
        band_enable <= 1'b0;
      end
`endif
    end
  end

  // The address and write data load in every cycle that can enable the port (a waiting flush entry
  // stands in for the start of a flush step), so the macro sees the same values whenever it is enabled.
  logic band_access;
  logic band_port_clk;

  assign band_access = ((phase == 2'd0) && flush_valid) || ((phase == 2'd1) && slot_context.valid) ||
                       ((phase == 2'd2) && mean_context.valid) || ((phase == 2'd3) && step_valid && !step_window);

  hdr_clock_gate u_band_port_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (band_access),
    .test_enable (scan_en),
    .gated_clk   (band_port_clk)
  );

  always_ff @(posedge band_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_address <= '0;
      band_write_data <= '0;
    end else begin
      case (phase)
        2'd0: begin
          band_address <= {1'b0, flush_cell[CELL_BITS-1:0], 4'(flush_bin)};
        end
        2'd1: begin
          band_address <= {1'b1, slot_context.column[CELL_BITS-1:0], 4'(slot_context.bin)};
        end
        2'd2: begin
          band_address <= {1'b1, mean_context.column[CELL_BITS-1:0], 4'(mean_context.bin)};
          band_write_data <= slot_update;
        end
        default: begin
          band_address <= {1'b0, step_cell[CELL_BITS-1:0], 4'(step_bin)};
          band_write_data <= {17'd0, entry_total.count, 2'd0, entry_total.sum};
        end
      endcase
    end
  end

  // grid words
  localparam int LAST_LANE = (BINS - 1) % 4;

  logic        middle_result;
  logic        last_result;
  logic        grid_result;
  logic        grid_push;
  logic        grid_partial;
  logic [3:0]  grid_row;
  logic [1:0]  grid_lane;
  logic [47:0] middle_lanes;
  logic [47:0] last_lanes;
  logic [47:0] held_lanes;
  logic [63:0] grid_data;
  grid_word_t  grid_word;

  assign middle_result = (phase == 2'd1) && grid_context.valid && grid_context.middle_row;
  assign last_result = (phase == 2'd3) && grid_context.valid && grid_context.last_row;
  assign grid_result = middle_result || last_result;
  assign grid_lane = grid_context.bin[1:0];
  assign grid_push = grid_result && word_end(grid_context.bin);
  assign grid_partial = (LAST_LANE != 3) && (grid_context.bin == BIN_BITS'(BINS - 1));
  assign grid_row = middle_result ? band - 4'd1 : band;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_lanes <= '0;
      last_lanes <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (middle_result && (grid_lane == 2'(lane))) begin
          middle_lanes[16*lane +: 16] <= result;
        end
        if (last_result && (grid_lane == 2'(lane))) begin
          last_lanes[16*lane +: 16] <= result;
        end
      end
    end
  end

  // last word of a cell: lanes past the last bin are zero
  assign held_lanes = middle_result ? middle_lanes : last_lanes;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane == 3) begin : g_top
      assign grid_data[48 +: 16] = grid_partial ? 16'd0 : result;
    end else if (lane < LAST_LANE) begin : g_held
      assign grid_data[16*lane +: 16] = held_lanes[16*lane +: 16];
    end else if (lane == LAST_LANE) begin : g_last
      assign grid_data[16*lane +: 16] = grid_partial ? result : held_lanes[16*lane +: 16];
    end else begin : g_past
      assign grid_data[16*lane +: 16] = grid_partial ? 16'd0 : held_lanes[16*lane +: 16];
    end
  end

`ifdef HDR_XGA
  // A word past the grid (row 6 or more, or column 8 or more) takes macro code 3, which no grid macro
  // answers, so the slice drains it from the queue without a write. Only a WIDTH or HEIGHT out of
  // range reaches it.
  assign grid_word.macro = ((grid_row < 4'(MAX_CELLS_Y)) && (grid_context.column < 4'(MAX_CELLS_X))) ?
                           2'(grid_row % 4'd3) : 2'd3;
  assign grid_word.address = {!cfg_s8.read_half, 1'(grid_row / 4'd3), 1'b0, grid_context.column[2:0],
                              2'(grid_context.bin >> 2)};
`else
  assign grid_word.macro = 2'(grid_row % 4'd3);
  assign grid_word.address = {!cfg_s8.read_half, 2'(grid_row / 4'd3), grid_context.column, 2'(grid_context.bin >> 2)};
`endif
  assign grid_word.data = grid_data;

  // grid queue
  // A step that finishes a word reserves its queue entries before it starts, so the queue never
  // overflows while the grid port is busy.
  grid_word_t fifo [FIFO_DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_used;
  logic       grid_take;
  logic       final_pending;
  logic [2:0] starting_words;
  logic       frame_done;

  assign grid_take = grid_write_valid && grid_write_ready;
  assign frame_done = final_pending && grid_take && (fifo_used == 3'd1) && !grid_push;
  assign starting_words = start_drain ? drain_words : start_flush ? flush_words : 3'd0;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic       entry_clk;
    grid_word_t stored;

    hdr_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (grid_push && (fifo_write == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= grid_word;
      end
    end

    assign fifo[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_used <= '0;
      reserved <= '0;
      final_pending <= 1'b0;
      grid_done <= 1'b0;
    end else if (frame_start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_used <= '0;
      reserved <= '0;
      final_pending <= 1'b0;
      grid_done <= 1'b0;
    end else begin
      if (grid_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (grid_take) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_used <= fifo_used + {2'd0, grid_push} - {2'd0, grid_take};
      reserved <= reserved + starting_words - {2'd0, grid_take};
      grid_done <= frame_done;
      if (last_result && grid_context.final_word) begin
        final_pending <= 1'b1;
      end else if (frame_done) begin
        final_pending <= 1'b0;
      end
    end
  end

  assign grid_write_valid = (fifo_used != 3'd0);
  assign grid_write_macro = fifo[fifo_read].macro;
  assign grid_write_address = fifo[fifo_read].address;
  assign grid_write_data = fifo[fifo_read].data;

endmodule
