module hdr_frame_timing
  import hdr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_sof,
  input  logic             in_eol,
  input  logic [11:0]      in_raw0,
  input  logic [11:0]      in_raw1,
  input  logic [11:0]      in_raw2,
  input  logic [11:0]      set_width,
  input  logic [10:0]      set_height,
  input  logic [8:0]       set_factor,
  input  logic [15:0]      set_offset,
  input  logic             set_grid_enable,
  input  logic             set_mute,
  input  logic [2:0]       status_clear,
  input  logic             status_clear_toggle,
  output logic [2:0]       status_errors,
  output logic             status_grid_valid,
  output logic             status_in_vblank,
  output logic [15:0]      status_frames,
  output logic [2:0][11:0] raw_s1,
  output side_t            side_s1,
  output side_t            side_s8,
  output side_t            side_s9,
  output logic             valid_s20,
  output logic [22:1]      stage_valid,
  output frame_cfg_t       cfg_s8,
  output frame_cfg_t       cfg_s9,
  output frame_cfg_t       cfg_s16,
  input  logic [15:0]      pixel_s23,
  output logic             out_valid,
  output logic             out_sof,
  output logic             out_eol,
  output logic [15:0]      out_pixel
);

  localparam int ERROR_GEOMETRY = 0;
  localparam int ERROR_HBLANK = 1;
  localparam int ERROR_VBLANK = 2;

  typedef struct packed {
    logic valid;
    logic sof;
    logic eol;
  } marker_t;

  logic        started;
  logic        take;
  logic        frame_start;
  logic [10:0] next_x;
  logic [10:0] next_y;
  logic [10:0] next_x_step;
  logic [10:0] next_y_step;

  frame_cfg_t  cfg_s1;
  logic [11:0] width_s1;
  logic [10:0] height_s1;
  logic [4:0]  cells_x_s1;
  logic [3:0]  cells_y_s1;
  logic [8:0]  factor_s1;
  logic [15:0] offset_s1;
  logic        read_half_s1;
  logic        grid_valid_s1;
  logic        sof_s1;
  logic [11:0] frame_width;
  logic [10:0] frame_height;
  logic        same_size;
  logic [4:0]  cells_x;
  logic [3:0]  cells_y;

  logic        frame_active;
  logic        frame_complete;
  logic        frame_clean;
  logic        last_was_eol;
  logic [10:0] idle_count;
  logic        clear_toggle_seen;

  logic        width_in_range;
  logic        height_in_range;
  logic        at_last_column;
  logic        at_last_line;
  logic        completes_frame;
  logic        geometry_error;
  logic        hblank_error;
  logic        vblank_error;
  logic [2:0]  errors_now;
  logic        clear_now;

  side_t       side_line [2:9];
  marker_t     marker_line [10:23];

  logic        settings_out_of_range;
  logic        geometry_invalid;
  logic        frame_muted;
  logic        mute_now;
  logic        beyond_width;
  logic        hblank_broken_line;
  logic [9:0]  previous_line_words;
  logic        previous_line_overrun;
  logic        first_line;
  logic        zero_now;
  logic [7:2]  stage_sof;
  logic [2:7]  frame_cut;
  logic [2:23] zero_line;

  logic        settings_clk;
  logic        line_words_clk;
  logic        idle_clk;
  logic        cfg_s8_clk;
  logic        cfg_s9_clk;
  logic        cfg_s16_clk;

  // pixels count only from the first in_sof after reset
  assign take = in_valid & (started | in_sof);
  assign frame_start = in_valid & in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (frame_start) begin
      started <= 1'b1;
    end
  end

  // position counters
  assign next_x_step = (next_x == 11'h7FF) ? next_x : next_x + 11'd1;
  assign next_y_step = (next_y == 11'h7FF) ? next_y : next_y + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x <= '0;
      next_y <= '0;
    end else if (take) begin
      if (in_eol) begin
        next_x <= '0;
      end else if (in_sof) begin
        next_x <= 11'd1;
      end else begin
        next_x <= next_x_step;
      end
      if (in_sof) begin
        next_y <= in_eol ? 11'd1 : 11'd0;
      end else if (in_eol) begin
        next_y <= next_y_step;
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_s1 <= '0;
      side_s1 <= '0;
    end else begin
      raw_s1 <= {in_raw2, in_raw1, in_raw0};
      side_s1.valid <= take;
      side_s1.sof <= frame_start;
      side_s1.eol <= take & in_eol;
      side_s1.x <= in_sof ? 11'd0 : next_x;
      side_s1.y <= in_sof ? 11'd0 : next_y;
    end
  end

  // settings, taken while the in_sof pixel is in the input register
  assign sof_s1 = side_s1.valid & side_s1.sof;
  assign frame_width = sof_s1 ? set_width : width_s1;
  assign frame_height = sof_s1 ? set_height : height_s1;
  assign cells_x = (set_width > 12'd1920) ? 5'd16 : 5'(({1'b0, set_width} + 13'd127) >> 7);
  assign cells_y = (set_height > 11'd1408) ? 4'd12 : 4'(({1'b0, set_height} + 12'd127) >> 7);
  assign same_size = (set_width == width_s1) & (set_height == height_s1);

  hdr_clock_gate u_settings_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sof_s1),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_s1 <= '0;
      height_s1 <= '0;
      cells_x_s1 <= '0;
      cells_y_s1 <= '0;
      factor_s1 <= '0;
      offset_s1 <= '0;
      read_half_s1 <= 1'b0;
      status_frames <= '0;
    end else begin
      width_s1 <= set_width;
      height_s1 <= set_height;
      cells_x_s1 <= cells_x;
      cells_y_s1 <= cells_y;
      factor_s1 <= set_factor;
      offset_s1 <= set_offset;
      read_half_s1 <= status_frames[0];
      status_frames <= status_frames + 16'd1;
    end
  end

  assign cfg_s1.width = width_s1;
  assign cfg_s1.height = height_s1;
  assign cfg_s1.cells_x = cells_x_s1;
  assign cfg_s1.cells_y = cells_y_s1;
  assign cfg_s1.factor = factor_s1;
  assign cfg_s1.offset = offset_s1;
  assign cfg_s1.grid_valid = grid_valid_s1;
  assign cfg_s1.read_half = read_half_s1;

  // checks on the pixel in the input register
  assign width_in_range = (set_width >= 12'(MIN_WIDTH)) & (set_width <= 12'(MAX_WIDTH)) & (set_width[1:0] == 2'b00);
  assign height_in_range = (set_height >= 11'(MIN_HEIGHT)) & (set_height <= 11'(MAX_HEIGHT)) & ~set_height[0];
  assign at_last_column = ({1'b0, side_s1.x} == frame_width - 12'd1);
  assign at_last_line = (side_s1.y == frame_height - 11'd1);
  assign completes_frame = side_s1.valid & side_s1.eol & at_last_line;

  always_comb begin
    geometry_error = 1'b0;
    hblank_error = 1'b0;
    vblank_error = 1'b0;
    if (side_s1.valid) begin
      if (side_s1.eol != at_last_column) begin
        geometry_error = 1'b1;
      end
      if (side_s1.sof) begin
        if (~width_in_range | ~height_in_range) begin
          geometry_error = 1'b1;
        end
        if (frame_active & ~frame_complete) begin
          geometry_error = 1'b1;
        end
        if (frame_complete & (idle_count < 11'(MIN_VBLANK))) begin
          vblank_error = 1'b1;
        end
      end else if (frame_complete) begin
        geometry_error = 1'b1;
      end else if (last_was_eol & (idle_count < 11'(MIN_HBLANK))) begin
        hblank_error = 1'b1;
      end
    end
  end

  assign errors_now[ERROR_GEOMETRY] = geometry_error;
  assign errors_now[ERROR_HBLANK] = hblank_error;
  assign errors_now[ERROR_VBLANK] = vblank_error;

  // pixels that leave as zero
  // A pixel is tagged from what the block has taken up to its own stage 1. The tag travels with
  // the markers and clears out_pixel only at the output register.
  assign settings_out_of_range = ~width_in_range | ~height_in_range;
  assign first_line = (side_s1.y == 11'd0);

  always_comb begin
    zero_now = 1'b0;
    if (side_s1.sof) begin
      zero_now = settings_out_of_range;
    end else begin
      if (geometry_invalid | frame_complete | beyond_width) begin
        zero_now = 1'b1;
      end
      if (~first_line & ({1'b0, side_s1.x[10:2]} >= previous_line_words)) begin
        zero_now = 1'b1;
      end
      if (~first_line & previous_line_overrun & (side_s1.x == 11'h7FF)) begin
        zero_now = 1'b1;
      end
      if ((hblank_error | hblank_broken_line) & (side_s1.x[10:4] == 7'd0)) begin
        zero_now = 1'b1;
      end
    end
  end

  assign mute_now = side_s1.sof ? set_mute : frame_muted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_invalid <= 1'b0;
      frame_muted <= 1'b0;
      beyond_width <= 1'b0;
      hblank_broken_line <= 1'b0;
    end else if (side_s1.valid) begin
      if (side_s1.sof) begin
        geometry_invalid <= settings_out_of_range;
        frame_muted <= set_mute;
      end
      beyond_width <= ~side_s1.eol & ((beyond_width & ~side_s1.sof) | at_last_column);
      hblank_broken_line <= ~side_s1.eol & ~side_s1.sof & (hblank_error | hblank_broken_line);
    end
  end

  // the line buffer words that this line wrote in full, for the line after it
  hdr_clock_gate u_line_words_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (side_s1.valid & side_s1.eol),
    .test_enable (scan_en),
    .gated_clk   (line_words_clk)
  );

  always_ff @(posedge line_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_line_words <= '0;
      previous_line_overrun <= 1'b0;
    end else begin
      previous_line_words <= 10'(({1'b0, side_s1.x} + 12'd1) >> 2);
      previous_line_overrun <= beyond_width & ~side_s1.sof & (side_s1.x == 11'h7FF);
    end
  end

  // An in_sof in stage 1 replaces the settings copies before a frame that started up to 6 cycles
  // earlier has loaded them at stage 16, so every pixel of that frame is tagged.
  for (genvar stage = 2; stage <= 7; stage++) begin : g_cut
    assign stage_sof[stage] = side_line[stage].valid & side_line[stage].sof;
    assign frame_cut[stage] = sof_s1 & (|stage_sof[7:stage]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 23; stage++) begin
        zero_line[stage] <= 1'b0;
      end
    end else begin
      zero_line[2] <= side_s1.valid & (zero_now | mute_now);
      for (int stage = 3; stage <= 8; stage++) begin
        zero_line[stage] <= zero_line[stage - 1] | frame_cut[stage - 1];
      end
      for (int stage = 9; stage <= 23; stage++) begin
        zero_line[stage] <= zero_line[stage - 1];
      end
    end
  end

  // frame state and blanking count
  hdr_clock_gate u_idle_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (side_s1.valid | (idle_count != 11'(MIN_VBLANK))),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_complete <= 1'b0;
      last_was_eol <= 1'b0;
      idle_count <= '0;
    end else if (side_s1.valid) begin
      if (side_s1.sof) begin
        frame_active <= 1'b1;
      end
      if (completes_frame) begin
        frame_complete <= 1'b1;
      end else if (side_s1.sof) begin
        frame_complete <= 1'b0;
      end
      last_was_eol <= side_s1.eol;
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 11'd1;
    end
  end

  // grid-valid decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_valid_s1 <= 1'b0;
      frame_clean <= 1'b0;
    end else if (sof_s1) begin
      grid_valid_s1 <= frame_clean & frame_complete & ~vblank_error & same_size & set_grid_enable & ~frame_muted;
      frame_clean <= ~|errors_now;
    end else if (|errors_now) begin
      frame_clean <= 1'b0;
    end
  end

  assign status_grid_valid = grid_valid_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_in_vblank <= 1'b1;
    end else if (completes_frame) begin
      status_in_vblank <= 1'b1;
    end else if (sof_s1) begin
      status_in_vblank <= 1'b0;
    end
  end

  // sticky flags, a flag set in the cycle of a clear stays set
  assign clear_now = status_clear_toggle != clear_toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_errors <= '0;
      clear_toggle_seen <= 1'b0;
    end else begin
      clear_toggle_seen <= status_clear_toggle;
      if (clear_now) begin
        status_errors <= (status_errors & ~status_clear) | errors_now;
      end else begin
        status_errors <= status_errors | errors_now;
      end
    end
  end

  // sideband delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 9; stage++) begin
        side_line[stage] <= '0;
      end
      for (int stage = 10; stage <= 23; stage++) begin
        marker_line[stage] <= '0;
      end
    end else begin
      side_line[2] <= side_s1;
      for (int stage = 3; stage <= 9; stage++) begin
        side_line[stage] <= side_line[stage - 1];
      end
      marker_line[10] <= {side_line[9].valid, side_line[9].sof, side_line[9].eol};
      for (int stage = 11; stage <= 23; stage++) begin
        marker_line[stage] <= marker_line[stage - 1];
      end
    end
  end

  assign side_s8 = side_line[8];
  assign side_s9 = side_line[9];
  assign valid_s20 = marker_line[20].valid;

  // stage valid bits for the pixel path clock gates
  assign stage_valid[1] = side_s1.valid;

  for (genvar stage = 2; stage <= 9; stage++) begin : g_side_valid
    assign stage_valid[stage] = side_line[stage].valid;
  end

  for (genvar stage = 10; stage <= 22; stage++) begin : g_marker_valid
    assign stage_valid[stage] = marker_line[stage].valid;
  end

  // settings follow the frame's first pixel down the pipeline
  hdr_clock_gate u_cfg_s8_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (side_line[7].valid & side_line[7].sof),
    .test_enable (scan_en),
    .gated_clk   (cfg_s8_clk)
  );

  always_ff @(posedge cfg_s8_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_s8 <= '0;
    end else begin
      cfg_s8 <= cfg_s1;
    end
  end

  hdr_clock_gate u_cfg_s9_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (side_line[8].valid & side_line[8].sof),
    .test_enable (scan_en),
    .gated_clk   (cfg_s9_clk)
  );

  always_ff @(posedge cfg_s9_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_s9 <= '0;
    end else begin
      cfg_s9 <= cfg_s8;
    end
  end

  hdr_clock_gate u_cfg_s16_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (marker_line[15].valid & marker_line[15].sof),
    .test_enable (scan_en),
    .gated_clk   (cfg_s16_clk)
  );

  always_ff @(posedge cfg_s16_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_s16 <= '0;
    end else begin
      cfg_s16 <= cfg_s9;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_pixel <= '0;
    end else begin
      out_valid <= marker_line[23].valid;
      out_sof <= marker_line[23].sof;
      out_eol <= marker_line[23].eol;
      out_pixel <= (marker_line[23].valid & ~zero_line[23]) ? pixel_s23 : 16'd0;
    end
  end

endmodule
