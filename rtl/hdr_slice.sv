module hdr_slice
  import hdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      merged_s8,
  input  logic [15:0]      luma_s9,
  input  side_t            side_s9,
  input  frame_cfg_t       cfg_s9,
  input  logic             grid_done,
  input  logic             grid_write_valid,
  output logic             grid_write_ready,
  input  logic [1:0]       grid_write_macro,
  input  logic [GRID_ADDRESS_BITS-1:0] grid_write_address,
  input  logic [63:0]      grid_write_data,
  output logic [2:0]       memory_enable,
  output logic [2:0]       memory_write,
  output logic [2:0][GRID_ADDRESS_BITS-1:0] memory_address,
  output logic [2:0][63:0] memory_write_data,
  input  logic [2:0][63:0] memory_read_data,
  output logic [15:0]      base_s15,
  output logic [15:0]      log_s15
);

  localparam int SLOTS = 3;
  localparam int ROWS = 2;
  localparam int LANES = 4;
  localparam int WORDS = (BINS + LANES - 1) / LANES;
  localparam logic [1:0] LAST_WORD = 2'(WORDS - 1);

  typedef logic [15:0] sample_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [1:0] word;
    logic [1:0] macro0;
    logic [1:0] macro1;
  } fill_tag_t;

  function automatic logic [1:0] slot_of(input logic [4:0] column);
    return 2'(column % 5'd3);
  endfunction

  function automatic logic [1:0] macro_of(input logic [3:0] row);
    return 2'(row % 4'd3);
  endfunction

  function automatic logic [1:0] group_of(input logic [3:0] row);
    return 2'(row / 4'd3);
  endfunction

  // k0 = max(c - 8, 0) >> 4 for c = floor(Y * BINS / 4096) = Y[15:12] * BINS + ((Y[11:0] * BINS) >> 12)
  function automatic logic [255:0][BIN_BITS-1:0] bin_table();
    logic [255:0][BIN_BITS-1:0] indices;
    int coarse;

    for (int entry = 0; entry < 256; entry++) begin
      coarse = (entry / 16) * BINS + entry % 16;
      indices[entry] = BIN_BITS'((coarse < 8) ? 0 : (coarse - 8) / 16);
    end
    return indices;
  endfunction

  localparam logic [255:0][BIN_BITS-1:0] BIN_TABLE = bin_table();

  // bins k and min(k + 1, BINS - 1) from one tree, 19 mux2 per bit instead of 30
  function automatic logic [1:0][15:0] select_pair(
    input logic [BINS-1:0][15:0] entries,
    input logic [3:0]            index
  );
    logic [16:0][15:0] padded;
    logic [8:0][15:0] even1;
    logic [7:0][15:0] odd1;
    logic [4:0][15:0] even2;
    logic [3:0][15:0] odd2;
    logic [2:0][15:0] even3;
    logic [1:0][15:0] odd3;
    logic [1:0][15:0] pair3;
    logic [1:0][15:0] pair2;
    logic [1:0][15:0] pair1;
    logic [1:0][15:0] pair0;

    // positions past the last bin repeat it, so k1 clamps and no index leaves the array
    for (int position = 0; position < BINS; position++) begin
      padded[position] = entries[position];
    end
    for (int position = BINS; position < 17; position++) begin
      padded[position] = entries[BINS-1];
    end

    for (int m = 0; m < 8; m++) begin
      even1[m] = padded[2 * m];
      odd1[m] = padded[2 * m + 1];
    end
    even1[8] = padded[16];

    for (int m = 0; m < 4; m++) begin
      even2[m] = even1[2 * m];
      odd2[m] = even1[2 * m + 1];
    end
    even2[4] = even1[8];

    for (int m = 0; m < 2; m++) begin
      even3[m] = even2[2 * m];
      odd3[m] = even2[2 * m + 1];
    end
    even3[2] = even2[4];

    pair3[0] = index[3] ? even3[1] : even3[0];
    pair3[1] = index[3] ? even3[2] : even3[1];

    pair2[0] = index[2] ? odd3[index[3]] : pair3[0];
    pair2[1] = index[2] ? pair3[1] : odd3[index[3]];

    pair1[0] = index[1] ? odd2[index[3:2]] : pair2[0];
    pair1[1] = index[1] ? pair2[1] : odd2[index[3:2]];

    pair0[0] = index[0] ? odd1[index[3:1]] : pair1[0];
    pair0[1] = index[0] ? pair1[1] : odd1[index[3:1]];

    return pair0;
  endfunction

  // stage 9 transport
  logic [15:0] log_s9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_s9 <= '0;
    end else begin
      log_s9 <= merged_s8;
    end
  end

  // stage 10 indices and fractions
  logic [4:0]  last_column;
  logic [3:0]  last_row;
  logic [11:0] column_offset;
  logic [4:0]  column0;
  logic [6:0]  column_fraction;
  logic [1:0]  column0_slot;
  logic [1:0]  column1_slot;
  logic [11:0] row_offset;
  logic [6:0]  row_fraction;
  logic [11:0] next_row_offset;
  logic [3:0]  next_row0;
  logic [3:0]  next_row1;
  logic [3:0]  scaled_low;
  logic        last_line;
  logic        advance;
  logic [4:0]  refill_nominal;
  logic [3:0]  refill_column;

  always_comb begin
    last_column = cfg_s9.cells_x - 5'd1;
    last_row = cfg_s9.cells_y - 4'd1;

    column_offset = {1'b0, side_s9.x} - 12'd64;
    column0 = '0;
    column_fraction = '0;
    if (!column_offset[11]) begin
      column0 = {1'b0, column_offset[10:7]};
      column_fraction = column_offset[6:0];
      if (column0 > last_column) begin
        column0 = last_column;
      end
    end
    column0_slot = slot_of(column0);
    column1_slot = (column0_slot == 2'd2) ? 2'd0 : column0_slot + 2'd1;

    row_offset = {1'b0, side_s9.y} - 12'd64;
    row_fraction = row_offset[11] ? 7'd0 : row_offset[6:0];

    // rows of the next line, for the fetch that the end of this line starts
    next_row_offset = {1'b0, side_s9.y} - 12'd63;
    next_row0 = '0;
    if (!next_row_offset[11]) begin
      next_row0 = next_row_offset[10:7];
      if (next_row0 > last_row) begin
        next_row0 = last_row;
      end
    end
    next_row1 = (next_row0 >= last_row) ? next_row0 : next_row0 + 4'd1;

    // Y settles late, after the splat's adder, so only Y[11:0] is scaled here and stage 11 adds Y[15:12]
    scaled_low = 4'((16'(luma_s9[11:0]) * 16'(BINS)) >> 12);

    last_line = ({1'b0, side_s9.y} + 12'd1) >= {1'b0, cfg_s9.height};

    // c0 steps at x = 128 n + 64, and column n + 2 then replaces column n - 1
    advance = (side_s9.x[6:0] == 7'd64) && (side_s9.x[10:7] != 4'd0)
            && ({1'b0, side_s9.x[10:7]} <= last_column);
    // a slot past the last column gets column C - 1, so the clamped c1 reads real data
    refill_nominal = {1'b0, side_s9.x[10:7]} + 5'd2;
    refill_column = (refill_nominal > last_column) ? last_column[3:0] : refill_nominal[3:0];
  end

  logic                          valid_s10;
  logic                          eol_s10;
  logic                          last_line_s10;
  logic                          advance_s10;
  logic                          grid_valid_s10;
  logic [15:0]                   log_s10;
  logic [15:0]                   luma_s10;
  logic [SLOTS-1:0][ROWS-1:0][3:0] luma_high_s10;
  logic [SLOTS-1:0][ROWS-1:0][3:0] scaled_low_s10;
  logic [ROWS-1:0][1:0][1:0]     slot_s10;
  logic [6:0]                    row_fraction_s10;
  logic [6:0]                    column_fraction_s10;
  logic [3:0]                    refill_column_s10;
  logic [1:0]                    refill_slot_s10;
  logic [3:0]                    next_row0_s10;
  logic [3:0]                    next_row1_s10;

  // markers run on every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s10 <= 1'b0;
      eol_s10 <= 1'b0;
    end else begin
      valid_s10 <= side_s9.valid;
      eol_s10 <= side_s9.eol;
    end
  end

  logic stage10_clk;

  hdr_clock_gate u_stage10_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (side_s9.valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge stage10_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line_s10 <= 1'b0;
      advance_s10 <= 1'b0;
      grid_valid_s10 <= 1'b0;
      log_s10 <= '0;
      luma_s10 <= '0;
      luma_high_s10 <= '0;
      scaled_low_s10 <= '0;
      slot_s10 <= '0;
      row_fraction_s10 <= '0;
      column_fraction_s10 <= '0;
      refill_column_s10 <= '0;
      refill_slot_s10 <= '0;
      next_row0_s10 <= '0;
      next_row1_s10 <= '0;
    end else begin
      last_line_s10 <= last_line;
      advance_s10 <= advance;
      grid_valid_s10 <= cfg_s9.grid_valid;
      log_s10 <= log_s9;
      luma_s10 <= luma_s9;
      // one copy of the bin index inputs per select, to keep the index fanout down
      luma_high_s10 <= {(SLOTS * ROWS){luma_s9[15:12]}};
      scaled_low_s10 <= {(SLOTS * ROWS){scaled_low}};
      for (int row = 0; row < ROWS; row++) begin
        slot_s10[row][0] <= column0_slot;
        slot_s10[row][1] <= column1_slot;
      end
      row_fraction_s10 <= row_fraction;
      column_fraction_s10 <= column_fraction;
      refill_column_s10 <= refill_column;
      refill_slot_s10 <= slot_of(refill_nominal);
      next_row0_s10 <= next_row0;
      next_row1_s10 <= next_row1;
    end
  end

  // fetch sequencer
  logic       grid_pending;
  logic       frame_over;
  logic       fetch_busy;
  logic       fetch_single;
  logic [1:0] fetch_slot;
  logic [1:0] fetch_word;
  logic [3:0] fetch_column;
  logic [1:0] line_macro0;
  logic [1:0] line_group0;
  logic [1:0] line_macro1;
  logic [1:0] line_group1;
  logic       line_half;

  logic       line_start;
  logic       refill_start;
  logic       frame_start;
  logic       fetch_last;
  logic [4:0] next_slot_column;

  assign line_start = valid_s10 & eol_s10 & ~last_line_s10;
  assign refill_start = valid_s10 & advance_s10 & ~eol_s10;
  assign frame_start = grid_pending & frame_over & ~fetch_busy & ~line_start & ~refill_start;
  assign fetch_last = (fetch_word == LAST_WORD) & (fetch_single | (fetch_slot == 2'd2));
  assign next_slot_column = ({3'b0, fetch_slot} + 5'd1 > last_column) ? last_column
                          : {3'b0, fetch_slot} + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_pending <= 1'b0;
      frame_over <= 1'b0;
    end else begin
      if (frame_start) begin
        grid_pending <= 1'b0;
      end
      if (grid_done) begin
        grid_pending <= 1'b1;
      end
      if (valid_s10 & eol_s10 & last_line_s10) begin
        frame_over <= 1'b1;
      end
      if (side_s9.valid & side_s9.sof) begin
        frame_over <= 1'b0;
      end
    end
  end

  // the fetch registers change only on a start or while a job runs
  logic fetch_clk;

  hdr_clock_gate u_fetch_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fetch_busy | line_start | refill_start | (grid_pending & frame_over)),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // one slot for a refill, all three for a line or frame start
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_single <= 1'b0;
    end else if (line_start | frame_start | refill_start) begin
      fetch_single <= ~(line_start | frame_start);
    end
  end

  // a new job replaces the one under way, because its writes land after the old job's
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_column <= '0;
      line_macro0 <= '0;
      line_group0 <= '0;
      line_macro1 <= '0;
      line_group1 <= '0;
      line_half <= 1'b0;
    end else if (line_start | frame_start) begin
      fetch_busy <= 1'b1;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_column <= '0;
      if (line_start) begin
        line_macro0 <= macro_of(next_row0_s10);
        line_group0 <= group_of(next_row0_s10);
        line_macro1 <= macro_of(next_row1_s10);
        line_group1 <= group_of(next_row1_s10);
        line_half <= cfg_s9.read_half;
      end else begin
        line_macro0 <= 2'd0;
        line_group0 <= 2'd0;
        line_macro1 <= (cfg_s9.cells_y >= 4'd2) ? 2'd1 : 2'd0;
        line_group1 <= 2'd0;
        line_half <= ~cfg_s9.read_half;
      end
    end else if (refill_start) begin
      fetch_busy <= 1'b1;
      fetch_slot <= refill_slot_s10;
      fetch_word <= '0;
      fetch_column <= refill_column_s10;
    end else if (fetch_busy) begin
      fetch_word <= (fetch_word == LAST_WORD) ? 2'd0 : fetch_word + 2'd1;
      if (fetch_last) begin
        fetch_busy <= 1'b0;
      end else if (fetch_word == LAST_WORD) begin
        fetch_slot <= fetch_slot + 2'd1;
        fetch_column <= next_slot_column[3:0];
      end
    end
  end

  // grid macro requests, own reads first
  logic [2:0]                        read_macro;
  logic [2:0][GRID_ADDRESS_BITS-1:0] read_address;
  logic                              write_take;

`ifdef HDR_XGA
  // Rows from 6 on (group 2 and up) and columns from 8 on lie past the grid, so their reads are not
  // made. Only a WIDTH or HEIGHT out of range reaches them, and such a frame slices no grid.
  logic       column_inside;
  logic [2:0] row_inside;

  assign column_inside = (fetch_column < 4'(MAX_CELLS_X));

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      row_inside[macro] = ((line_macro0 == 2'(macro)) & (line_group0 < 2'(MAX_CELLS_Y / 3)))
                        | ((line_macro1 == 2'(macro)) & (line_group1 < 2'(MAX_CELLS_Y / 3)));
      read_macro[macro] = fetch_busy & column_inside & row_inside[macro];
      read_address[macro] = {line_half,
                             1'((line_macro0 == 2'(macro)) ? line_group0 : line_group1),
                             1'b0,
                             fetch_column[2:0],
                             fetch_word};
    end
  end
`else
  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      read_macro[macro] = fetch_busy & ((line_macro0 == 2'(macro)) | (line_macro1 == 2'(macro)));
      read_address[macro] = {line_half,
                             (line_macro0 == 2'(macro)) ? line_group0 : line_group1,
                             fetch_column,
                             fetch_word};
    end
  end
`endif

  // a word with macro code 3 matches no macro, so it is taken and dropped
  assign grid_write_ready = ~(fetch_busy & ((line_macro0 == grid_write_macro)
                                          | (line_macro1 == grid_write_macro)));
  assign write_take = grid_write_valid & grid_write_ready;

  // requests and read tags
  // The gate stays open while any request or tag is set, so each clears on its own edge as before.
  fill_tag_t request_tag;
  fill_tag_t access_tag;
  fill_tag_t fill_tag;
  logic      request_clk;

  hdr_clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fetch_busy | grid_write_valid | (|memory_enable)
                  | request_tag.valid | access_tag.valid | fill_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_address <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        memory_enable[macro] <= read_macro[macro] | (write_take & (grid_write_macro == 2'(macro)));
        memory_write[macro] <= ~read_macro[macro] & write_take & (grid_write_macro == 2'(macro));
        memory_address[macro] <= read_macro[macro] ? read_address[macro] : grid_write_address;
      end
    end
  end

  // write data, one register for the three macros
  logic        write_data_clk;
  logic [63:0] write_data;

  hdr_clock_gate u_write_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= grid_write_data;
    end
  end

  assign memory_write_data = {3{write_data}};

  // read tags, aligned with the request, the macro and the read register
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= '0;
      access_tag <= '0;
      fill_tag <= '0;
    end else begin
      request_tag.valid <= fetch_busy;
      request_tag.slot <= fetch_slot;
      request_tag.word <= fetch_word;
      request_tag.macro0 <= line_macro0;
      request_tag.macro1 <= line_macro1;
      access_tag <= request_tag;
      fill_tag <= access_tag;
    end
  end

  // grid cache, column c in slot c mod 3, gated per slot and word
  // lanes of the last word past the last bin are not kept
  logic [3:0][63:0]                           read_words;
  logic [ROWS-1:0][63:0]                      fill_data;
  logic [SLOTS-1:0][ROWS-1:0][BINS-1:0][15:0] cache_bins;

  // macro codes are 0 to 2; code 3 reads macro 2, so the index never leaves the array
  assign read_words = {memory_read_data[2], memory_read_data};
  assign fill_data[0] = read_words[fill_tag.macro0];
  assign fill_data[1] = read_words[fill_tag.macro1];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      localparam int WORD_LANES = (BINS - LANES * word < LANES) ? BINS - LANES * word : LANES;

      logic                                  fill_enable;
      logic                                  fill_clk;
      logic [ROWS-1:0][WORD_LANES-1:0][15:0] entries;

      assign fill_enable = fill_tag.valid & (fill_tag.slot == 2'(slot)) & (fill_tag.word == 2'(word));

      hdr_clock_gate u_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fill_enable),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
          entries <= '0;
        end else begin
          for (int row = 0; row < ROWS; row++) begin
            entries[row] <= fill_data[row][16 * WORD_LANES - 1:0];
          end
        end
      end

      for (genvar row = 0; row < ROWS; row++) begin : g_row
        for (genvar lane = 0; lane < WORD_LANES; lane++) begin : g_lane
          assign cache_bins[slot][row][LANES * word + lane] = entries[row][lane];
        end
      end
    end
  end

  // stage 11 bin index, eight selects and intensity fraction
  logic [SLOTS-1:0][ROWS-1:0][BIN_BITS-1:0] bin_index;
  logic [SLOTS-1:0][ROWS-1:0][1:0][15:0] bin_pair;
  logic [20:0]                           bin_offset;
  logic [ROWS-1:0][1:0][1:0][15:0]       grid_s11;
  logic [7:0]                            bin_fraction_s11;
  logic [6:0]                            row_fraction_s11;
  logic [6:0]                            column_fraction_s11;
  logic                                  valid_s11;
  logic                                  grid_valid_s11;
  logic [15:0]                           log_s11;
  logic [15:0]                           luma_s11;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < ROWS; row++) begin
        bin_index[slot][row] = BIN_TABLE[{luma_high_s10[slot][row], scaled_low_s10[slot][row]}];
        bin_pair[slot][row] = select_pair(cache_bins[slot][row], bin_index[slot][row]);
      end
    end
  end

  // q = Y * BINS - 32768, below zero in the lower half of bin 0
  assign bin_offset = 21'(luma_s10) * 21'(BINS) - 21'd32768;

  // The fetch and the select stage never wait for grid-valid, because the frame-start fetch runs
  // before that decision. Past the select, each pixel's own grid-valid bit stops the interpolation
  // in frames without a grid and the luminance copies in frames with one.
  logic stage11_clk;
  logic interpolation11_clk;
  logic luma11_clk;

  hdr_clock_gate u_stage11_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s10),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  hdr_clock_gate u_interpolation11_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s10 & grid_valid_s10),
    .test_enable (scan_en),
    .gated_clk   (interpolation11_clk)
  );

  hdr_clock_gate u_luma11_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s10 & ~grid_valid_s10),
    .test_enable (scan_en),
    .gated_clk   (luma11_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s11 <= 1'b0;
    end else begin
      valid_s11 <= valid_s10;
    end
  end

  always_ff @(posedge stage11_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_s11 <= '0;
      grid_valid_s11 <= 1'b0;
      log_s11 <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 2; column++) begin
          if (slot_s10[row][column][1]) begin
            grid_s11[row][column] <= bin_pair[2][row];
          end else if (slot_s10[row][column][0]) begin
            grid_s11[row][column] <= bin_pair[1][row];
          end else begin
            grid_s11[row][column] <= bin_pair[0][row];
          end
        end
      end
      grid_valid_s11 <= grid_valid_s10;
      log_s11 <= log_s10;
    end
  end

  always_ff @(posedge interpolation11_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_fraction_s11 <= '0;
      row_fraction_s11 <= '0;
      column_fraction_s11 <= '0;
    end else begin
      bin_fraction_s11 <= bin_offset[20] ? 8'd0 : bin_offset[15:8];
      row_fraction_s11 <= row_fraction_s10;
      column_fraction_s11 <= column_fraction_s10;
    end
  end

  always_ff @(posedge luma11_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_s11 <= '0;
    end else begin
      luma_s11 <= luma_s10;
    end
  end

  // stage 12 intensity step
  logic [ROWS-1:0][1:0][15:0] low_s12;
  logic [ROWS-1:0][1:0][16:0] step_s12;
  logic [7:0]                 bin_fraction_s12;
  logic [6:0]                 row_fraction_s12;
  logic [6:0]                 column_fraction_s12;
  logic                       valid_s12;
  logic                       grid_valid_s12;
  logic [15:0]                log_s12;
  logic [15:0]                luma_s12;

  logic stage12_clk;
  logic interpolation12_clk;
  logic luma12_clk;

  hdr_clock_gate u_stage12_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s11),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  hdr_clock_gate u_interpolation12_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s11 & grid_valid_s11),
    .test_enable (scan_en),
    .gated_clk   (interpolation12_clk)
  );

  hdr_clock_gate u_luma12_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s11 & ~grid_valid_s11),
    .test_enable (scan_en),
    .gated_clk   (luma12_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s12 <= 1'b0;
    end else begin
      valid_s12 <= valid_s11;
    end
  end

  always_ff @(posedge stage12_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_s12 <= 1'b0;
      log_s12 <= '0;
    end else begin
      grid_valid_s12 <= grid_valid_s11;
      log_s12 <= log_s11;
    end
  end

  always_ff @(posedge interpolation12_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_s12 <= '0;
      step_s12 <= '0;
      bin_fraction_s12 <= '0;
      row_fraction_s12 <= '0;
      column_fraction_s12 <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 2; column++) begin
          low_s12[row][column] <= grid_s11[row][column][0];
          step_s12[row][column] <= {1'b0, grid_s11[row][column][1]} - {1'b0, grid_s11[row][column][0]};
        end
      end
      bin_fraction_s12 <= bin_fraction_s11;
      row_fraction_s12 <= row_fraction_s11;
      column_fraction_s12 <= column_fraction_s11;
    end
  end

  always_ff @(posedge luma12_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_s12 <= '0;
    end else begin
      luma_s12 <= luma_s11;
    end
  end

  // stage 13 intensity interpolation
  logic [ROWS-1:0][1:0][25:0]        intensity_sum;
  logic [ROWS-1:0][1:0][15:0]        intensity_s13;
  logic [6:0]                        row_fraction_s13;
  logic [6:0]                        column_fraction_s13;
  logic                              valid_s13;
  logic                              grid_valid_s13;
  logic [15:0]                       log_s13;
  logic [15:0]                       luma_s13;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 2; column++) begin
        intensity_sum[row][column] = $signed({2'b00, low_s12[row][column], 8'd0})
                                   + $signed(step_s12[row][column]) * $signed({1'b0, bin_fraction_s12});
      end
    end
  end

  logic stage13_clk;
  logic interpolation13_clk;
  logic luma13_clk;

  hdr_clock_gate u_stage13_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s12),
    .test_enable (scan_en),
    .gated_clk   (stage13_clk)
  );

  hdr_clock_gate u_interpolation13_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s12 & grid_valid_s12),
    .test_enable (scan_en),
    .gated_clk   (interpolation13_clk)
  );

  hdr_clock_gate u_luma13_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s12 & ~grid_valid_s12),
    .test_enable (scan_en),
    .gated_clk   (luma13_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s13 <= 1'b0;
    end else begin
      valid_s13 <= valid_s12;
    end
  end

  always_ff @(posedge stage13_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_s13 <= 1'b0;
      log_s13 <= '0;
    end else begin
      grid_valid_s13 <= grid_valid_s12;
      log_s13 <= log_s12;
    end
  end

  always_ff @(posedge interpolation13_clk or negedge rst_n) begin
    if (!rst_n) begin
      intensity_s13 <= '0;
      row_fraction_s13 <= '0;
      column_fraction_s13 <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < 2; column++) begin
          intensity_s13[row][column] <= intensity_sum[row][column][23:8];
        end
      end
      row_fraction_s13 <= row_fraction_s12;
      column_fraction_s13 <= column_fraction_s12;
    end
  end

  always_ff @(posedge luma13_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_s13 <= '0;
    end else begin
      luma_s13 <= luma_s12;
    end
  end

  // stage 14 y interpolation
  logic [1:0][16:0] row_step;
  logic [1:0][23:0] row_sum;
  logic [1:0][15:0] row_s14;
  logic [6:0]       column_fraction_s14;
  logic             valid_s14;
  logic             grid_valid_s14;
  logic [15:0]      log_s14;
  logic [15:0]      luma_s14;

  always_comb begin
    for (int column = 0; column < 2; column++) begin
      row_step[column] = {1'b0, intensity_s13[1][column]} - {1'b0, intensity_s13[0][column]};
      row_sum[column] = $signed({1'b0, intensity_s13[0][column], 7'd0})
                      + $signed(row_step[column]) * $signed({1'b0, row_fraction_s13});
    end
  end

  logic stage14_clk;
  logic interpolation14_clk;
  logic luma14_clk;

  hdr_clock_gate u_stage14_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s13),
    .test_enable (scan_en),
    .gated_clk   (stage14_clk)
  );

  hdr_clock_gate u_interpolation14_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s13 & grid_valid_s13),
    .test_enable (scan_en),
    .gated_clk   (interpolation14_clk)
  );

  hdr_clock_gate u_luma14_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s13 & ~grid_valid_s13),
    .test_enable (scan_en),
    .gated_clk   (luma14_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s14 <= 1'b0;
    end else begin
      valid_s14 <= valid_s13;
    end
  end

  always_ff @(posedge stage14_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_s14 <= 1'b0;
      log_s14 <= '0;
    end else begin
      grid_valid_s14 <= grid_valid_s13;
      log_s14 <= log_s13;
    end
  end

  always_ff @(posedge interpolation14_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_s14 <= '0;
      column_fraction_s14 <= '0;
    end else begin
      for (int column = 0; column < 2; column++) begin
        row_s14[column] <= row_sum[column][22:7];
      end
      column_fraction_s14 <= column_fraction_s13;
    end
  end

  always_ff @(posedge luma14_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_s14 <= '0;
    end else begin
      luma_s14 <= luma_s13;
    end
  end

  // stage 15 x interpolation, or L without a valid grid
  logic [16:0] column_step;
  logic [23:0] column_sum;

  assign column_step = {1'b0, row_s14[1]} - {1'b0, row_s14[0]};
  assign column_sum = $signed({1'b0, row_s14[0], 7'd0})
                    + $signed(column_step) * $signed({1'b0, column_fraction_s14});

  // base and log hold the last pixel's values between pixels
  logic stage15_clk;

  hdr_clock_gate u_stage15_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid_s14),
    .test_enable (scan_en),
    .gated_clk   (stage15_clk)
  );

  always_ff @(posedge stage15_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_s15 <= '0;
      log_s15 <= '0;
    end else begin
      base_s15 <= grid_valid_s14 ? column_sum[22:7] : luma_s14;
      log_s15 <= log_s14;
    end
  end

endmodule
