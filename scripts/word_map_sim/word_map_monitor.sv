`timescale 1ns / 1ps

`define WORD_MAP_DUT word_map_top.bench.dut

module word_map_monitor;
  import hdr_pkg::BINS;

`ifdef HDR_XGA
  localparam int LINE_PIXELS = 1024;
  localparam int MEMORY_WORDS = 256;
  localparam int CELLS_X = 8;
  localparam int CELLS_Y = 6;
`else
  localparam int LINE_PIXELS = 2048;
  localparam int MEMORY_WORDS = 512;
  localparam int CELLS_X = 16;
  localparam int CELLS_Y = 12;
`endif
  localparam int HALF_WORDS = MEMORY_WORDS / 2;

  // The product reads ahead at lane 0 of x = 2044 for a group past the line. The read wraps to word 0, and
  // the end-of-line read of word 0 replaces its word before use, so it is counted apart. The derivative
  // must not make it.
`ifdef HDR_XGA
  localparam bit READ_AHEAD_WRAPS = 0;
`else
  localparam bit READ_AHEAD_WRAPS = 1;
`endif
  // The blur switches its settings when an in_sof pixel enters stage 8 and restarts two cycles later, so a
  // grid word of the old frame pushed in between goes into the other half. Such writes are counted apart,
  // since they need a vertical blanking far below the minimum, and a grid is only sliced after a good frame
  // of the same size has written all of it again.
  localparam bit RESTART_HALF_SWAPS = 1;
  localparam int CELL_WORDS = (BINS + 3) / 4;

  localparam int LINEBUF = 0;
  localparam int BAND = 1;
  localparam int GRID0 = 2;
  localparam int LIN0 = 5;
  localparam int MACROS = 9;
  localparam int PRINTED_FAULTS = 10;

  localparam string MACRO_NAME [MACROS] = '{"u_linebuf", "u_band", "u_grid0", "u_grid1", "u_grid2", "u_lin0", "u_lin1",
                                            "u_lin2", "u_ocurve"};

  // edges from taking a pixel to its access
  localparam int LIN_DELAY = 1;
  localparam int LINEBUF_DELAY = 9;
  localparam int SLICE_DELAY = 9;
  localparam int CURVE_DELAY = 20;
  // a job that the slice replaces may still have reads in flight
  localparam int JOB_OVERLAP = 16;
  // accesses already issued when the blur restarts still reach the band and grid
  localparam int RESTART_OVERLAP = 2;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic        eol;
    logic [10:0] x;
    logic [10:0] y;
    logic [11:0] raw0;
    logic [11:0] raw1;
    logic [11:0] raw2;
  } pixel_t;

  typedef struct {
    int height;
    int cells_x;
    int cells_y;
    bit half;
  } frame_t;

  typedef struct {
    bit valid;
    bit half;
    int row0;
    int row1;
  } job_t;

  typedef struct {
    bit     write;
    int     word;
    longint taken;
  } sum_access_t;

  typedef enum int {SLOT_READ = 1, SLOT_WRITE = 2, GRID_WRITE = 3} expected_kind_t;

  // counts
  longint accesses [MACROS];
  longint faults [MACROS];
  bit     armed = 0;
  longint edge_count = 64;
  longint read_ahead_wraps;
  longint restart_half_swaps;
  longint unknown_curve_words;
  longint pixels_past_map;
  longint entries_past_map;
  longint rows_past_map;
  longint fetches_past_map;

  function automatic void fault(int macro, string message);
    faults[macro]++;
    if (faults[macro] <= PRINTED_FAULTS) begin
      $display("WORD_MAP %s cycle %0d: %s", MACRO_NAME[macro], edge_count, message);
    end
  endfunction

  // input stream as taken at the port
  localparam int HISTORY = 32;

  pixel_t history [HISTORY];
  bit     started;
  logic [10:0] next_x;
  logic [10:0] next_y;

  function automatic pixel_t taken(int delay);
    return history[(edge_count - delay) % HISTORY];
  endfunction

  // settings copies of the pixel path
  frame_t cfg_s1;
  frame_t cfg_s8;
  frame_t cfg_s9;
  bit     frame_parity;
  longint sof_s8_edge;
  longint restart_edge;

  function automatic frame_t frame_of(int width, int height, bit half);
    frame_t frame;
    frame.height = height;
    frame.cells_x = (width + 127) / 128;
    frame.cells_y = (height + 127) / 128;
    if (frame.cells_x > CELLS_X) frame.cells_x = CELLS_X;
    if (frame.cells_y > CELLS_Y) frame.cells_y = CELLS_Y;
    frame.half = half;
    return frame;
  endfunction

  // line buffer
  bit prefetch_pending;

  // band sums
  sum_access_t sum_queue [$];

  // expected slot and grid accesses
  int     expected_now [longint];
  int     expected_old [longint];
  longint old_until;

  function automatic longint expected_key(expected_kind_t kind, int macro, int word);
    return longint'(kind) * 1000000 + macro * 10000 + word;
  endfunction

  function automatic void expect_access(expected_kind_t kind, int macro, int word);
    longint key;
    key = expected_key(kind, macro, word);
    if (expected_now.exists(key)) expected_now[key]++;
    else expected_now[key] = 1;
  endfunction

  function automatic bit take_expected(expected_kind_t kind, int macro, int word);
    longint key;
    key = expected_key(kind, macro, word);
    if (expected_now.exists(key) && expected_now[key] > 0) begin
      expected_now[key]--;
      return 1;
    end
    if (edge_count <= old_until && expected_old.exists(key) && expected_old[key] > 0) begin
      expected_old[key]--;
      return 1;
    end
    return 0;
  endfunction

  // slice fetch jobs
  typedef struct {
    bit line_end;
    bit last_line;
    bit past_map;
    int row0;
    int row1;
  } line_end_t;

  line_end_t stage10;
  job_t   job_now;
  job_t   job_before;
  longint job_before_until;
  bit     grid_pending;
  bit     frame_over;

  function automatic void start_job(bit half, int row0, int row1);
    job_before = job_now;
    job_before_until = edge_count + JOB_OVERLAP;
    job_now.valid = 1;
    job_now.half = half;
    job_now.row0 = row0;
    job_now.row1 = row1;
  endfunction

  function automatic bit job_reads(job_t job, bit half, int row);
    return job.valid && (job.half == half) && ((row == job.row0) || (row == job.row1));
  endfunction

  // AXI table requests in flight
  typedef struct {
    bit write;
    int index;
  } table_request_t;

  table_request_t table_requests [4][$];

  function automatic void clear_state();
    for (int index = 0; index < HISTORY; index++) history[index] = '0;
    started = 0;
    next_x = '0;
    next_y = '0;
    cfg_s1 = frame_of(0, 0, 0);
    cfg_s8 = cfg_s1;
    cfg_s9 = cfg_s1;
    frame_parity = 0;
    prefetch_pending = 0;
    sum_queue.delete();
    expected_now.delete();
    expected_old.delete();
    old_until = 0;
    job_now.valid = 1;
    job_now.half = 0;
    job_now.row0 = 0;
    job_now.row1 = 0;
    job_before.valid = 0;
    job_before_until = 0;
    grid_pending = 0;
    frame_over = 0;
    stage10.line_end = 0;
    sof_s8_edge = 0;
    restart_edge = 0;
    for (int table_number = 0; table_number < 4; table_number++) table_requests[table_number].delete();
  endfunction

  // macro pins at this edge
  logic       memory_enable [MACROS];
  logic       memory_write [MACROS];
  logic [8:0] memory_address [MACROS];

  function automatic void sample_macros();
    memory_enable[0] = `WORD_MAP_DUT.u_linebuf.u_macro.A_MEN;
    memory_write[0] = `WORD_MAP_DUT.u_linebuf.u_macro.A_WEN;
    memory_address[0] = `WORD_MAP_DUT.u_linebuf.u_macro.A_ADDR;
    memory_enable[1] = `WORD_MAP_DUT.u_band.u_macro.A_MEN;
    memory_write[1] = `WORD_MAP_DUT.u_band.u_macro.A_WEN;
    memory_address[1] = `WORD_MAP_DUT.u_band.u_macro.A_ADDR;
    memory_enable[2] = `WORD_MAP_DUT.u_grid0.u_macro.A_MEN;
    memory_write[2] = `WORD_MAP_DUT.u_grid0.u_macro.A_WEN;
    memory_address[2] = `WORD_MAP_DUT.u_grid0.u_macro.A_ADDR;
    memory_enable[3] = `WORD_MAP_DUT.u_grid1.u_macro.A_MEN;
    memory_write[3] = `WORD_MAP_DUT.u_grid1.u_macro.A_WEN;
    memory_address[3] = `WORD_MAP_DUT.u_grid1.u_macro.A_ADDR;
    memory_enable[4] = `WORD_MAP_DUT.u_grid2.u_macro.A_MEN;
    memory_write[4] = `WORD_MAP_DUT.u_grid2.u_macro.A_WEN;
    memory_address[4] = `WORD_MAP_DUT.u_grid2.u_macro.A_ADDR;
    memory_enable[5] = `WORD_MAP_DUT.u_lin0.u_macro.A_MEN;
    memory_write[5] = `WORD_MAP_DUT.u_lin0.u_macro.A_WEN;
    memory_address[5] = `WORD_MAP_DUT.u_lin0.u_macro.A_ADDR;
    memory_enable[6] = `WORD_MAP_DUT.u_lin1.u_macro.A_MEN;
    memory_write[6] = `WORD_MAP_DUT.u_lin1.u_macro.A_WEN;
    memory_address[6] = `WORD_MAP_DUT.u_lin1.u_macro.A_ADDR;
    memory_enable[7] = `WORD_MAP_DUT.u_lin2.u_macro.A_MEN;
    memory_write[7] = `WORD_MAP_DUT.u_lin2.u_macro.A_WEN;
    memory_address[7] = `WORD_MAP_DUT.u_lin2.u_macro.A_ADDR;
    memory_enable[8] = `WORD_MAP_DUT.u_ocurve.u_macro.A_MEN;
    memory_write[8] = `WORD_MAP_DUT.u_ocurve.u_macro.A_WEN;
    memory_address[8] = `WORD_MAP_DUT.u_ocurve.u_macro.A_ADDR;
  endfunction

  // an access with unknown pins is a fault whatever its word
  function automatic bit access_known(int macro, bit any_address = 0);
    if ($isunknown(memory_enable[macro])) begin
      fault(macro, "A_MEN unknown");
      return 0;
    end
    if (memory_enable[macro] && $isunknown(memory_write[macro])) begin
      fault(macro, $sformatf("A_WEN unknown with A_MEN high"));
      return 0;
    end
    if (memory_enable[macro] && any_address && $isunknown(memory_address[macro])) begin
      accesses[macro]++;
      return 1;
    end
    if (memory_enable[macro] && $isunknown(memory_address[macro])) begin
      fault(macro, $sformatf("A_WEN %b, A_ADDR %b with A_MEN high", memory_write[macro], memory_address[macro]));
      return 0;
    end
    if (memory_enable[macro]) accesses[macro]++;
    return 1;
  endfunction

  function automatic string kind_name(bit write);
    return write ? "write" : "read";
  endfunction

  // line buffer: pixel x lies in word x >> 2, whose read comes at lane 0 of the group before
  function automatic void check_linebuf();
    pixel_t pixel;
    bit     expected;
    bit     write;
    int     word;
    int     x;

    if (!access_known(LINEBUF)) return;
    pixel = taken(LINEBUF_DELAY);
    x = int'(pixel.x);
    expected = 0;
    write = 0;
    word = 0;
    if (pixel.valid && (x >= LINE_PIXELS)) pixels_past_map++;
    if (pixel.valid && (x < LINE_PIXELS)) begin
      if (x % 4 == 3) begin
        expected = 1;
        write = 1;
        word = x / 4;
      end else if ((x % 4 == 0) && (pixel.y != 0) && (x + 4 < LINE_PIXELS)) begin
        expected = 1;
        word = x / 4 + 1;
      end
    end

    if (memory_enable[LINEBUF]) begin
      if (expected) begin
        if ((memory_write[LINEBUF] != write) || (int'(memory_address[LINEBUF]) != word)) begin
          fault(LINEBUF, $sformatf("%s of word %0d for pixel (%0d, %0d), the map gives %s of word %0d",
                                   kind_name(memory_write[LINEBUF]), memory_address[LINEBUF], x, pixel.y,
                                   kind_name(write), word));
        end
      end else if (!memory_write[LINEBUF] && (memory_address[LINEBUF] == 0) && prefetch_pending) begin
        prefetch_pending = 0;
      end else if (READ_AHEAD_WRAPS && pixel.valid && (x == LINE_PIXELS - 4) && (pixel.y != 0) &&
                   !memory_write[LINEBUF] && (memory_address[LINEBUF] == 0)) begin
        read_ahead_wraps++;
      end else if (pixel.valid) begin
        fault(LINEBUF, $sformatf("%s of word %0d for pixel (%0d, %0d), which the map gives no access",
                                 kind_name(memory_write[LINEBUF]), memory_address[LINEBUF], x, pixel.y));
      end else begin
        fault(LINEBUF, $sformatf("%s of word %0d without a pixel", kind_name(memory_write[LINEBUF]),
                                 memory_address[LINEBUF]));
      end
    end else if (expected) begin
      fault(LINEBUF, $sformatf("no %s of word %0d for pixel (%0d, %0d)", kind_name(write), word, x, pixel.y));
    end

    if (pixel.valid && pixel.eol) prefetch_pending = 1;
  endfunction

  // tables: pixel reads at raw >> 4, AXI accesses at the word that the master addressed
  function automatic void check_table(int table_number);
    int     macro;
    pixel_t pixel;
    int     word;
    bit     found;

    // A pixel that carries an unknown value (a line buffer or table word never written) reads an unknown
    // curve word. Every 8-bit address lies in the table, so only the read itself is checked.
    macro = LIN0 + table_number;
    pixel = taken((table_number == 3) ? CURVE_DELAY : LIN_DELAY);
    if (!access_known(macro, (table_number == 3) && pixel.valid)) return;

    if (pixel.valid) begin
      case (table_number)
        0: word = int'(pixel.raw0[11:4]);
        1: word = int'(pixel.raw1[11:4]);
        2: word = int'(pixel.raw2[11:4]);
        default: word = -1;
      endcase
      if (!memory_enable[macro] || memory_write[macro]) begin
        fault(macro, $sformatf("no read for pixel (%0d, %0d)", pixel.x, pixel.y));
      end else if ($isunknown(memory_address[macro])) begin
        unknown_curve_words++;
      end else if ((word >= 0) && (int'(memory_address[macro]) != word)) begin
        fault(macro, $sformatf("read of word %0d for pixel (%0d, %0d), the map gives word %0d",
                               memory_address[macro], pixel.x, pixel.y, word));
      end
      return;
    end

    if (!memory_enable[macro]) return;
    found = 0;
    for (int index = 0; index < table_requests[table_number].size(); index++) begin
      if ((table_requests[table_number][index].write == memory_write[macro]) &&
          (table_requests[table_number][index].index == int'(memory_address[macro]))) begin
        table_requests[table_number].delete(index);
        found = 1;
        break;
      end
    end
    if (!found) begin
      fault(macro, $sformatf("%s of word %0d without a pixel or an AXI request for it",
                             kind_name(memory_write[macro]), memory_address[macro]));
    end
  endfunction

  // band: sums at 16 c + k for a flush entry, slots at the base plus 16 c + k for a blur output
  function automatic void check_band();
    int word;
    bit found;

    if (!access_known(BAND)) return;
    if (!memory_enable[BAND]) return;
    word = int'(memory_address[BAND]);

    if (word < HALF_WORDS) begin
      // entries ahead of the match were dropped by a restart
      found = 0;
      for (int index = 0; index < sum_queue.size(); index++) begin
        if ((sum_queue[index].write == memory_write[BAND]) && (sum_queue[index].word == word)) begin
          repeat (index + 1) void'(sum_queue.pop_front());
          found = 1;
          break;
        end
      end
      if (!found) begin
        fault(BAND, $sformatf("sum %s of word %0d (cell %0d, bin %0d) without a flush entry of that cell and bin",
                              kind_name(memory_write[BAND]), word, word / 16, word % 16));
      end
    end else if (memory_write[BAND]) begin
      if (!take_expected(SLOT_WRITE, BAND, word)) begin
        fault(BAND, $sformatf("slot write of word %0d (cell %0d, bin %0d) without a read of that slot word",
                              word, (word - HALF_WORDS) / 16, (word - HALF_WORDS) % 16));
      end
    end else begin
      if (take_expected(SLOT_READ, BAND, word)) begin
        expect_access(SLOT_WRITE, BAND, word);
      end else begin
        fault(BAND, $sformatf("slot read of word %0d (cell %0d, bin %0d) that no blur output of the band asks for",
                              word, (word - HALF_WORDS) / 16, (word - HALF_WORDS) % 16));
      end
    end
  endfunction

  // grid macro r mod 3: half h, row r, column c and word j of the cell at h * HALF_WORDS + 64 (r div 3) + 4 c + j
  function automatic void check_grid(int macro_number);
    int macro;
    int word;
    int half;
    int row;
    int column;
    int cell_word;

    macro = GRID0 + macro_number;
    if (!access_known(macro)) return;
    if (!memory_enable[macro]) return;
    word = int'(memory_address[macro]);
    half = word / HALF_WORDS;
    row = 3 * ((word % HALF_WORDS) / 64) + macro_number;
    column = (word % 64) / 4;
    cell_word = word % 4;

    if (memory_write[macro]) begin
      if (take_expected(GRID_WRITE, macro, word)) return;
      if (RESTART_HALF_SWAPS && (restart_edge > sof_s8_edge) && (edge_count <= restart_edge + RESTART_OVERLAP) &&
          take_expected(GRID_WRITE, macro, word ^ HALF_WORDS)) begin
        restart_half_swaps++;
        return;
      end
      fault(macro, $sformatf("write of word %0d (half %0d, row %0d, column %0d, word %0d) that no blur output asks for",
                             word, half, row, column, cell_word));
    end else if ((row >= CELLS_Y) || (column >= CELLS_X) || (cell_word >= CELL_WORDS)) begin
      fault(macro, $sformatf("read of word %0d (half %0d, row %0d, column %0d, word %0d) outside the map",
                             word, half, row, column, cell_word));
    end else if (!job_reads(job_now, half[0], row) &&
                 !((edge_count <= job_before_until) && job_reads(job_before, half[0], row))) begin
      fault(macro, $sformatf("read of word %0d (half %0d, row %0d) while the slice fetches half %0d, rows %0d and %0d",
                             word, half, row, job_now.half, job_now.row0, job_now.row1));
    end
  endfunction

  // blur outputs of a window step: entries of cell a give the blur of cell a - 1
  function automatic void expect_output(int arrival, int bin, int band, frame_t frame);
    int column;
    int out_bin;
    int rows [2];
    int row_count;

    if (bin != 0) begin
      if (arrival < 1) return;
      column = arrival - 1;
      out_bin = bin - 1;
    end else begin
      if (arrival < 2) return;
      column = arrival - 2;
      out_bin = BINS - 1;
    end
    if (column >= CELLS_X) return;

    expect_access(SLOT_READ, BAND, HALF_WORDS + 16 * column + out_bin);

    if ((out_bin % 4 != 3) && (out_bin != BINS - 1)) return;
    row_count = 0;
    if (band != 0) begin
      rows[row_count] = band - 1;
      row_count++;
    end
    if (band == frame.cells_y - 1) begin
      rows[row_count] = band;
      row_count++;
    end
    for (int index = 0; index < row_count; index++) begin
      if (rows[index] >= CELLS_Y) rows_past_map++;
      if (rows[index] < CELLS_Y) begin
        expect_access(GRID_WRITE, GRID0 + rows[index] % 3,
                      (frame.half ? 0 : HALF_WORDS) + 64 * (rows[index] / 3) + 4 * column + out_bin / 4);
      end
    end
  endfunction

  function automatic void take_flush(bit restart);
    int  entry_cell;
    int  entry_bin;
    int  entry_band;
    bit  first_line;
    bit  last_line;
    sum_access_t sum_access;

    entry_cell = int'(`WORD_MAP_DUT.u_blur.flush_cell);
    entry_bin = int'(`WORD_MAP_DUT.u_blur.flush_bin);
    entry_band = int'(`WORD_MAP_DUT.u_blur.flush_band);
    first_line = `WORD_MAP_DUT.u_blur.flush_first_line;
    last_line = `WORD_MAP_DUT.u_blur.flush_last_line;

    if (entry_cell >= CELLS_X) entries_past_map++;
    if ((entry_cell < CELLS_X) && (entry_bin < BINS)) begin
      sum_access.taken = edge_count;
      sum_access.word = 16 * entry_cell + entry_bin;
      if (!first_line) begin
        sum_access.write = 0;
        sum_queue.push_back(sum_access);
      end
      if (!last_line) begin
        sum_access.write = 1;
        sum_queue.push_back(sum_access);
      end
    end
    while (sum_queue.size() > 16) void'(sum_queue.pop_front());

    if (!last_line || restart) return;
    expect_output(entry_cell, entry_bin, entry_band, cfg_s8);

    // the band's last entry starts the drain past the last cell
    if ((entry_cell == cfg_s8.cells_x - 1) && (entry_bin == BINS - 1)) begin
      for (int drain_bin = 0; drain_bin < BINS; drain_bin++) begin
        expect_output(cfg_s8.cells_x, drain_bin, entry_band, cfg_s8);
      end
      expect_output(cfg_s8.cells_x + 1, 0, entry_band, cfg_s8);
    end
  endfunction

  // A restart drops the steps that have not reached their write-back, and the band and grid accesses of the
  // steps in flight, once those already issued have reached the macros.
  function automatic void restart_blur();
    sum_access_t kept [$];
    foreach (sum_queue[index]) begin
      if (!sum_queue[index].write || (sum_queue[index].taken < edge_count - 2)) kept.push_back(sum_queue[index]);
    end
    sum_queue = kept;
    if (edge_count > old_until) expected_old.delete();
    foreach (expected_now[key]) begin
      if (expected_old.exists(key)) expected_old[key] += expected_now[key];
      else expected_old[key] = expected_now[key];
    end
    expected_now.delete();
    old_until = edge_count + RESTART_OVERLAP;
  endfunction

  // slice fetches: the rows of the next line come from the end-of-line pixel at stage 9, and the fetch
  // starts a cycle later with the half of the frame then at stage 9
  function automatic void follow_slice();
    pixel_t pixel;
    int     offset;
    int     frame_rows;

    if (stage10.line_end && !stage10.last_line) begin
      if (stage10.past_map) fetches_past_map++;
      start_job(cfg_s9.half, stage10.row0, stage10.row1);
    end else if (grid_pending && frame_over) begin
      start_job(!cfg_s9.half, 0, (cfg_s9.cells_y >= 2) ? 1 : 0);
      grid_pending = 0;
    end
    if (`WORD_MAP_DUT.u_blur.grid_done === 1'b1) grid_pending = 1;

    pixel = taken(SLICE_DELAY);
    if (stage10.line_end && stage10.last_line) frame_over = 1;
    if (pixel.valid && pixel.sof) frame_over = 0;

    stage10.line_end = pixel.valid && pixel.eol;
    stage10.last_line = (int'(pixel.y) + 1 >= cfg_s9.height);
    offset = int'(pixel.y) + 1 - 64;
    stage10.row0 = (offset < 0) ? 0 : offset / 128;
    frame_rows = (cfg_s9.height + 127) / 128;
    stage10.past_map = ((stage10.row0 + 1 < frame_rows) ? stage10.row0 + 1 : frame_rows - 1) >= CELLS_Y;
    if ((cfg_s9.cells_y > 0) && (stage10.row0 > cfg_s9.cells_y - 1)) stage10.row0 = cfg_s9.cells_y - 1;
    stage10.row1 = stage10.row0 + 1;
    if ((cfg_s9.cells_y > 0) && (stage10.row1 > cfg_s9.cells_y - 1)) stage10.row1 = cfg_s9.cells_y - 1;
  endfunction

  function automatic void take_pixel();
    pixel_t pixel;
    bit     in_valid;
    bit     in_sof;
    bit     in_eol;

    in_valid = `WORD_MAP_DUT.in_valid;
    in_sof = `WORD_MAP_DUT.in_sof;
    in_eol = `WORD_MAP_DUT.in_eol;
    pixel = '0;
    if (in_valid && (started || in_sof)) begin
      pixel.valid = 1;
      pixel.sof = in_sof;
      pixel.eol = in_eol;
      pixel.x = in_sof ? 11'd0 : next_x;
      pixel.y = in_sof ? 11'd0 : next_y;
      pixel.raw0 = `WORD_MAP_DUT.in_raw0;
      pixel.raw1 = `WORD_MAP_DUT.in_raw1;
      pixel.raw2 = `WORD_MAP_DUT.in_raw2;
      started = 1;
      if (in_eol) next_x = '0;
      else if (pixel.x != 11'h7FF) next_x = pixel.x + 11'd1;
      else next_x = pixel.x;
      if (in_eol && (pixel.y != 11'h7FF)) next_y = pixel.y + 11'd1;
      else next_y = pixel.y;
    end
    history[edge_count % HISTORY] = pixel;
  endfunction

  always @(posedge `WORD_MAP_DUT.clk) begin
    pixel_t pixel;
    bit     restart;
    frame_t cfg_s1_before;
    frame_t cfg_s8_before;

    edge_count++;
    if (`WORD_MAP_DUT.test_mode !== 1'b0) begin
      armed = 0;
      clear_state();
    end else if (`WORD_MAP_DUT.core_rst_n !== 1'b1) begin
      armed = 1;
      clear_state();
    end else if (armed) begin
      sample_macros();
      check_linebuf();
      check_band();
      for (int macro_number = 0; macro_number < 3; macro_number++) check_grid(macro_number);
      for (int table_number = 0; table_number < 4; table_number++) check_table(table_number);

      restart = (`WORD_MAP_DUT.u_blur.frame_start === 1'b1);
      if ((`WORD_MAP_DUT.u_blur.flush_valid === 1'b1) && (`WORD_MAP_DUT.u_blur.flush_ready === 1'b1)) begin
        take_flush(restart);
      end
      if (restart) begin
        restart_blur();
        restart_edge = edge_count;
      end
      follow_slice();

      // settings copies move with the frame's first pixel
      cfg_s1_before = cfg_s1;
      cfg_s8_before = cfg_s8;
      pixel = taken(8);
      if (pixel.valid && pixel.sof) cfg_s9 = cfg_s8_before;
      pixel = taken(7);
      if (pixel.valid && pixel.sof) begin
        cfg_s8 = cfg_s1_before;
        sof_s8_edge = edge_count;
      end
      pixel = taken(1);
      if (pixel.valid && pixel.sof) begin
        cfg_s1 = frame_of(int'(`WORD_MAP_DUT.set_width), int'(`WORD_MAP_DUT.set_height), frame_parity);
        frame_parity = !frame_parity;
      end

      take_pixel();
    end
  end

  // AXI table requests, taken at the handshake
  always @(posedge `WORD_MAP_DUT.clk_axi) begin
    logic [13:0] address;
    table_request_t request;

    if (armed && (`WORD_MAP_DUT.core_rst_n === 1'b1)) begin
      if ((`WORD_MAP_DUT.axi_awvalid === 1'b1) && (`WORD_MAP_DUT.axi_awready === 1'b1) &&
          (`WORD_MAP_DUT.axi_wstrb === 4'hF)) begin
        address = `WORD_MAP_DUT.axi_awaddr;
        if (address[13:12] == 2'b01) begin
          request.write = 1;
          request.index = int'(address[9:2]);
          table_requests[address[11:10]].push_back(request);
          if (table_requests[address[11:10]].size() > 16) void'(table_requests[address[11:10]].pop_front());
        end
      end
      if ((`WORD_MAP_DUT.axi_arvalid === 1'b1) && (`WORD_MAP_DUT.axi_arready === 1'b1)) begin
        address = `WORD_MAP_DUT.axi_araddr;
        if (address[13:12] == 2'b01) begin
          request.write = 0;
          request.index = int'(address[9:2]);
          table_requests[address[11:10]].push_back(request);
          if (table_requests[address[11:10]].size() > 16) void'(table_requests[address[11:10]].pop_front());
        end
      end
    end
  end

  // verdict
  final begin
    string counts;
    longint total_faults;
    total_faults = 0;
    counts = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      counts = {counts, $sformatf(" %s %0d/%0d", MACRO_NAME[macro], faults[macro], accesses[macro])};
      total_faults += faults[macro];
    end
    $display("WORD_MAP past the map: %0d pixels, %0d flush entries, %0d blur rows and %0d line fetches (x >= %0d, cells >= %0d, rows >= %0d)",
             pixels_past_map, entries_past_map, rows_past_map, fetches_past_map, LINE_PIXELS, CELLS_X, CELLS_Y);
    $display("WORD_MAP allowed: %0d reads ahead past the last line buffer word, %0d grid writes into the other half at a restart, %0d curve reads of unknown words",
             read_ahead_wraps, restart_half_swaps, unknown_curve_words);
    if (total_faults == 0) $display("WORD_MAP PASS faults/accesses:%s", counts);
    else $display("WORD_MAP FAIL faults/accesses:%s", counts);
  end

endmodule
