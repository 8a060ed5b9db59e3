package hdr_model_pkg;

  localparam int LATENCY = 24;
  localparam int BINS = hdr_pkg::BINS;
  localparam int CELL = 128;

  // frame range of the part, whose maxima are also the reset values of WIDTH and HEIGHT
`ifdef HDR_XGA
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 768;
  localparam logic [31:0] ID_VALUE = 32'h4844_5801;
`else
  localparam int MAX_WIDTH = 2048;
  localparam int MAX_HEIGHT = 1536;
  localparam logic [31:0] ID_VALUE = 32'h4844_5201;
`endif
  localparam int MIN_WIDTH = 256;
  localparam int MIN_HEIGHT = 128;
  localparam int MAX_COLUMNS = MAX_WIDTH / CELL;
  localparam int MAX_ROWS = MAX_HEIGHT / CELL;

  localparam int MIN_HBLANK = 32;
  localparam int MIN_VBLANK = 1024;
  localparam int LAST_POSITION = 2047;
  localparam int EARLY_SOF_EDGES = 6;
  localparam int BLANK_ZERO_PIXELS = 16;

  // address map
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0004;
  localparam logic [13:0] ADDR_WIDTH = 14'h0008;
  localparam logic [13:0] ADDR_HEIGHT = 14'h000C;
  localparam logic [13:0] ADDR_FACTOR = 14'h0010;
  localparam logic [13:0] ADDR_OFFSET = 14'h0014;
  localparam logic [13:0] ADDR_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_FRAMES = 14'h001C;
  localparam logic [13:0] ADDR_LIN0 = 14'h1000;
  localparam logic [13:0] ADDR_LIN1 = 14'h1400;
  localparam logic [13:0] ADDR_LIN2 = 14'h1800;
  localparam logic [13:0] ADDR_OCURVE = 14'h1C00;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // status bits
  localparam int GEOMETRY_ERROR = 0;
  localparam int HBLANK_ERROR = 1;
  localparam int VBLANK_ERROR = 2;
  localparam int GRID_VALID = 8;
  localparam int IN_VBLANK = 9;
  localparam int CORE_RESET = 10;

  typedef struct {
    bit grid_enable;
    int width;
    int height;
    int factor;
    int offset;
    bit mute;
  } settings_t;

  function automatic int clamp16(longint value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return int'(value);
  endfunction

  function automatic int word_value(logic [31:0] word);
    return int'({16'd0, word[15:0]});
  endfunction

  function automatic int word_slope(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  // linearize and merge

  function automatic int linearize(logic [31:0] word, int raw);
    int product;
    product = word_slope(word) * (raw & 15);
    return clamp16(longint'(word_value(word)) + longint'(product >>> 4));
  endfunction

  function automatic int hat_weight(int raw);
    int low;
    low = (raw < 4095 - raw) ? raw : 4095 - raw;
    return (low >> 4) + 1;
  endfunction

  function automatic int reciprocal(int weight_sum);
    return (1 << 24) / weight_sum;
  endfunction

  function automatic int merge(int raw[3], int lin[3]);
    longint weighted;
    longint weight_sum;
    weighted = 0;
    weight_sum = 0;
    for (int i = 0; i < 3; i++) begin
      weighted += longint'(hat_weight(raw[i])) * lin[i];
      weight_sum += hat_weight(raw[i]);
    end
    return int'((weighted * reciprocal(int'(weight_sum))) >> 24);
  endfunction

  // compress

  function automatic int compress(settings_t settings, int base, int lum);
    longint scaled;
    scaled = (longint'(settings.factor) * base) >> 8;
    return clamp16(scaled + (lum - base) + settings.offset);
  endfunction

  function automatic int exp_entry(int j);
    int table_e[17] = '{32768, 34219, 35734, 37316, 38968, 40693, 42495, 44376, 46341,
                        48393, 50535, 52773, 55109, 57549, 60097, 62757, 65536};
    return table_e[j];
  endfunction

  function automatic int exp2(int out_log);
    int i;
    int j;
    int f;
    longint mantissa;
    i = out_log >> 12;
    j = (out_log >> 8) & 15;
    f = out_log & 255;
    mantissa = exp_entry(j) + (((exp_entry(j + 1) - exp_entry(j)) * f) >> 8);
    return int'((mantissa << i) >> 15);
  endfunction

  function automatic int output_curve(logic [31:0] word, int linear);
    int product;
    product = word_slope(word) * (linear & 255);
    return clamp16(longint'(word_value(word)) + longint'(product >>> 8));
  endfunction

  function automatic int center(int bin);
    return ((2 * bin + 1) * 32768) / BINS;
  endfunction

  function automatic int bin_of(int luma);
    return (luma * BINS) >> 16;
  endfunction

  // lowest luminance of bin k
  function automatic int bin_edge(int bin);
    return (65536 * bin + BINS - 1) / BINS;
  endfunction

  // lowest luminance that the slice places at k0 = k with fk = 0
  function automatic int slice_knot(int bin);
    return (32768 + 65536 * bin + BINS - 1) / BINS;
  endfunction

  function automatic int tap(int delta);
    return (delta == 0) ? 2 : 1;
  endfunction

  // grid built from one frame's log radiance
  class hdr_grid;
    int columns;
    int rows;
    int width;
    int height;
    longint sum[MAX_ROWS][MAX_COLUMNS][BINS];
    longint count[MAX_ROWS][MAX_COLUMNS][BINS];
    int mean1[MAX_ROWS][MAX_COLUMNS][BINS];
    int weight1[MAX_ROWS][MAX_COLUMNS][BINS];
    int value[MAX_ROWS][MAX_COLUMNS][BINS];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      columns = (width + CELL - 1) / CELL;
      rows = (height + CELL - 1) / CELL;
      if (columns > MAX_COLUMNS) columns = MAX_COLUMNS;
      if (rows > MAX_ROWS) rows = MAX_ROWS;
      for (int r = 0; r < MAX_ROWS; r++)
        for (int c = 0; c < MAX_COLUMNS; c++)
          for (int k = 0; k < BINS; k++) begin
            sum[r][c][k] = 0;
            count[r][c][k] = 0;
            mean1[r][c][k] = 0;
            weight1[r][c][k] = 0;
            value[r][c][k] = 0;
          end
    endfunction

    // lum holds L row by row, width entries per row
    function void build(int lum[]);
      int x_left;
      int y_up;
      int luminance;
      int bin;
      for (int y = 0; y < height; y++) begin
        y_up = (y > 0) ? y - 1 : y;
        for (int x = 0; x < width; x++) begin
          x_left = (x > 0) ? x - 1 : x;
          luminance = (lum[y * width + x] + lum[y * width + x_left] +
                       lum[y_up * width + x] + lum[y_up * width + x_left]) >> 2;
          bin = bin_of(luminance);
          sum[y / CELL][x / CELL][bin] += luminance;
          count[y / CELL][x / CELL][bin] += 1;
        end
      end
      blur();
    endfunction

    function void blur();
      longint v1;
      longint w1;
      longint v2;
      longint w2;
      int weight;

      // x and intensity
      for (int b = 0; b < rows; b++)
        for (int c = 0; c < columns; c++)
          for (int k = 0; k < BINS; k++) begin
            v1 = 0;
            w1 = 0;
            for (int dc = -1; dc <= 1; dc++)
              for (int dk = -1; dk <= 1; dk++)
                if (c + dc >= 0 && c + dc < columns && k + dk >= 0 && k + dk < BINS) begin
                  weight = tap(dc) * tap(dk);
                  v1 += weight * sum[b][c + dc][k + dk];
                  w1 += weight * count[b][c + dc][k + dk];
                end
            mean1[b][c][k] = (w1 > 0) ? int'(v1 / w1) : center(k);
            weight1[b][c][k] = ((w1 >> 2) > 65535) ? 65535 : int'(w1 >> 2);
          end

      // y
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < columns; c++)
          for (int k = 0; k < BINS; k++) begin
            v2 = 0;
            w2 = 0;
            for (int dr = -1; dr <= 1; dr++)
              if (r + dr >= 0 && r + dr < rows) begin
                w2 += tap(dr) * weight1[r + dr][c][k];
                v2 += longint'(tap(dr) * weight1[r + dr][c][k]) * mean1[r + dr][c][k];
              end
            value[r][c][k] = (w2 > 0) ? int'(v2 / w2) : center(k);
          end
    endfunction

    function int slice(int x, int y, int lum);
      int u;
      int v;
      int q;
      int c0, c1, fx;
      int r0, r1, fy;
      int k0, k1, fk;
      longint a[2][2];
      longint b[2];
      int row_index[2];
      int column_index[2];

      u = x - 64;
      if (u < 0) begin
        c0 = 0;
        fx = 0;
      end else begin
        c0 = ((u >> 7) < columns - 1) ? (u >> 7) : columns - 1;
        fx = u & 127;
      end
      c1 = (c0 + 1 < columns - 1) ? c0 + 1 : columns - 1;

      v = y - 64;
      if (v < 0) begin
        r0 = 0;
        fy = 0;
      end else begin
        r0 = ((v >> 7) < rows - 1) ? (v >> 7) : rows - 1;
        fy = v & 127;
      end
      r1 = (r0 + 1 < rows - 1) ? r0 + 1 : rows - 1;

      q = lum * BINS - 32768;
      if (q < 0) begin
        k0 = 0;
        fk = 0;
      end else begin
        k0 = q >> 16;
        fk = (q >> 8) & 255;
      end
      k1 = (k0 + 1 < BINS - 1) ? k0 + 1 : BINS - 1;

      row_index = '{r0, r1};
      column_index = '{c0, c1};
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          a[i][j] = (longint'(value[row_index[i]][column_index[j]][k0]) * (256 - fk) +
                     longint'(value[row_index[i]][column_index[j]][k1]) * fk) >> 8;
      for (int j = 0; j < 2; j++)
        b[j] = (a[0][j] * (128 - fy) + a[1][j] * fy) >> 7;
      return int'((b[0] * (128 - fx) + b[1] * fx) >> 7);
    endfunction
  endclass

  // where a pixel stands in a broken stream, as it is taken
  typedef struct {
    bit stray;
    int index;
    int x;
    int previous_length;
    bit short_blank;
  } place_t;

  // one frame as the block sees it
  class hdr_frame;
    int index;
    settings_t settings;
    hdr_grid grid;
    bit complete;
    bit flagged;
    bit cut_early;
    longint first_cycle;
    longint last_cycle;
    int lum[];

    function new(int index, settings_t settings, hdr_grid grid);
      this.index = index;
      this.settings = settings;
      this.grid = grid;
      complete = 0;
      flagged = 0;
      cut_early = 0;
      first_cycle = 0;
      last_cycle = 0;
      lum = new[settings.width * settings.height];
      foreach (lum[i]) lum[i] = 0;
    endfunction

    function bit geometry_legal();
      return settings.width >= MIN_WIDTH && settings.width <= MAX_WIDTH && settings.width % 4 == 0 &&
             settings.height >= MIN_HEIGHT && settings.height <= MAX_HEIGHT && settings.height % 2 == 0;
    endfunction

    function void store(int x, int y, int value);
      if (x < settings.width && y < settings.height) lum[y * settings.width + x] = value;
    endfunction

    // index counts the pixels before this one in its line without stopping at 2047, and
    // previous_length is that of the line before in the same frame (0 for none)
    function bit zeroed(place_t place);
      if (settings.mute || !geometry_legal() || cut_early || place.stray) return 1;
      if (place.index >= settings.width) return 1;
      if (place.previous_length > 0 && place.previous_length < settings.width &&
          place.x >= 4 * (place.previous_length / 4))
        return 1;
      if (place.previous_length > LAST_POSITION + 1 && place.x == LAST_POSITION) return 1;
      return place.short_blank && place.x < BLANK_ZERO_PIXELS;
    endfunction

    function hdr_grid build_grid();
      hdr_grid next;
      next = new(settings.width, settings.height);
      next.build(lum);
      return next;
    endfunction

    // 2x2 log luminance of a stored pixel, the slice's intensity coordinate
    function int luma(int x, int y);
      int x_left;
      int y_up;
      if (x >= settings.width || y >= settings.height) return 0;
      x_left = (x > 0) ? x - 1 : x;
      y_up = (y > 0) ? y - 1 : y;
      return (lum[y * settings.width + x] + lum[y * settings.width + x_left] +
              lum[y_up * settings.width + x] + lum[y_up * settings.width + x_left]) >> 2;
    endfunction

    // base of the slice, the luminance itself when no valid grid
    function int base(int x, int y, int value);
      if (grid == null) return value;
      return grid.slice(x, y, value);
    endfunction
  endclass

  // linear value e, which also gives the output curve entry e >> 8
  function automatic int pixel_linear(settings_t settings, int base, int lum);
    return exp2(compress(settings, base, lum));
  endfunction

endpackage
