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
  // WIDTH and HEIGHT reach 16 columns and 12 rows in both parts, past the derivative's map
  localparam int SETTING_CELLS_X = 16;
  localparam int SETTING_CELLS_Y = 12;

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
  // accesses already issued when the blur restarts still reach the band and grid
  localparam int RESTART_OVERLAP = 2;
  // edges from a blur step's start to its band accesses, and from a slot read to its write
  localparam int SUM_READ_LAG = 1;
  localparam int SUM_WRITE_LAG = 4;
  localparam int SLOT_READ_LAG = 10;
  localparam int SLOT_WRITE_LAG = 4;
  // A grid word waits in the queue while the slice reads its macro. A line fetch holds a macro for
  // 3 W cycles and a refill for W, and the queue holds four words, so the bound is generous.
  localparam int GRID_WRITE_DUE = 200;
  // edges from the start of a fetch job to its first read at the macro pins
  localparam int FETCH_LAG = 2;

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
    bit     valid;
    bit     half;
    int     row0;
    int     row1;
    longint start;
    int     columns [3];
    int     column_count;
  } job_t;

  // an access that the blur owes, in the order it makes them, with its due edge
  typedef struct {
    int     macro;
    bit     write;
    int     word;
    longint taken;
    longint due;
  } owed_t;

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
  longint dropped_at_restart;
  longint grid_write_wait;
  longint fetch_reads;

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
    if (frame.cells_x > SETTING_CELLS_X) frame.cells_x = SETTING_CELLS_X;
    if (frame.cells_y > SETTING_CELLS_Y) frame.cells_y = SETTING_CELLS_Y;
    frame.half = half;
    return frame;
  endfunction

  // line buffer
  bit prefetch_pending;

  // owed sum accesses, slot reads, slot writes and grid writes
  owed_t  sums [$];
  owed_t  slot_reads [$];
  owed_t  slot_writes [$];
  owed_t  grid_writes [$];

  function automatic void owe(ref owed_t queue [$], input int macro, input bit write, input int word,
                              input longint due, input longint taken = edge_count);
    owed_t access;
    access.macro = macro;
    access.write = write;
    access.word = word;
    access.taken = taken;
    access.due = due;
    queue.push_back(access);
  endfunction

  // An access owed by a step that a restart dropped is let go once those already issued have come.
  // Any other access that is past its due edge, or that a later one overtook, is missing.
  function automatic bit dropped(owed_t access);
    return (access.taken < restart_edge) && (access.due >= restart_edge);
  endfunction

  function automatic void give_up(owed_t access, string what);
    if (dropped(access)) begin
      dropped_at_restart++;
    end else begin
      fault(access.macro, $sformatf("no %s %s of word %0d, owed since cycle %0d", what, kind_name(access.write),
                                    access.word, access.taken));
    end
  endfunction

  function automatic void settle(ref owed_t queue [$], input string what);
    while (queue.size() > 0) begin
      if (dropped(queue[0]) && (edge_count > restart_edge + RESTART_OVERLAP)) begin
        dropped_at_restart++;
        void'(queue.pop_front());
      end else if (queue[0].due < edge_count) begin
        give_up(queue[0], what);
        void'(queue.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // the access must be the next one owed; those it overtook are missing
  function automatic bit take_owed(ref owed_t queue [$], input bit write, input int word, input string what);
    for (int index = 0; index < queue.size(); index++) begin
      if ((queue[index].write == write) && (queue[index].word == word)) begin
        for (int skipped = 0; skipped < index; skipped++) give_up(queue[skipped], what);
        repeat (index + 1) void'(queue.pop_front());
        return 1;
      end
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
    bit refill;
    int refill_column;
  } line_end_t;

  line_end_t stage10;
  job_t   job_now;
  job_t   job_before;
  bit     grid_pending;
  bit     frame_over;

  // a line or frame job reads columns 0 to 2 and a refill one column, W words each, one word a cycle
  function automatic int job_reads(job_t job);
    return job.column_count * CELL_WORDS;
  endfunction

  function automatic void start_job(bit half, int row0, int row1, int column_count, int first_column);
    int last_column;
    job_before = job_now;
    job_now.valid = 1;
    job_now.half = half;
    job_now.row0 = row0;
    job_now.row1 = row1;
    job_now.start = edge_count;
    job_now.column_count = column_count;
    // a frame of WIDTH 0 has no last column, so nothing is clamped
    last_column = (cfg_s9.cells_x > 0) ? cfg_s9.cells_x - 1 : 31;
    for (int slot = 0; slot < 3; slot++) begin
      job_now.columns[slot] = (first_column + slot > last_column) ? last_column : first_column + slot;
    end
  endfunction

  // the read that a job makes on a grid macro at this edge: a new job cuts the one under way short
  function automatic bit fetch_read(job_t job, longint limit, int macro_number, output int word,
                                    output int row, output int column, output int cell_word);
    longint index;
    int     rows [2];
    index = edge_count - job.start - FETCH_LAG;
    if (!job.valid || (index < 0) || (index >= limit)) return 0;
    column = job.columns[index / CELL_WORDS];
    cell_word = int'(index % CELL_WORDS);
    rows = '{job.row0, job.row1};
    for (int index_row = 0; index_row < 2; index_row++) begin
      row = rows[index_row];
      if ((row % 3 == macro_number) && (row < CELLS_Y) && (column < CELLS_X)) begin
        word = (job.half ? HALF_WORDS : 0) + 64 * (row / 3) + 4 * column + cell_word;
        return 1;
      end
    end
    return 0;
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
    sums.delete();
    slot_reads.delete();
    slot_writes.delete();
    grid_writes.delete();
    job_now = '{valid: 0, half: 0, row0: 0, row1: 0, start: 0, columns: '{0, 0, 0}, column_count: 0};
    job_before = job_now;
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

    if (!access_known(BAND)) return;
    if (!memory_enable[BAND]) return;
    word = int'(memory_address[BAND]);

    if (word < HALF_WORDS) begin
      if (!take_owed(sums, memory_write[BAND], word, "sum")) begin
        fault(BAND, $sformatf("sum %s of word %0d (cell %0d, bin %0d) without a flush entry of that cell and bin",
                              kind_name(memory_write[BAND]), word, word / 16, word % 16));
      end
    end else if (memory_write[BAND]) begin
      if (!take_owed(slot_writes, 1, word, "slot")) begin
        fault(BAND, $sformatf("slot write of word %0d (cell %0d, bin %0d) without a read of that slot word",
                              word, (word - HALF_WORDS) / 16, (word - HALF_WORDS) % 16));
      end
    end else begin
      // a restart from the read's own issue on clears the step before its write
      if (take_owed(slot_reads, 0, word, "slot")) begin
        owe(slot_writes, BAND, 1, word, edge_count + SLOT_WRITE_LAG, edge_count - 2);
      end else begin
        fault(BAND, $sformatf("slot read of word %0d (cell %0d, bin %0d) that no blur output of the band asks for",
                              word, (word - HALF_WORDS) / 16, (word - HALF_WORDS) % 16));
      end
    end
  endfunction

  // grid macro r mod 3: half h, row r, column c and word j of the cell at h * HALF_WORDS + 64 (r div 3) + 4 c + j
  function automatic string grid_word_name(int word, int macro_number);
    return $sformatf("word %0d (half %0d, row %0d, column %0d, word %0d)", word, word / HALF_WORDS,
                     3 * ((word % HALF_WORDS) / 64) + macro_number, (word % 64) / 4, word % 4);
  endfunction

  function automatic void check_grid_write(int macro, int word);
    if ((grid_writes.size() > 0) && (grid_writes[0].macro == macro) && (grid_writes[0].word == word)) begin
      if (edge_count - grid_writes[0].taken > grid_write_wait) grid_write_wait = edge_count - grid_writes[0].taken;
      void'(grid_writes.pop_front());
      return;
    end
    if (RESTART_HALF_SWAPS && (restart_edge > sof_s8_edge) && (edge_count <= restart_edge + RESTART_OVERLAP) &&
        (grid_writes.size() > 0) && (grid_writes[0].macro == macro) && (grid_writes[0].word == (word ^ HALF_WORDS))) begin
      restart_half_swaps++;
      void'(grid_writes.pop_front());
      return;
    end
    for (int index = 1; index < grid_writes.size(); index++) begin
      if ((grid_writes[index].macro == macro) && (grid_writes[index].word == word)) begin
        for (int skipped = 0; skipped < index; skipped++) give_up(grid_writes[skipped], "grid");
        repeat (index + 1) void'(grid_writes.pop_front());
        return;
      end
    end
    fault(macro, $sformatf("write of %s that no blur output asks for", grid_word_name(word, macro - GRID0)));
  endfunction

  function automatic void check_grid(int macro_number);
    int  macro;
    bit  owed;
    int  word;
    int  row;
    int  column;
    int  cell_word;
    int  before_reads;

    macro = GRID0 + macro_number;
    if (!access_known(macro)) return;

    // the read owed at this edge, by the job under way or by the one it cut short
    owed = fetch_read(job_now, job_reads(job_now), macro_number, word, row, column, cell_word);
    if (!owed) begin
      before_reads = job_reads(job_before);
      if (job_now.start - job_before.start < before_reads) before_reads = int'(job_now.start - job_before.start);
      owed = fetch_read(job_before, before_reads, macro_number, word, row, column, cell_word);
    end

    if (memory_enable[macro] && memory_write[macro]) begin
      check_grid_write(macro, int'(memory_address[macro]));
      if (owed) fault(macro, $sformatf("write in the cycle of the fetch's read of %s", grid_word_name(word, macro_number)));
    end else if (memory_enable[macro]) begin
      fetch_reads++;
      if (!owed) begin
        fault(macro, $sformatf("read of %s that no fetch asks for (rows %0d and %0d, half %0d)",
                               grid_word_name(int'(memory_address[macro]), macro_number), job_now.row0, job_now.row1,
                               job_now.half));
      end else if (int'(memory_address[macro]) != word) begin
        fault(macro, $sformatf("read of %s, the fetch gives %s", grid_word_name(int'(memory_address[macro]), macro_number),
                               grid_word_name(word, macro_number)));
      end
    end else if (owed) begin
      fault(macro, $sformatf("no read of %s in the fetch of rows %0d and %0d", grid_word_name(word, macro_number),
                             job_now.row0, job_now.row1));
    end
  endfunction

  // blur outputs of a window step: entries of cell a give the blur of cell a - 1
  // A flush step starts at its entry's handshake. A drain step waits for the steps before it and for
  // room in the grid queue, so its accesses are owed by a looser edge.
  function automatic void expect_output(int arrival, int bin, int band, frame_t frame, int drain_steps);
    longint slot_due;
    longint grid_due;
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

    slot_due = edge_count + SLOT_READ_LAG;
    grid_due = edge_count + GRID_WRITE_DUE;
    if (drain_steps > 0) begin
      slot_due += 4 * drain_steps + GRID_WRITE_DUE;
      grid_due += 4 * drain_steps + GRID_WRITE_DUE;
    end
    owe(slot_reads, BAND, 0, HALF_WORDS + 16 * column + out_bin, slot_due);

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
        owe(grid_writes, GRID0 + rows[index] % 3, 1,
            (frame.half ? 0 : HALF_WORDS) + 64 * (rows[index] / 3) + 4 * column + out_bin / 4, grid_due);
      end
    end
  endfunction

  function automatic void take_flush(bit restart);
    int  entry_cell;
    int  entry_bin;
    int  entry_band;
    bit  first_line;
    bit  last_line;

    entry_cell = int'(`WORD_MAP_DUT.u_blur.flush_cell);
    entry_bin = int'(`WORD_MAP_DUT.u_blur.flush_bin);
    entry_band = int'(`WORD_MAP_DUT.u_blur.flush_band);
    first_line = `WORD_MAP_DUT.u_blur.flush_first_line;
    last_line = `WORD_MAP_DUT.u_blur.flush_last_line;

    if (entry_cell >= CELLS_X) entries_past_map++;
    if ((entry_cell < CELLS_X) && (entry_bin < BINS)) begin
      if (!first_line) owe(sums, BAND, 0, 16 * entry_cell + entry_bin, edge_count + SUM_READ_LAG);
      if (!last_line) owe(sums, BAND, 1, 16 * entry_cell + entry_bin, edge_count + SUM_WRITE_LAG);
    end

    if (!last_line || restart) return;
    expect_output(entry_cell, entry_bin, entry_band, cfg_s8, 0);

    // the band's last entry starts the drain past the last cell
    if ((entry_cell == cfg_s8.cells_x - 1) && (entry_bin == BINS - 1)) begin
      for (int drain_bin = 0; drain_bin < BINS; drain_bin++) begin
        expect_output(cfg_s8.cells_x, drain_bin, entry_band, cfg_s8, drain_bin + 1);
      end
      expect_output(cfg_s8.cells_x + 1, 0, entry_band, cfg_s8, BINS + 1);
    end
  endfunction

  // A restart drops the steps that have not reached their write-back, and the band and grid accesses of the
  // steps in flight, once those already issued have reached the macros.
  // A step's sum read is issued as it starts and its write-back three edges later, so a restart drops
  // the write-backs of the last three edges' steps.
  function automatic void restart_blur();
    owed_t kept [$];
    foreach (sums[index]) begin
      if (!sums[index].write || (sums[index].taken < edge_count - 2)) kept.push_back(sums[index]);
      else dropped_at_restart++;
    end
    sums = kept;
  endfunction

  // slice fetches: the rows of the next line come from the end-of-line pixel at stage 9, and the fetch
  // starts a cycle later with the half of the frame then at stage 9
  function automatic void follow_slice();
    pixel_t pixel;
    int     offset;
    int     frame_rows;
    int     last_column;

    // the frame's first line waits for the job under way
    if (stage10.line_end && !stage10.last_line) begin
      if (stage10.past_map) fetches_past_map++;
      start_job(cfg_s9.half, stage10.row0, stage10.row1, 3, 0);
    end else if (stage10.refill) begin
      start_job(job_now.half, job_now.row0, job_now.row1, 1, stage10.refill_column);
    end else if (grid_pending && frame_over && (edge_count > job_now.start + job_reads(job_now))) begin
      start_job(!cfg_s9.half, 0, (cfg_s9.cells_y >= 2) ? 1 : 0, 3, 0);
      grid_pending = 0;
    end
    if (`WORD_MAP_DUT.u_blur.grid_done === 1'b1) grid_pending = 1;

    pixel = taken(SLICE_DELAY);
    if (stage10.line_end && stage10.last_line) frame_over = 1;
    if (pixel.valid && pixel.sof) frame_over = 0;

    stage10.line_end = pixel.valid && pixel.eol;

    // the first column steps at x = 128 n + 64, and column n + 2 replaces column n - 1
    last_column = (cfg_s9.cells_x > 0) ? cfg_s9.cells_x - 1 : 31;
    stage10.refill = pixel.valid && !pixel.eol && (pixel.x % 128 == 64) && (pixel.x / 128 != 0) &&
                     (int'(pixel.x / 128) <= last_column);
    stage10.refill_column = int'(pixel.x / 128) + 2;
    if (stage10.refill_column > last_column) stage10.refill_column = last_column;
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
      settle(sums, "sum");
      settle(slot_reads, "slot");
      settle(slot_writes, "slot");
      settle(grid_writes, "grid");

      // the blur must not end the frame before its last grid write is taken
      if ((`WORD_MAP_DUT.u_blur.grid_done === 1'b1) && (grid_writes.size() > 0)) begin
        fault(grid_writes[0].macro, $sformatf("grid done with %0d grid writes owed, the first of word %0d since cycle %0d",
                                              grid_writes.size(), grid_writes[0].word, grid_writes[0].taken));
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
    $display("WORD_MAP owed: %0d band and grid accesses dropped by a restart, grid writes taken within %0d cycles of their step (bound %0d), %0d fetch reads",
             dropped_at_restart, grid_write_wait, GRID_WRITE_DUE, fetch_reads);
    if (total_faults == 0) $display("WORD_MAP PASS faults/accesses:%s", counts);
    else $display("WORD_MAP FAIL faults/accesses:%s", counts);
  end

endmodule
