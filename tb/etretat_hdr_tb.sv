`timescale 1ns / 1ps

module etretat_hdr_tb;
  import hdr_model_pkg::*;

  // run options
  string test_name = "workload";
  int phase = 0;
  real period_ns = 8.695;
  longint watchdog_cycles = 2000000;
  longint watchdog_start = 0;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic in_valid = 0;
  logic in_sof = 0;
  logic in_eol = 0;
  logic [11:0] in_raw0 = 0;
  logic [11:0] in_raw1 = 0;
  logic [11:0] in_raw2 = 0;
  logic out_valid;
  logic out_sof;
  logic out_eol;
  logic [15:0] out_pixel;
  logic rst_axi_n = 0;
  logic clk_axi_en = 0;
  logic [13:0] axi_awaddr = 0;
  logic [2:0] axi_awprot = 0;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [31:0] axi_wdata = 0;
  logic [3:0] axi_wstrb = 0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [13:0] axi_araddr = 0;
  logic [2:0] axi_arprot = 0;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

`ifdef HDR_XGA
  etretat_hdr_xga dut (
`else
  etretat_hdr dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_raw0     (in_raw0),
    .in_raw1     (in_raw1),
    .in_raw2     (in_raw2),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_pixel   (out_pixel),
    .rst_axi_n   (rst_axi_n),
    .clk_axi_en  (clk_axi_en),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // errors
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // clock, cycle count and AXI clock enable
  // inputs are driven and outputs sampled at the falling edge of clk, so a value driven
  // at the falling edge of cycle p is sampled by the block at rising edge p + 1
  logic axi_edge_next = 0;
  bit axi_pauses = 0;
  int pause_left = 0;

  // clk can be held low for test mode; it restarts on the same edge grid
  bit clk_stopped = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_edge_next <= clk_axi_en;
  end

  // the SoC may stop its AXI clock, but only away from resets and always in phase
  always @(negedge clk) begin
    if (axi_pauses && pause_left == 0 && $urandom_range(0, 63) == 0) pause_left = $urandom_range(2, 24);
    if (pause_left > 0) pause_left--;
    clk_axi_en <= (int'(cycle % 2) == phase) && pause_left == 0;
  end

  always @(posedge clk)
    if (cycle - watchdog_start > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

  // register shadow, as the bench last wrote it
  logic [31:0] reg_control = 32'h1;
  logic [31:0] reg_width = MAX_WIDTH;
  logic [31:0] reg_height = MAX_HEIGHT;
  logic [31:0] reg_factor = 32'h100;
  logic [31:0] reg_offset = 32'h0;

  function automatic void registers_to_defaults();
    reg_control = 32'h1;
    reg_width = MAX_WIDTH;
    reg_height = MAX_HEIGHT;
    reg_factor = 32'h100;
    reg_offset = 32'h0;
  endfunction

  function automatic settings_t settings_now();
    settings_t settings;
    settings.grid_enable = reg_control[0];
    settings.width = int'(reg_width[11:0]);
    settings.height = int'(reg_height[10:0]);
    settings.factor = int'(reg_factor[8:0]);
    settings.offset = int'($signed(reg_offset[15:0]));
    settings.mute = reg_control[1];
    return settings;
  endfunction

  function automatic logic [31:0] register_mask(logic [13:0] address);
    case (address & 14'h3FFC)
      ADDR_CONTROL: return 32'h3;
      ADDR_WIDTH: return 32'hFFF;
      ADDR_HEIGHT: return 32'h7FF;
      ADDR_FACTOR: return 32'h1FF;
      ADDR_OFFSET: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] lane_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) value[8 * lane +: 8] = data[8 * lane +: 8];
    return value;
  endfunction

  function automatic void shadow_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = register_mask(address);
    case (address & 14'h3FFC)
      ADDR_CONTROL: reg_control = lane_merge(reg_control, data, strobe) & mask;
      ADDR_WIDTH: reg_width = lane_merge(reg_width, data, strobe) & mask;
      ADDR_HEIGHT: reg_height = lane_merge(reg_height, data, strobe) & mask;
      ADDR_FACTOR: reg_factor = lane_merge(reg_factor, data, strobe) & mask;
      ADDR_OFFSET: reg_offset = lane_merge(reg_offset, data, strobe) & mask;
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(logic [13:0] address);
    case (address & 14'h3FFC)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return reg_control;
      ADDR_WIDTH: return reg_width;
      ADDR_HEIGHT: return reg_height;
      ADDR_FACTOR: return reg_factor;
      ADDR_OFFSET: return reg_offset;
      default: return 32'h0;
    endcase
  endfunction

  // table contents as the pixel path sees them
  logic [31:0] lin_table[3][256];
  logic [31:0] curve_table[256];

  typedef struct {
    longint seq;
    int table_index;
    int index;
    logic [31:0] word;
  } table_update_t;

  table_update_t lin_updates[$];
  table_update_t curve_updates[$];

  initial begin
    for (int i = 0; i < 256; i++) begin
      for (int t = 0; t < 3; t++) lin_table[t][i] = 32'h0;
      curve_table[i] = 32'h0;
    end
  end

  // pixel records, pushed when a pixel is taken and popped at the output
  typedef struct {
    longint cycle;
    longint seq;
    int frame;
    int x;
    int y;
    int lum;
    int luma;
    bit sof;
    bit eol;
    place_t place;
    bit optional;
  } pixel_t;

  pixel_t expected[$];
  hdr_frame frames[$];
  int current = -1;
  bit seen_sof = 0;
  int pos_x = 0;
  int pos_y = 0;
  int line_index = 0;
  int previous_length = 0;
  bit short_blank = 0;
  longint last_eol = 0;
  bit after_eol = 0;
  longint next_seq = 0;
  logic [2:0] flags = 3'b000;
  int frames_started = 0;

  // reset state, in falling-edge cycle numbers
  bit core_down = 1;
  longint core_assert = 0;
  longint core_release = 0;
  longint core_ready = 0;
  bit axi_down = 1;
  longint axi_assert = 0;
  longint axi_release = 0;
  bit axi_abort = 0;

  function automatic void apply_lin_updates(longint seq);
    while (lin_updates.size() > 0 && lin_updates[0].seq <= seq) begin
      lin_table[lin_updates[0].table_index][lin_updates[0].index] = lin_updates[0].word;
      void'(lin_updates.pop_front());
    end
  endfunction

  function automatic void apply_curve_updates(longint seq);
    while (curve_updates.size() > 0 && curve_updates[0].seq <= seq) begin
      curve_table[curve_updates[0].index] = curve_updates[0].word;
      void'(curve_updates.pop_front());
    end
  endfunction

  // a table word that every pixel from sequence number seq on sees
  function automatic void table_update(int table_index, int index, logic [31:0] word, longint seq);
    table_update_t update;
    update.seq = seq;
    update.table_index = table_index;
    update.index = index;
    update.word = word;
    if (table_index < 3) lin_updates.push_back(update);
    else curve_updates.push_back(update);
  endfunction

  // luminance coverage of checked pixels: every bin, both sides of every bin edge, and every
  // slice knot under a valid grid
  int bin_count[BINS];
  int edge_count[BINS][2];
  int knot_count[BINS];

  initial begin
    for (int k = 0; k < BINS; k++) begin
      bin_count[k] = 0;
      edge_count[k] = '{0, 0};
      knot_count[k] = 0;
    end
  end

  function automatic void note_luma(int luma, bit sliced);
    int bin;
    int knot_bin;
    bin = bin_of(luma);
    bin_count[bin]++;
    if (luma == bin_edge(bin)) edge_count[bin][1]++;
    if (bin < BINS - 1 && luma + 1 == bin_edge(bin + 1)) edge_count[bin + 1][0]++;
    knot_bin = (luma * BINS - 32768) >>> 16;
    if (sliced && knot_bin >= 0 && luma == slice_knot(knot_bin)) knot_count[knot_bin]++;
  endfunction

  function automatic void check_luma_coverage();
    for (int k = 0; k < BINS; k++) begin
      if (bin_count[k] == 0) fail($sformatf("no checked pixel in bin %0d", k));
      if (knot_count[k] == 0) fail($sformatf("no pixel sliced at the knot of bin %0d", k));
      if (k > 0 && (edge_count[k][0] == 0 || edge_count[k][1] == 0))
        fail($sformatf("edge %0d of bin %0d not met from both sides (%0d below, %0d on it)", bin_edge(k), k,
                       edge_count[k][0], edge_count[k][1]));
    end
    $display("bins %0d: pixels in bin 0 %0d, in bin %0d %0d", BINS, bin_count[0], BINS - 1, bin_count[BINS - 1]);
  endfunction

  function automatic void start_frame(longint p);
    settings_t settings;
    hdr_frame previous;
    hdr_frame frame;
    hdr_grid grid;
    bit good;
    bit sof_flag;
    settings = settings_now();
    previous = (current >= 0) ? frames[current] : null;
    grid = null;
    sof_flag = 0;
    if (previous != null) begin
      if (!previous.complete) begin
        flags[GEOMETRY_ERROR] = 1;
        previous.flagged = 1;
        sof_flag = 1;
        if (p - previous.first_cycle <= EARLY_SOF_EDGES) previous.cut_early = 1;
      end else if (p - previous.last_cycle - 1 < MIN_VBLANK) begin
        flags[VBLANK_ERROR] = 1;
        previous.flagged = 1;
        sof_flag = 1;
      end
      good = previous.complete && !previous.flagged && previous.geometry_legal() && !previous.settings.mute;
      if (good && settings.grid_enable && settings.width == previous.settings.width &&
          settings.height == previous.settings.height)
        grid = previous.build_grid();
    end
    frame = new(frames.size(), settings, grid);

    // a flag raised by this in_sof counts against the new frame too
    if (sof_flag) frame.flagged = 1;
    if (!frame.geometry_legal()) begin
      flags[GEOMETRY_ERROR] = 1;
      frame.flagged = 1;
    end
    frame.first_cycle = p;
    frames.push_back(frame);
    current = frame.index;
    seen_sof = 1;
    pos_x = 0;
    pos_y = 0;
    line_index = 0;
    previous_length = 0;
    short_blank = 0;
    after_eol = 0;
    frames_started++;
  endfunction

  function automatic void take_pixel(longint p, bit sof, bit eol, int raw[3]);
    pixel_t record;
    hdr_frame frame;
    int lin[3];
    bit stray;
    if (core_down || p < core_ready) return;
    if (!sof && !seen_sof) return;
    apply_lin_updates(next_seq);
    if (sof) start_frame(p);
    frame = frames[current];

    // sequence checks as the block makes them
    stray = !sof && frame.complete;
    if (stray) begin
      flags[GEOMETRY_ERROR] = 1;
      frame.flagged = 1;
    end
    if (eol != (pos_x == frame.settings.width - 1)) begin
      flags[GEOMETRY_ERROR] = 1;
      frame.flagged = 1;
    end
    if (!sof && after_eol && p - last_eol - 1 < MIN_HBLANK) begin
      flags[HBLANK_ERROR] = 1;
      frame.flagged = 1;
      short_blank = 1;
    end

    // pixel value
    for (int i = 0; i < 3; i++) lin[i] = linearize(lin_table[i][raw[i] >> 4], raw[i]);
    record.lum = merge(raw, lin);
    if (line_index < frame.settings.width) frame.store(pos_x, pos_y, record.lum);
    record.luma = frame.luma(pos_x, pos_y);
    record.cycle = p;
    record.seq = next_seq;
    record.frame = current;
    record.x = pos_x;
    record.y = pos_y;
    record.sof = sof;
    record.eol = eol;
    record.place.stray = stray;
    record.place.index = line_index;
    record.place.x = pos_x;
    record.place.previous_length = previous_length;
    record.place.short_blank = short_blank;
    record.optional = 0;
    expected.push_back(record);
    next_seq++;

    // position
    after_eol = eol;
    if (eol) begin
      previous_length = line_index + 1;
      line_index = 0;
      short_blank = 0;
      last_eol = p;
      if (pos_y == frame.settings.height - 1 && !frame.complete) begin
        frame.complete = 1;
        frame.last_cycle = p;
      end
      pos_x = 0;
      pos_y = (pos_y < LAST_POSITION) ? pos_y + 1 : LAST_POSITION;
    end else begin
      line_index++;
      pos_x = (pos_x < LAST_POSITION) ? pos_x + 1 : LAST_POSITION;
    end
  endfunction

  // output stream checks
  bit stream_checking = 0;
  longint max_latency = 0;
  longint output_pixels = 0;
  longint line_pixels = 0;
  longint line_cycles = 0;
  longint line_start = 0;
  bit in_output_line = 0;
  longint open_line_pixels = 0;
  longint open_line_first_input = 0;
  longint checked_pixels = 0;
  longint zeroed_pixels = 0;
  longint unknown_pixels = 0;

  always @(negedge clk) begin
    pixel_t record;
    hdr_frame frame;
    bit zeroed;
    int base;
    int linear;
    int pixel;
    longint now;
    now = cycle;
    if (stream_checking && now >= 4) begin
      if ($isunknown({out_valid, out_sof, out_eol})) fail("output markers unknown");
      if (out_valid === 1'b1) begin
        if (expected.size() == 0 || expected[0].cycle + LATENCY > now) begin
          fail($sformatf("output pixel without an input pixel %0d cycles before", LATENCY));
        end else begin
          record = expected.pop_front();
          if (now - record.cycle > max_latency) max_latency = now - record.cycle;
          if (now - record.cycle != LATENCY)
            fail($sformatf("pixel %0d of frame %0d at (%0d, %0d) came out after %0d cycles",
                           record.seq, record.frame, record.x, record.y, now - record.cycle));
          if (out_sof !== record.sof || out_eol !== record.eol)
            fail($sformatf("markers sof %0b eol %0b, expected %0b %0b at (%0d, %0d) of frame %0d",
                           out_sof, out_eol, record.sof, record.eol, record.x, record.y, record.frame));
          apply_curve_updates(record.seq);
          frame = frames[record.frame];
          zeroed = frame.zeroed(record.place);
          base = 0;
          linear = 0;
          pixel = 0;
          if (zeroed) begin
            zeroed_pixels++;
          end else begin
            base = frame.base(record.x, record.y, record.luma);
            linear = pixel_linear(frame.settings, base, record.lum);
            pixel = output_curve(curve_table[linear >> 8], linear);
            note_luma(record.luma, frame.grid != null);
          end
          checked_pixels++;
          if ($isunknown(out_pixel)) begin
            unknown_pixels++;
            if (unknown_pixels <= 20)
              $error("cycle %0d: out_pixel %b unknown at (%0d, %0d) of frame %0d", now, out_pixel, record.x,
                     record.y, record.frame);
            fail($sformatf("out_pixel unknown at (%0d, %0d) of frame %0d", record.x, record.y, record.frame));
          end else if (out_pixel !== pixel[15:0]) begin
            fail($sformatf("frame %0d (%0d, %0d), pixel %0d of its line: out_pixel %0d, expected %0d%s",
                           record.frame, record.x, record.y, record.place.index, out_pixel, pixel,
                           zeroed ? " (zeroed)" : $sformatf(" (L %0d, base %0d, e %0d, grid %0b)", record.lum, base,
                                                            linear, frame.grid != null)));
          end
          output_pixels++;
          if (!in_output_line) begin
            in_output_line = 1;
            line_start = now;
            open_line_pixels = 0;
            open_line_first_input = record.cycle;
          end
          open_line_pixels++;
          // throughput counts only lines that were offered at one pixel per clock
          if (record.eol) begin
            if (record.cycle - open_line_first_input + 1 == open_line_pixels) begin
              line_pixels += open_line_pixels;
              line_cycles += now - line_start + 1;
            end
            in_output_line = 0;
          end
        end
      end else if (out_pixel !== 16'h0) begin
        fail("out_pixel is not 0 while out_valid is low");
      end
      while (expected.size() > 0 && expected[0].cycle + LATENCY <= now) begin
        record = expected.pop_front();
        if (!record.optional)
          fail($sformatf("no output for pixel %0d of frame %0d at (%0d, %0d)",
                         record.seq, record.frame, record.x, record.y));
        in_output_line = 0;
      end
    end
  end

  // AXI checks at every clk_axi edge
  bit axi_checking = 0;
  bit last_bvalid = 0;
  bit last_bready = 0;
  logic [1:0] last_bresp = 0;
  bit last_rvalid = 0;
  bit last_rready = 0;
  logic [1:0] last_rresp = 0;
  logic [31:0] last_rdata = 0;
  int writes_open = 0;
  int reads_open = 0;

  function automatic bit axi_in_reset(longint now);
    if (axi_down) return now >= axi_assert + 3;
    return now >= axi_assert + 3 && now <= axi_release + 1;
  endfunction

  function automatic bit axi_uncertain(longint now);
    return now >= axi_assert && now < axi_assert + 3;
  endfunction

  always @(negedge clk) begin
    longint now;
    now = cycle;
    if (axi_checking && axi_edge_next) begin
      if (axi_uncertain(now)) begin
        writes_open = 0;
        reads_open = 0;
        last_bvalid = 0;
        last_rvalid = 0;
      end else if (axi_in_reset(now)) begin
        if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
          fail("AXI ready or valid high while the AXI domain is in reset");
        writes_open = 0;
        reads_open = 0;
        last_bvalid = 0;
        last_rvalid = 0;
      end else begin
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
          fail("AXI ready or valid unknown");
        if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
        if (last_bvalid && !last_bready && (axi_bvalid !== 1'b1 || axi_bresp !== last_bresp))
          fail("write response changed before it was taken");
        if (last_rvalid && !last_rready &&
            (axi_rvalid !== 1'b1 || axi_rresp !== last_rresp || axi_rdata !== last_rdata))
          fail("read response changed before it was taken");
        if (axi_bvalid && $isunknown(axi_bresp)) fail("axi_bresp unknown");
        if (axi_rvalid && $isunknown({axi_rresp, axi_rdata})) fail("axi_rdata or axi_rresp unknown");
        if (axi_bvalid && axi_bresp != OKAY && axi_bresp != SLVERR) fail("write response neither OKAY nor SLVERR");
        if (axi_rvalid && axi_rresp != OKAY && axi_rresp != SLVERR) fail("read response neither OKAY nor SLVERR");
        if (axi_bvalid && writes_open == 0) fail("write response without a write");
        if (axi_rvalid && reads_open == 0) fail("read response without a read");
        if ((axi_awvalid && axi_awready || axi_arvalid && axi_arready) && writes_open + reads_open > 0)
          fail("transfer accepted while a response is open");
        if (axi_awvalid && axi_awready && axi_arvalid && axi_arready) fail("write and read accepted together");
        if (axi_awvalid && axi_awready) writes_open++;
        if (axi_arvalid && axi_arready) reads_open++;
        if (axi_bvalid && axi_bready) writes_open--;
        if (axi_rvalid && axi_rready) reads_open--;
        last_bvalid = axi_bvalid;
        last_bready = axi_bready;
        last_bresp = axi_bresp;
        last_rvalid = axi_rvalid;
        last_rready = axi_rready;
        last_rresp = axi_rresp;
        last_rdata = axi_rdata;
      end
    end
  end

  // port assertions, sampled where the outputs are stable
  property idle_pixel_zero;
    @(negedge clk) disable iff (!stream_checking || cycle < 4) out_valid === 1'b0 |-> out_pixel === 16'h0;
  endproperty
  assert property (idle_pixel_zero) else $error("out_pixel not 0 with out_valid low");

  property write_ready_pair;
    @(negedge clk) disable iff (!axi_checking || axi_uncertain(cycle)) axi_edge_next |-> axi_awready === axi_wready;
  endproperty
  assert property (write_ready_pair) else $error("axi_awready and axi_wready differ");

  property axi_enable_spacing;
    @(negedge clk) clk_axi_en |=> !clk_axi_en;
  endproperty
  assert property (axi_enable_spacing) else $error("clk_axi_en high at two consecutive edges");

  // AXI master
  // outputs change only at a falling edge that is not right before a clk_axi edge, and
  // the slave is sampled at the falling edge right before each clk_axi edge
  bit axi_busy = 0;
  longint last_present = 0;
  longint last_accept = 0;
  longint last_response = 0;
  int bready_hold = 0;
  int rready_hold = 0;

  task automatic axi_drive_point();
    @(negedge clk);
    while (axi_edge_next) @(negedge clk);
  endtask

  task automatic axi_sample_point();
    @(negedge clk);
    while (!axi_edge_next) @(negedge clk);
  endtask

  task automatic axi_idle_outputs();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 14'($urandom);
    axi_araddr = 14'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    int waited;
    int held;
    wait (!axi_busy);
    axi_busy = 1;
    dropped = 0;
    response = 2'bxx;
    axi_abort = 0;
    axi_drive_point();
    axi_awaddr = address;
    axi_awprot = 3'($urandom);
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1;
    axi_wvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (waited == 0) last_present = cycle + 1;
      if (axi_abort) break;
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        last_accept = cycle + 1;
        break;
      end
      if (waited++ > 20000) begin
        fail($sformatf("write to 0x%04h not accepted", address));
        break;
      end
    end
    axi_drive_point();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = (bready_hold == 0);
    held = 0;
    waited = 0;
    while (!axi_abort) begin
      axi_sample_point();
      if (axi_abort) break;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        response = axi_bresp;
        last_response = cycle + 1;
        break;
      end
      if (axi_bvalid === 1'b1) held++;
      if (axi_bvalid === 1'b1 && held >= bready_hold) begin
        axi_drive_point();
        axi_bready = 1;
      end
      if (waited++ > 20000) begin
        fail($sformatf("no write response from 0x%04h", address));
        break;
      end
    end
    if (axi_abort) dropped = 1;
    axi_drive_point();
    axi_idle_outputs();
    axi_busy = 0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int waited;
    int held;
    wait (!axi_busy);
    axi_busy = 1;
    dropped = 0;
    response = 2'bxx;
    data = 32'hx;
    axi_abort = 0;
    axi_drive_point();
    axi_araddr = address;
    axi_arprot = 3'($urandom);
    axi_arvalid = 1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (waited == 0) last_present = cycle + 1;
      if (axi_abort) break;
      if (axi_arready === 1'b1) begin
        last_accept = cycle + 1;
        break;
      end
      if (waited++ > 20000) begin
        fail($sformatf("read of 0x%04h not accepted", address));
        break;
      end
    end
    axi_drive_point();
    axi_arvalid = 0;
    axi_rready = (rready_hold == 0);
    held = 0;
    waited = 0;
    while (!axi_abort) begin
      axi_sample_point();
      if (axi_abort) break;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        response = axi_rresp;
        data = axi_rdata;
        last_response = cycle + 1;
        break;
      end
      if (axi_rvalid === 1'b1) held++;
      if (axi_rvalid === 1'b1 && held >= rready_hold) begin
        axi_drive_point();
        axi_rready = 1;
      end
      if (waited++ > 20000) begin
        fail($sformatf("no read response from 0x%04h", address));
        break;
      end
    end
    if (axi_abort) dropped = 1;
    axi_drive_point();
    axi_idle_outputs();
    axi_busy = 0;
  endtask

  // register and table access helpers
  task automatic write_register(logic [13:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit dropped;
    axi_write(address, data, strobe, response, dropped);
    if (response !== OKAY) fail($sformatf("write to 0x%04h answered %0d", address, response));
    shadow_write(address, data, strobe);
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (response !== OKAY) fail($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic check_register(logic [13:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
  endtask

  task automatic check_status(logic [31:0] value, logic [31:0] mask);
    check_register(ADDR_STATUS, value, mask);
  endtask

  function automatic logic [13:0] table_address(int table_index, int index);
    return 14'(14'h1000 + table_index * 14'h400 + index * 4);
  endfunction

  // write with the stream stopped, so the pixel path sees it from the next pixel
  task automatic write_table(int table_index, int index, logic [31:0] word);
    logic [1:0] response;
    bit dropped;
    axi_write(table_address(table_index, index), word, 4'hF, response, dropped);
    if (response !== OKAY) fail($sformatf("table %0d word %0d write answered %0d", table_index, index, response));
    table_update(table_index, index, word, next_seq);
    if (table_index < 3) apply_lin_updates(next_seq);
  endtask

  task automatic read_table(int table_index, int index, output logic [31:0] word, output logic [1:0] response);
    bit dropped;
    axi_read(table_address(table_index, index), word, response, dropped);
  endtask

  function automatic logic [31:0] table_model(int table_index, int index);
    logic [31:0] word;
    word = (table_index < 3) ? lin_table[table_index][index] : curve_table[index];
    for (int i = 0; i < lin_updates.size(); i++)
      if (table_index < 3 && lin_updates[i].table_index == table_index && lin_updates[i].index == index)
        word = lin_updates[i].word;
    for (int i = 0; i < curve_updates.size(); i++)
      if (table_index == 3 && curve_updates[i].index == index) word = curve_updates[i].word;
    return word;
  endfunction

  task automatic check_table(int table_index, int index);
    logic [31:0] word;
    logic [1:0] response;
    read_table(table_index, index, word, response);
    if (response !== OKAY || word !== table_model(table_index, index))
      fail($sformatf("table %0d word %0d reads 0x%08h (%0d), expected 0x%08h", table_index, index, word,
                     response, table_model(table_index, index)));
  endtask

  // table contents
  real gains[3] = '{16.0, 4.0, 1.0};

  function automatic logic [31:0] table_word(int value, int slope);
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    if (slope > 32767) slope = 32767;
    if (slope < -32768) slope = -32768;
    return {16'(slope), 16'(value)};
  endfunction

  function automatic real lin_curve(int bracket, int raw);
    return 4096.0 * ($ln(real'(raw) + 1.0) / $ln(2.0) + 4.0 - $ln(gains[bracket]) / $ln(2.0));
  endfunction

  function automatic logic [31:0] lin_word(int bracket, int index);
    real low;
    real high;
    low = lin_curve(bracket, 16 * index);
    high = lin_curve(bracket, 16 * index + 16);
    return table_word(int'(low), int'(high) - int'(low));
  endfunction

  function automatic real tone_curve(int linear);
    return 65535.0 * $pow(real'(linear) / 65536.0, 1.0 / 2.2);
  endfunction

  function automatic logic [31:0] curve_word(int index);
    real low;
    real high;
    low = tone_curve(256 * index);
    high = tone_curve(256 * index + 256);
    return table_word(int'(low), int'(high) - int'(low));
  endfunction

  task automatic load_tables();
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < 256; i++) write_table(t, i, lin_word(t, i));
    for (int i = 0; i < 256; i++) write_table(3, i, curve_word(i));
  endtask

  task automatic configure(int width, int height, int factor, int offset, bit grid_enable);
    write_register(ADDR_WIDTH, width);
    write_register(ADDR_HEIGHT, height);
    write_register(ADDR_FACTOR, factor);
    write_register(ADDR_OFFSET, offset);
    write_register(ADDR_CONTROL, {31'd0, grid_enable});
  endtask

  // scenes
  localparam int SCENE_NATURAL = 0;
  localparam int SCENE_UNIFORM = 1;
  localparam int SCENE_EXTREME = 2;
  localparam int SCENE_AIMED = 3;

  int scene = SCENE_NATURAL;
  real brightness = 0.0;
  int uniform_raw[3] = '{2600, 650, 162};

  function automatic int clamp_code(int value);
    if (value < 0) return 0;
    if (value > 4095) return 4095;
    return value;
  endfunction

  function automatic void natural_pixel(int frame, int x, int y, output int raw[3]);
    real log_radiance;
    real radiance;
    log_radiance = 4.0 + 5.0 * $sin(real'(x) / 41.0 + 0.3 * frame) * $cos(real'(y) / 29.0) +
                   1.5 * real'(((x / 32 + y / 32) % 3) - 1) + 0.05 * real'($urandom_range(0, 20)) + brightness;
    radiance = $pow(2.0, log_radiance);
    for (int i = 0; i < 3; i++)
      raw[i] = clamp_code(int'(radiance * gains[i]) + $urandom_range(0, 4) - 2);
  endfunction

  function automatic void extreme_pixel(int x, int y, output int raw[3]);
    int special[12][3] = '{'{0, 0, 0}, '{4095, 4095, 4095}, '{4095, 1000, 250}, '{3000, 4095, 800},
                           '{2000, 500, 4095}, '{0, 0, 4095}, '{4095, 0, 0}, '{15, 16, 4080},
                           '{4079, 2047, 2048}, '{16, 4095, 0}, '{1, 4094, 17}, '{4095, 4095, 0}};
    int choice;
    choice = (x / 4 + 3 * (y / 2)) % 16;
    if (choice < 12) begin
      raw = special[choice];
    end else begin
      for (int i = 0; i < 3; i++) raw[i] = $urandom_range(0, 4095);
    end
  endfunction

  // aimed scene
  // LIN word j of every bracket holds one flat log value, so a 4 x 4 block of raw code 16 j + 8
  // has L = aim[j], and so has Y on its inner 3 x 3 pixels
  int aim[$];
  int aim_by_lane[4][$];
  bit aim_lanes = 0;

  function automatic void add_aim(int value);
    if (value < 0) value = 0;
    if (value > 65534) value = 65534;
    aim.push_back(value);
  endfunction

  task automatic load_aim_tables();
    int raw[3];
    int lin[3];
    int value;
    aim.delete();
    foreach (aim_by_lane[lane]) aim_by_lane[lane].delete();

    // 65534 is the largest L, since the weight reciprocal is rounded down
    add_aim(0);
    add_aim(1);
    add_aim(65533);
    add_aim(65534);
    for (int k = 1; k < BINS; k++)
      for (int delta = -2; delta <= 1; delta++) add_aim(bin_edge(k) + delta);
    for (int k = 0; k < BINS; k++) begin
      add_aim(slice_knot(k) - 1);
      add_aim(slice_knot(k));
      add_aim(slice_knot(k) + 1);
      add_aim(slice_knot(k) + 32768 / BINS);
    end

    // the merge loses up to 2 codes to the rounded reciprocal, so the table value is raised to suit
    foreach (aim[j]) begin
      raw = '{16 * j + 8, 16 * j + 8, 16 * j + 8};
      value = aim[j];
      for (int candidate = aim[j]; candidate <= aim[j] + 3 && candidate <= 65535; candidate++) begin
        lin = '{candidate, candidate, candidate};
        if (merge(raw, lin) == aim[j]) begin
          value = candidate;
          break;
        end
      end
      lin = '{value, value, value};
      if (merge(raw, lin) != aim[j]) fail($sformatf("no table value gives L = %0d", aim[j]));
      for (int t = 0; t < 3; t++) write_table(t, j, table_word(value, 0));
      aim_by_lane[bin_of(aim[j]) % 4].push_back(j);
    end
  endtask

  // with aim_lanes, each cell takes only the bins of one lane of the grid word
  function automatic void aimed_pixel(int frame, int x, int y, output int raw[3]);
    int block;
    int lane;
    int j;
    block = (x / 4) * 5 + (y / 4) * 3 + frame * 7;
    if (aim_lanes) begin
      lane = (x / CELL + y / CELL + frame) % 4;
      j = aim_by_lane[lane][block % aim_by_lane[lane].size()];
    end else begin
      j = block % aim.size();
    end
    raw = '{16 * j + 8, 16 * j + 8, 16 * j + 8};
  endfunction

  function automatic void scene_pixel(int frame, int x, int y, output int raw[3]);
    case (scene)
      SCENE_UNIFORM: raw = uniform_raw;
      SCENE_EXTREME: extreme_pixel(x, y, raw);
      SCENE_AIMED: aimed_pixel(frame, x, y, raw);
      default: natural_pixel(frame, x, y, raw);
    endcase
  endfunction

  // stream driver
  int gap_percent = 0;
  int line_pixel = 0;
  int line_number = 0;

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 0;
      in_sof = $urandom_range(0, 1);
      in_eol = $urandom_range(0, 1);
      in_raw0 = 12'($urandom);
      in_raw1 = 12'($urandom);
      in_raw2 = 12'($urandom);
    end
  endtask

  task automatic drive_pixel(bit sof, bit eol, int raw[3]);
    @(negedge clk);
    in_valid = 1;
    in_sof = sof;
    in_eol = eol;
    in_raw0 = 12'(raw[0]);
    in_raw1 = 12'(raw[1]);
    in_raw2 = 12'(raw[2]);
    take_pixel(cycle, sof, eol, raw);
  endtask

  // lines first_line to last_line of a frame; hblank idle cycles follow every line but the last
  task automatic drive_lines(int frame, int width, int first_line, int last_line, int hblank, bit last_is_frame_end = 1);
    int raw[3];
    for (int y = first_line; y <= last_line; y++) begin
      line_number = y;
      for (int x = 0; x < width; x++) begin
        line_pixel = x;
        scene_pixel(frame, x, y, raw);
        if (gap_percent > 0 && x > 0 && $urandom_range(0, 99) < gap_percent) drive_idle($urandom_range(1, 3));
        drive_pixel(x == 0 && y == 0, x == width - 1, raw);
      end
      if (y < last_line || !last_is_frame_end) drive_idle(hblank);
    end
  endtask

  task automatic drive_frame(int frame, int width, int height, int hblank = MIN_HBLANK);
    drive_lines(frame, width, 0, height - 1, hblank);
  endtask

  // one line with gap_cycles idle cycles after each pixel listed in gap_after
  task automatic drive_gapped_line(int frame, int width, int y, int gap_after[$], int gap_cycles);
    int raw[3];
    line_number = y;
    for (int x = 0; x < width; x++) begin
      line_pixel = x;
      scene_pixel(frame, x, y, raw);
      drive_pixel(x == 0 && y == 0, x == width - 1, raw);
      foreach (gap_after[i])
        if (gap_after[i] == x) drive_idle(gap_cycles);
    end
  endtask

  // the first pixels of a line, without its in_eol
  task automatic drive_part_line(int frame, int y, int pixels);
    int raw[3];
    line_number = y;
    for (int x = 0; x < pixels; x++) begin
      line_pixel = x;
      scene_pixel(frame, x, y, raw);
      drive_pixel(x == 0 && y == 0, 0, raw);
    end
  endtask

  // a line of any length, with gaps as gap_percent asks; the first pixel of line 0 carries in_sof
  task automatic drive_sized_line(int frame, int y, int length);
    int raw[3];
    line_number = y;
    for (int x = 0; x < length; x++) begin
      line_pixel = x;
      scene_pixel(frame, x, y, raw);
      if (gap_percent > 0 && x > 0 && $urandom_range(0, 99) < gap_percent) drive_idle($urandom_range(1, 3));
      drive_pixel(x == 0 && y == 0, x == length - 1, raw);
    end
  endtask

  // lines of width pixels after MIN_HBLANK idle cycles, except where length or blank names the line
  task automatic drive_shaped_frame(int frame, int width, int height, int length[int], int blank[int]);
    for (int y = 0; y < height; y++) begin
      if (y > 0) drive_idle(blank.exists(y) ? blank[y] : MIN_HBLANK);
      drive_sized_line(frame, y, length.exists(y) ? length[y] : width);
    end
  endtask

  // zeroed pixels that have left since a count was taken, once the pipeline is empty
  task automatic expect_zeroed(longint since, longint count);
    while (expected.size() > 0) @(negedge clk);
    if (zeroed_pixels - since != count)
      fail($sformatf("%0d pixels left as zero, the rule names %0d", zeroed_pixels - since, count));
  endtask

  task automatic wait_line(int line, int pixel = 0);
    @(negedge clk);
    while (line_number < line || (line_number == line && line_pixel < pixel)) @(negedge clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_drain();
    drive_idle(LATENCY + 8);
  endtask

  // resets

  // in the falling edge under way, so that it can start beside a pixel that the caller has just driven
  function automatic void assert_axi_reset();
    rst_axi_n = 0;
    axi_down = 1;
    axi_assert = cycle;
    axi_abort = 1;
    registers_to_defaults();
  endfunction

  task automatic reset_begin(bit core, bit axi);
    @(negedge clk);
    if (core) begin
      rst_n = 0;
      core_down = 1;
      core_assert = cycle;
      foreach (expected[i])
        if (expected[i].cycle + LATENCY >= cycle + 2) expected[i].optional = 1;
      while (expected.size() > 0 && expected[expected.size() - 1].cycle + LATENCY >= cycle + 4)
        void'(expected.pop_back());
      apply_lin_updates(next_seq);
      apply_curve_updates(next_seq);
      current = -1;
      seen_sof = 0;
      flags = 3'b000;
      frames_started = 0;
    end
    if (axi) assert_axi_reset();
  endtask

  task automatic reset_end(bit core, bit axi);
    @(negedge clk);
    if (core) begin
      rst_n = 1;
      core_down = 0;
      core_release = cycle;
      core_ready = cycle + 2;
    end
    if (axi) begin
      rst_axi_n = 1;
      axi_down = 0;
      axi_release = cycle;
    end
  endtask

  // both resets low for cycles falling edges, so sampled low at exactly that many rising edges
  task automatic reset_pulse(bit core, bit axi, int cycles);
    reset_begin(core, axi);
    repeat (cycles - 1) @(negedge clk);
    reset_end(core, axi);
  endtask

  function automatic longint first_axi_edge(longint release_cycle);
    longint edge_cycle;
    edge_cycle = release_cycle + 3;
    if (int'(edge_cycle % 2) != phase) edge_cycle++;
    return edge_cycle;
  endfunction

  task automatic wait_out_of_reset();
    while (cycle < core_release + 3 || cycle < axi_release + 3) @(negedge clk);
  endtask

  task automatic start_block();
    rst_n = 0;
    rst_axi_n = 0;
    core_down = 1;
    axi_down = 1;
    core_assert = cycle;
    axi_assert = cycle;
    stream_checking = 1;
    axi_checking = 1;
    repeat (16) @(negedge clk);
    while (cycle % 2 != 0) @(negedge clk);
    reset_end(1, 1);
    wait_out_of_reset();
  endtask

  task automatic expect_status_flags(logic [2:0] value);
    check_status({21'd0, 8'd0, value}, 32'h7);
  endtask

  task automatic clear_flags(logic [2:0] mask);
    write_register(ADDR_STATUS, {29'd0, mask});
    flags &= ~mask;
  endtask

  // end of run
  bit finishing = 0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (line_cycles > 0)
      $display("FIGURE pixels_per_clock_pct %0.2f", 100.0 * real'(line_pixels) / real'(line_cycles));
    $display("pixels out %0d, checked %0d, zeroed %0d, frames %0d", output_pixels, checked_pixels, zeroed_pixels,
             frames.size());
    if (unknown_pixels > 0) $display("out_pixel unknown on %0d pixels", unknown_pixels);
    if (checked_pixels == 0) fail("no pixel was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // tests

  task automatic test_workload();
    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    for (int f = 0; f < 3; f++) begin
      fork
        drive_frame(f, 256, 128);
        begin
          wait_line(64);
          check_status({22'd0, 1'b0, f > 0, 8'd0}, 32'h0000_0307);
          check_register(ADDR_FRAMES, f + 1);
        end
      join
      fork
        drive_idle(MIN_VBLANK);
        begin
          wait_cycles(40);
          check_status({22'd0, 1'b1, 9'd0}, 32'h0000_0207);
        end
      join
    end
    wait_drain();
  endtask

  task automatic test_wide();
    start_block();
    load_tables();
`ifdef HDR_XGA
    // the largest frame builds every cell of the grid, the far corner included, and the next one
    // slices them all
    watchdog_cycles = 3000000;
    configure(MAX_WIDTH, MAX_HEIGHT, 'h90, 'h6000, 1);
    drive_idle(200);
    drive_frame(2, MAX_WIDTH, MAX_HEIGHT);
    drive_idle(MIN_VBLANK);
    fork
      drive_frame(3, MAX_WIDTH, MAX_HEIGHT);
      begin
        wait_line(2);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        write_register(ADDR_WIDTH, MAX_WIDTH - 4);
        write_register(ADDR_HEIGHT, 128);
      end
    join
`else
    configure(MAX_WIDTH - 4, 128, 'h90, 'h6000, 1);
    drive_idle(200);
`endif
    drive_frame(0, MAX_WIDTH - 4, 128);
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(1, MAX_WIDTH - 4, 0, 5, MIN_HBLANK);
      begin
        wait_line(2);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
  endtask

  task automatic test_extremes();
    start_block();
    load_tables();

    // words that clamp
    write_table(2, 0, table_word(5, -200));
    write_table(0, 255, table_word(65000, 2000));
    write_table(1, 0, table_word(3, -100));
    write_table(3, 255, table_word(64000, 4000));
    write_table(3, 0, table_word(100, -3000));
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);

    // uniform frame with a full interior cell, so the blurred weights reach their largest values,
    // then extremes slicing its grid
    write_register(ADDR_WIDTH, 384);
    write_register(ADDR_HEIGHT, 384);
    scene = SCENE_UNIFORM;
    uniform_raw = '{4000, 1000, 250};
    drive_frame(0, 384, 384);
    drive_idle(MIN_VBLANK);
    scene = SCENE_EXTREME;
    fork
      drive_frame(1, 384, 384);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
        write_register(ADDR_OFFSET, 'h8000);
        write_register(ADDR_CONTROL, 0);
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 128);
      end
    join
    drive_idle(MIN_VBLANK);

    // offset clamps low, no grid
    fork
      drive_frame(2, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        write_register(ADDR_OFFSET, 'h7FFF);
        write_register(ADDR_FACTOR, 'h1FF);
        write_register(ADDR_CONTROL, 1);
      end
    join
    drive_idle(MIN_VBLANK);

    // largest factor and offset, slicing the grid of the frame before
    fork
      drive_frame(3, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    expect_status_flags(3'b000);
    wait_drain();
  endtask

  task automatic test_blanking();
    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // one horizontal blanking a cycle short
    drive_lines(1, 256, 0, 58, MIN_HBLANK, 0);
    drive_lines(1, 256, 59, 59, MIN_HBLANK - 1, 0);
    drive_lines(1, 256, 60, 127, MIN_HBLANK);
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b010);
        clear_flags(3'b010);
        expect_status_flags(3'b000);
      end
    join

    // no grid after it; a vertical blanking a cycle short follows
    fork
      drive_frame(2, 256, 128);
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK - 1);

    // settings for the frame after the next, written in mid-frame
    fork
      drive_frame(3, 256, 128);
      begin
        wait_line(5);
        expect_status_flags(3'b100);
        clear_flags(3'b100);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        write_register(ADDR_FACTOR, 'h40);
        write_register(ADDR_OFFSET, 'h7000);
      end
    join

    // no vertical blanking at all
    fork
      drive_lines(4, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b0, 5'd0, 3'b100}, 32'h0000_0307);
      end
    join
    wait_drain();
  endtask

  task automatic test_geometry();
    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    fork
      drive_idle(MIN_VBLANK + 100);
      begin
        write_register(ADDR_WIDTH, 260);
        write_register(ADDR_HEIGHT, 320);
      end
    join

    // size change, then the same size with a valid grid
    gap_percent = 4;
    fork
      drive_frame(1, 260, 320);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(2, 260, 0, 298, MIN_HBLANK, 0);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    gap_percent = 0;

    // a line past the last grid column and past the largest x
    begin
      int raw[3];
      for (int x = 0; x < 2100; x++) begin
        natural_pixel(2, x % 260, 299, raw);
        drive_pixel(0, x == 2099, raw);
      end
    end
    drive_idle(MIN_VBLANK + 100);
    expect_status_flags(3'b001);
    clear_flags(3'b001);

    // early in_sof, then lines of the wrong length
    begin
      int raw[3];
      fork
        begin
          drive_lines(3, 260, 0, 1, MIN_HBLANK, 0);
          for (int x = 0; x < 256; x++) begin
            natural_pixel(3, x, 2, raw);
            drive_pixel(0, x == 255, raw);
          end
          drive_idle(MIN_HBLANK);
          drive_lines(3, 260, 3, 3, MIN_HBLANK, 0);
          for (int x = 0; x < 263; x++) begin
            natural_pixel(3, x, 4, raw);
            drive_pixel(0, x == 262, raw);
          end
          drive_idle(MIN_HBLANK);
          drive_lines(3, 260, 5, 7, MIN_HBLANK, 0);
        end
        begin
          wait_line(1);
          expect_status_flags(3'b001);
          clear_flags(3'b001);
          check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        end
      join
    end
    fork
      drive_idle(MIN_VBLANK + 100);
      begin
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_WIDTH, 250);
      end
    join

    // width out of range, with a first line of one pixel
    begin
      int raw[3] = '{2000, 500, 125};
      drive_pixel(1, 1, raw);
      drive_idle(MIN_HBLANK);
    end
    fork
      drive_lines(4, 250, 1, 3, MIN_HBLANK, 0);
      begin
        wait_line(2);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
      end
    join
    fork
      drive_idle(MIN_VBLANK + 100);
      begin
        expect_status_flags(3'b000);
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 128);
      end
    join

    // a complete frame, then a pixel after it
    drive_frame(5, 256, 128);
    drive_idle(100);
    begin
      int raw[3] = '{100, 200, 300};
      drive_pixel(0, 0, raw);
    end
    fork
      drive_idle(MIN_VBLANK + 100);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        expect_status_flags(3'b000);
      end
    join
    wait_drain();
  endtask

  task automatic test_tables();
    int raw[3];
    int linear;
    int curve_index;
    settings_t settings;
    logic [31:0] word;
    logic [31:0] new_word;
    logic [1:0] response;
    bit dropped;
    bit write_done;
    longint gap_seq;
    longint line_end;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 0);
    drive_idle(200);

    // frame 0 runs without a grid, so each pixel's curve entry follows from its codes alone
    drive_lines(0, 256, 0, 9, MIN_HBLANK, 0);

    // line 10: a LIN0 write in mid-line, applied in a one-cycle gap
    raw = '{16 * 37 + 9, 16 * 37 / 4, 16 * 37 / 16};
    new_word = lin_word(0, 37) + 32'h0000_0C00;
    write_done = 0;
    line_number = 10;
    for (int x = 0; x < 40; x++) drive_pixel(0, 0, raw);
    fork
      begin
        axi_write(table_address(0, 37), new_word, 4'hF, response, dropped);
        if (response !== OKAY) fail("mid-line LIN0 write not OKAY");
        write_done = 1;
      end
      begin
        int count;
        count = 40;
        while (!write_done) begin
          drive_pixel(0, 0, raw);
          count++;
        end
        repeat (8) begin
          drive_pixel(0, 0, raw);
          count++;
        end
        if (count > 250) fail("mid-line LIN0 write outlasted its line");
        drive_idle(1);
        gap_seq = next_seq;
        table_update(0, 37, new_word, gap_seq);
        while (count < 256) begin
          drive_pixel(0, count == 255, raw);
          count++;
        end
      end
    join
    drive_idle(MIN_HBLANK);
    check_table(0, 37);
    drive_lines(0, 256, 11, 19, MIN_HBLANK, 0);

    // line 20: an OCURVE write in mid-line with no gap, applied after the line
    natural_pixel(0, 100, 20, raw);
    settings = frames[current].settings;
    begin
      int lin[3];
      for (int i = 0; i < 3; i++) lin[i] = linearize(lin_table[i][raw[i] >> 4], raw[i]);
      linear = pixel_linear(settings, merge(raw, lin), merge(raw, lin));
    end
    curve_index = linear >> 8;
    new_word = curve_table[curve_index] ^ 32'h0000_2A5A;
    write_done = 0;
    line_number = 20;
    for (int x = 0; x < 40; x++) drive_pixel(0, 0, raw);
    fork
      begin
        axi_write(table_address(3, curve_index), new_word, 4'hF, response, dropped);
        if (response !== OKAY) fail("mid-line OCURVE write not OKAY");
        write_done = 1;
      end
      for (int x = 40; x < 256; x++) drive_pixel(0, x == 255, raw);
    join
    if (!write_done) fail("mid-line OCURVE write outlasted its line");
    table_update(3, curve_index, new_word, next_seq);
    drive_idle(MIN_HBLANK);
    line_number = 21;
    for (int x = 0; x < 256; x++) drive_pixel(0, x == 255, raw);
    drive_idle(MIN_HBLANK);
    drive_lines(0, 256, 22, 29, MIN_HBLANK, 0);

    // line 30: a posted LIN1 write and a read of it, which waits for the blanking
    raw = '{3000, 16 * 41 + 3, 16 * 41 / 4};
    new_word = lin_word(1, 41) - 32'h0000_0800;
    write_done = 0;
    line_number = 30;
    for (int x = 0; x < 40; x++) drive_pixel(0, 0, raw);
    fork
      begin
        axi_write(table_address(1, 41), new_word, 4'hF, response, dropped);
        if (response !== OKAY) fail("mid-line LIN1 write not OKAY");
        axi_read(table_address(1, 41), word, response, dropped);
        if (response !== OKAY || word !== new_word)
          fail($sformatf("LIN1 read after a posted write gave 0x%08h, expected 0x%08h", word, new_word));
        if (last_response <= line_end) fail("table read answered while the pixel path read its table");
        write_done = 1;
      end
      begin
        line_end = 64'h7FFF_FFFF_FFFF;
        for (int x = 40; x < 256; x++) drive_pixel(0, x == 255, raw);
        line_end = cycle;
        table_update(1, 41, new_word, next_seq);
        drive_idle(MIN_HBLANK);
      end
    join
    while (!write_done) drive_idle(1);
    drive_lines(0, 256, 31, 39, MIN_HBLANK, 0);

    // settings written in mid-frame act from the next frame; a partial table write is refused
    fork
      drive_lines(0, 256, 40, 127, MIN_HBLANK);
      begin
        wait_line(40, 20);
        write_register(ADDR_CONTROL, 1);
        write_register(ADDR_FACTOR, 'h60);
        write_register(ADDR_OFFSET, 'h7400);
        wait_line(50, 20);
        axi_write(table_address(2, 3), 32'hDEAD_BEEF, 4'h7, response, dropped);
        if (response !== SLVERR) fail("partial-strobe table write in mid-line not SLVERR");
      end
    join

    // table writes in the vertical blanking
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 9'd0}, 32'h0000_0207);
        for (int i = 0; i < 256; i += 17) write_table(2, i, lin_word(2, i) + 32'h0000_0100);
        for (int i = 0; i < 256; i += 13) write_table(3, i, curve_word(i) + 32'h0001_0040);
        check_table(2, 3);
        check_table(3, 13);
      end
    join
    while (axi_busy) drive_idle(1);

    // frame 1 slices the grid that frame 0 built with its changing tables
    fork
      drive_frame(1, 256, 128);
      begin
        wait_line(30);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
        write_register(ADDR_FACTOR, 'h120);
        write_register(ADDR_OFFSET, 'hE000);
        wait_line(60);
        check_table(3, 77);
      end
    join
    drive_idle(MIN_VBLANK);
    gap_percent = 3;
    drive_frame(2, 256, 128);
    gap_percent = 0;
    drive_idle(MIN_VBLANK);
    expect_status_flags(3'b000);
    wait_drain();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    logic [13:0] reserved[8] = '{14'h0020, 14'h0024, 14'h0100, 14'h0800, 14'h0FFC, 14'h2000, 14'h2FFC, 14'h3FFC};
    logic [13:0] writable[5] = '{ADDR_CONTROL, ADDR_WIDTH, ADDR_HEIGHT, ADDR_FACTOR, ADDR_OFFSET};
    logic [31:0] defaults[8] = '{ID_VALUE, 32'h1, MAX_WIDTH, MAX_HEIGHT, 32'h100, 32'h0, 32'h200, 32'h0};

    start_block();

    // reset values
    for (int i = 0; i < 8; i++) check_register(14'(4 * i), defaults[i]);
    axi_pauses = 1;

    // read-write bits and byte lanes
    foreach (writable[i]) begin
      write_register(writable[i], 32'hFFFF_FFFF);
      check_register(writable[i], register_mask(writable[i]));
      write_register(writable[i], 32'h0);
      check_register(writable[i], 32'h0);
      write_register(writable[i], 32'hA5C3_5AA5);
      check_register(writable[i], shadow_read(writable[i]));
      for (int lane = 0; lane < 4; lane++) begin
        write_register(writable[i], 32'h1234_5678 << lane, 4'(1 << lane));
        check_register(writable[i], shadow_read(writable[i]));
      end
      write_register(writable[i], 32'hFFFF_FFFF, 4'h0);
      check_register(writable[i], shadow_read(writable[i]));
    end

    // read-only registers and address bits 1:0
    axi_write(ADDR_ID, 32'h0, 4'hF, response, dropped);
    if (response !== OKAY) fail("write to ID not OKAY");
    axi_write(ADDR_FRAMES, 32'hFFFF, 4'hF, response, dropped);
    if (response !== OKAY) fail("write to FRAMES not OKAY");
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_FRAMES, 0);
    check_register(14'h0003, ID_VALUE);
    write_register(14'h0016, 32'h0000_1357);
    check_register(ADDR_OFFSET, 32'h1357);
    check_register(14'h0015, 32'h1357);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status(32'h200, 32'hFFFF_FFFF);

    // reserved addresses
    foreach (reserved[i]) begin
      axi_read(reserved[i], data, response, dropped);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of reserved 0x%04h gave 0x%08h with %0d", reserved[i], data, response));
      axi_write(reserved[i], 32'hFFFF_FFFF, 4'hF, response, dropped);
      if (response !== SLVERR) fail($sformatf("write to reserved 0x%04h answered %0d", reserved[i], response));
    end
    foreach (writable[i]) check_register(writable[i], shadow_read(writable[i]));

    // every table word
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 256; i++) write_table(t, i, $urandom);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 256; i++) check_table(t, i);

    // partial-strobe table writes
    for (int t = 0; t < 4; t++) begin
      logic [3:0] strobes[5] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
      foreach (strobes[s]) begin
        axi_write(table_address(t, 10 + s), 32'hFFFF_FFFF, strobes[s], response, dropped);
        if (response !== SLVERR) fail($sformatf("table %0d write with strobe %h answered %0d", t, strobes[s], response));
        check_table(t, 10 + s);
      end
    end

    // a write and a read waiting together: the write goes first
    begin
      longint write_accept;
      longint read_accept;
      longint write_response;
      bit read_done;
      write_accept = 0;
      read_accept = 0;
      write_response = 0;
      read_done = 0;
      data = 32'h0;
      wait (!axi_busy);
      axi_busy = 1;
      axi_drive_point();
      axi_awaddr = ADDR_FACTOR;
      axi_wdata = 32'h0AB;
      axi_wstrb = 4'hF;
      axi_awvalid = 1;
      axi_wvalid = 1;
      axi_araddr = ADDR_FACTOR;
      axi_arvalid = 1;
      axi_bready = 1;
      axi_rready = 1;
      for (int edges = 0; edges < 400 && !read_done; edges++) begin
        bit write_taken;
        bit read_taken;
        axi_sample_point();
        write_taken = axi_awvalid && axi_awready === 1'b1;
        read_taken = axi_arvalid && axi_arready === 1'b1;
        if (write_taken) write_accept = cycle + 1;
        if (read_taken) read_accept = cycle + 1;
        if (axi_bvalid === 1'b1) write_response = cycle + 1;
        if (axi_rvalid === 1'b1) begin
          data = axi_rdata;
          read_done = 1;
        end
        axi_drive_point();
        if (write_taken) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
        end
        if (read_taken) axi_arvalid = 0;
      end
      axi_idle_outputs();
      axi_busy = 0;
      shadow_write(ADDR_FACTOR, 32'h0AB, 4'hF);
      if (write_accept == 0 || !read_done) fail("write and read waiting together were not both served");
      else if (read_accept < write_accept) fail("read taken before the write waiting with it");
      if (data !== 32'h0AB) fail($sformatf("read after a write to FACTOR gave 0x%08h", data));
    end

    // a held write response keeps a waiting read out, and a held read response a waiting write
    for (int direction = 0; direction < 2; direction++) begin
      int held;
      bit first_done;
      bit second_taken;
      wait (!axi_busy);
      axi_busy = 1;
      axi_drive_point();
      if (direction == 0) begin
        axi_awaddr = ADDR_HEIGHT;
        axi_wdata = 32'h155;
        axi_wstrb = 4'hF;
        axi_awvalid = 1;
        axi_wvalid = 1;
      end else begin
        axi_araddr = ADDR_HEIGHT;
        axi_arvalid = 1;
      end
      held = 0;
      first_done = 0;
      second_taken = 0;
      for (int edges = 0; edges < 400 && !second_taken; edges++) begin
        bit taken;
        bit response_seen;
        axi_sample_point();
        taken = (axi_awvalid && axi_awready === 1'b1) || (axi_arvalid && axi_arready === 1'b1);
        response_seen = (direction == 0) ? axi_bvalid === 1'b1 : axi_rvalid === 1'b1;
        if (first_done && taken) second_taken = 1;
        if (response_seen && (axi_bready || axi_rready)) begin
          first_done = 1;
          if (direction == 1 && axi_rdata !== 32'h155) fail("held read response gave the wrong data");
        end
        if (response_seen) held++;
        axi_drive_point();
        if (taken && !first_done) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
          axi_arvalid = 0;
          if (direction == 0) begin
            axi_araddr = ADDR_WIDTH;
            axi_arvalid = 1;
          end else begin
            axi_awaddr = ADDR_OFFSET;
            axi_wdata = 32'h0F0F;
            axi_wstrb = 4'hF;
            axi_awvalid = 1;
            axi_wvalid = 1;
          end
        end
        if (held >= 6 + direction) begin
          axi_bready = 1;
          axi_rready = 1;
        end
        if (first_done) begin
          axi_bready = 0;
          axi_rready = 0;
        end
      end
      if (!second_taken) fail("transfer waiting behind a held response never taken");
      if (held < 6) fail("held response not seen");
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 1;
      axi_rready = 1;
      do axi_sample_point(); while (axi_bvalid !== 1'b1 && axi_rvalid !== 1'b1);
      axi_drive_point();
      axi_idle_outputs();
      axi_busy = 0;
      if (direction == 0) begin
        shadow_write(ADDR_HEIGHT, 32'h155, 4'hF);
      end else begin
        shadow_write(ADDR_OFFSET, 32'h0F0F, 4'hF);
      end
    end
    check_register(ADDR_HEIGHT, 32'h155);
    check_register(ADDR_OFFSET, 32'h0F0F);
    rready_hold = 5;
    check_table(1, 200);
    rready_hold = 0;
    bready_hold = 3;
    write_table(2, 201, 32'h5555_AAAA);
    bready_hold = 0;
    check_table(2, 201);

    // a write address without its data is not taken
    begin
      int edges;
      wait (!axi_busy);
      axi_busy = 1;
      axi_drive_point();
      axi_awaddr = ADDR_OFFSET;
      axi_awvalid = 1;
      axi_bready = 1;
      repeat (6) begin
        axi_sample_point();
        if (axi_awready === 1'b1) fail("write address taken without write data");
      end
      axi_drive_point();
      axi_awvalid = 0;
      axi_wdata = 32'h2468;
      axi_wstrb = 4'hF;
      axi_wvalid = 1;
      repeat (6) begin
        axi_sample_point();
        if (axi_wready === 1'b1) fail("write data taken without a write address");
      end
      axi_drive_point();
      axi_awvalid = 1;
      edges = 0;
      do begin
        axi_sample_point();
        edges++;
      end while (!(axi_awready === 1'b1) && edges < 100);
      axi_drive_point();
      axi_awvalid = 0;
      axi_wvalid = 0;
      edges = 0;
      do begin
        axi_sample_point();
        edges++;
      end while (!(axi_bvalid === 1'b1) && edges < 100);
      if (axi_bresp !== OKAY) fail("split write not OKAY");
      axi_drive_point();
      axi_idle_outputs();
      axi_busy = 0;
      shadow_write(ADDR_OFFSET, 32'h2468, 4'hF);
      check_register(ADDR_OFFSET, 32'h2468);
    end

    // flags set by a broken stream, cleared by writing ones
    axi_pauses = 0;
    configure(256, 128, 'h100, 0, 0);
    begin
      int raw[3] = '{1000, 250, 60};
      for (int x = 0; x < 5; x++) drive_pixel(x == 0, x == 4, raw);
      drive_idle(5);
      for (int x = 0; x < 5; x++) drive_pixel(0, 0, raw);
    end
    drive_idle(40);
    expect_status_flags(3'b011);
    write_register(ADDR_STATUS, 32'h3, 4'h0);
    expect_status_flags(3'b011);
    write_register(ADDR_STATUS, 32'hFFFF_FF02, 4'hF);
    flags = 3'b001;
    expect_status_flags(3'b001);
    write_register(ADDR_STATUS, 32'h0000_0004);
    expect_status_flags(3'b001);
    write_register(ADDR_STATUS, 32'h0000_0001);
    flags = 3'b000;
    check_status(32'h0, 32'h0000_0307);
    check_register(ADDR_FRAMES, 1);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    logic [31:0] word;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);

    // a core reset in the blanking after a good frame: the next frame has no grid
    drive_idle(300);
    reset_pulse(1, 0, 8);
    drive_idle(20);
    check_status(32'h200, 32'h0000_0707);
    check_register(ADDR_FRAMES, 0);
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(1, 256, 0, 49, MIN_HBLANK, 0);
      begin
        wait_line(20);
        check_status(32'h0, 32'h0000_0307);
        check_register(ADDR_FRAMES, 1);
      end
    join

    // a core reset in mid-line, with a register read under way
    fork
      drive_lines(1, 256, 50, 53, MIN_HBLANK, 0);
      begin
        wait_line(50, 100);
        reset_pulse(1, 0, 8);
      end
      begin
        wait_line(50, 98);
        read_register(ADDR_FACTOR, data);
        if (data !== reg_factor) fail("register read across a core reset gave the wrong value");
      end
    join
    drive_idle(100);
    check_status(32'h200, 32'h0000_0707);
    check_register(ADDR_FRAMES, 0);
    for (int i = 1; i < 6; i++) check_register(14'(4 * i), shadow_read(14'(4 * i)));

    // flags cleared, frame count and table port refused while the core is in reset
    begin
      int raw[3] = '{500, 125, 31};
      for (int x = 0; x < 5; x++) drive_pixel(x == 0, x == 4, raw);
      drive_idle(60);
    end
    expect_status_flags(3'b001);
    check_register(ADDR_FRAMES, 1);
    reset_begin(1, 0);
    drive_idle(10);
    check_status(32'h400, 32'h0000_0407);
    check_register(ADDR_FRAMES, 0);
    axi_write(table_address(0, 20), 32'h1234_5678, 4'hF, response, dropped);
    if (response !== SLVERR) fail("table write during a core reset not SLVERR");
    read_table(3, 20, word, response);
    if (response !== SLVERR || word !== 32'h0) fail("table read during a core reset not SLVERR with data 0");
    drive_idle(5);
    while (cycle % 2 == phase) drive_idle(1);
    reset_end(1, 0);

    // first cycles after the core reset: a table read and the first pixel that can be taken
    fork
      begin
        read_table(0, 20, word, response);
        if (last_present > first_axi_edge(core_release)) fail("first table access after the core reset presented late");
        $display("first table access after the core reset presented at edge %0d, taken at edge %0d, counted from release",
                 last_present - core_release, last_accept - core_release);
        if (response !== OKAY || word !== table_model(0, 20))
          fail($sformatf("table read right after a core reset gave 0x%08h with %0d", word, response));
      end
      begin
        while (cycle < core_ready - 1) @(negedge clk);
        drive_frame(2, 256, 128);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(3, 256, 0, 9, MIN_HBLANK, 0);
      begin
        wait_line(2);
        check_status(32'h100, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);

    // an in_sof one cycle early is dropped with its frame
    reset_pulse(1, 0, 8);
    while (cycle < core_ready - 2) @(negedge clk);
    begin
      int raw[3] = '{500, 125, 31};
      for (int x = 0; x < 256; x++) drive_pixel(x == 0, x == 255, raw);
    end
    drive_idle(60);
    check_status(32'h200, 32'h0000_0707);
    check_register(ADDR_FRAMES, 0);
    wait_drain();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    logic [31:0] defaults[8] = '{ID_VALUE, 32'h1, MAX_WIDTH, MAX_HEIGHT, 32'h100, 32'h0, 32'h200, 32'h0};

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);

    // an AXI reset in mid-frame, during a register write; the stream carries on
    fork
      drive_frame(0, 256, 128);
      begin
        wait_line(40);
        fork
          begin
            axi_write(ADDR_FACTOR, 32'h33, 4'hF, response, dropped);
            if (!dropped && response !== OKAY) fail("write caught by an AXI reset not OKAY nor dropped");
          end
          begin
            wait_cycles(3);
            reset_pulse(0, 1, 8);
          end
        join

        // an access presented for the first clk_axi edge after the reset
        read_register(ADDR_ID, data);
        if (last_present > first_axi_edge(axi_release)) fail("first access after the AXI reset presented late");
        if (last_accept < axi_release + 3) fail("AXI transfer accepted before the domain left reset");
        $display("first access after the AXI reset presented at edge %0d, taken at edge %0d, counted from release",
                 last_present - axi_release, last_accept - axi_release);
        for (int i = 0; i < 6; i++) check_register(14'(4 * i), defaults[i]);
        check_status(32'h0, 32'h0000_0307);
        check_register(ADDR_FRAMES, frames_started);
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 128);
      end
    join
    drive_idle(MIN_VBLANK);

    // defaults of FACTOR and OFFSET, grid valid; a table read waiting in mid-line is dropped
    fork
      drive_frame(1, 256, 128);
      begin
        wait_line(20);
        check_status(32'h100, 32'h0000_0307);
        wait_line(30, 20);
        fork
          begin
            logic [31:0] word;
            axi_read(table_address(2, 99), word, response, dropped);
            if (!dropped) fail("table read waiting for the blanking survived an AXI reset");
          end
          begin
            wait_cycles(12);
            reset_pulse(0, 1, 8);
          end
        join
        read_register(ADDR_ID, data);
        configure(256, 128, 'hA0, 'h5FFF, 1);
      end
    join
    drive_idle(MIN_VBLANK);

    // both resets together at their minimum, a table access at the first edge after them, then a clean frame
    reset_pulse(1, 1, 8);
    begin
      logic [31:0] word;
      read_table(3, 99, word, response);
      if (response !== OKAY || word !== table_model(3, 99))
        fail($sformatf("table read right after both resets gave 0x%08h with %0d", word, response));
      if (last_present > first_axi_edge(axi_release)) fail("first access after both resets presented late");
    end
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_lines(2, 256, 0, 5, MIN_HBLANK, 0);
    wait_drain();
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    int length;
    int table_index;
    int index;
    logic [31:0] old_word;
    logic [31:0] new_word;
    longint start;
    int counts[3][4];

    start_block();
    foreach (counts[i, j]) counts[i][j] = 0;
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < 8; i++) write_table(t, i, $urandom);

    // length of a table write with the stream stopped
    start = cycle;
    write_table(1, 1, 32'h1111_2222);
    length = int'(last_response - start) + 6;
    $display("table write takes %0d cycles", last_response - start);

    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++)
        for (int delay = 0; delay <= length; delay++) begin
          bit core;
          bit axi;
          core = (kind != 1);
          axi = (kind != 0);
          table_index = (delay + operation) % 4;
          index = delay % 8;
          old_word = table_model(table_index, index);
          new_word = $urandom;
          response = 2'bxx;
          dropped = 0;
          fork
            begin
              if (operation == 0) begin
                axi_write(table_address(table_index, index), new_word, 4'hF, response, dropped);
              end else if (operation == 1) begin
                axi_read(table_address(table_index, index), data, response, dropped);
              end else begin
                axi_write(ADDR_FACTOR, 32'h1FF & new_word, 4'hF, response, dropped);
              end
            end
            begin
              repeat (delay) @(negedge clk);
              reset_pulse(core, axi, 8);
            end
          join
          while (axi_busy) @(negedge clk);

          // outcome
          if (!dropped && response === OKAY) counts[kind][0]++;
          else if (!dropped && response === SLVERR) counts[kind][1]++;
          else if (dropped) counts[kind][2]++;
          else counts[kind][3]++;
          if (!dropped && response !== OKAY && response !== SLVERR)
            fail($sformatf("kind %0d operation %0d delay %0d: no response", kind, operation, delay));
          if (!axi && dropped) fail("a core reset dropped an AXI response");
          if (kind == 1 && !dropped && response === SLVERR) fail("an AXI reset alone gave SLVERR");
          if (operation == 1 && !dropped && response === OKAY && data !== old_word)
            fail($sformatf("read across a reset gave 0x%08h, expected 0x%08h", data, old_word));
          if (operation == 2 && !dropped && response === OKAY) shadow_write(ADDR_FACTOR, 32'h1FF & new_word, 4'hF);
          if (axi) registers_to_defaults();

          // first access after the resets, then the table word is the old or the new one
          if (operation == 2 && kind == 0 && response !== OKAY) fail("register write across a core reset not OKAY");
          begin
            logic [1:0] first_response;
            read_table(table_index, index, data, first_response);
            if (first_response !== OKAY)
              fail($sformatf("kind %0d delay %0d: first table read after the reset answered %0d", kind, delay,
                             first_response));
            if (last_accept < core_release + 3 || last_accept < axi_release + 3)
              fail("transfer accepted before the resets ended");
          end
          if (operation == 0) begin
            if (data === new_word) begin
              table_update(table_index, index, new_word, next_seq);
              if (table_index < 3) apply_lin_updates(next_seq);
              apply_curve_updates(next_seq);
            end else if (data !== old_word) begin
              fail($sformatf("kind %0d delay %0d: table word 0x%08h is neither old 0x%08h nor new 0x%08h",
                             kind, delay, data, old_word, new_word));
            end else if (kind == 1 && !dropped) begin
              fail($sformatf("delay %0d: table write answered OKAY but not applied", delay));
            end
          end else if (data !== old_word) begin
            fail($sformatf("kind %0d delay %0d: table word changed by a read", kind, delay));
          end
          if (axi) check_register(ADDR_FACTOR, 32'h100);
          else check_register(ADDR_FACTOR, reg_factor);
          drive_idle(2);
        end
    for (int kind = 0; kind < 3; kind++)
      $display("reset %s: OKAY %0d, SLVERR %0d, dropped %0d, other %0d",
               kind == 0 ? "core" : kind == 1 ? "AXI" : "both",
               counts[kind][0], counts[kind][1], counts[kind][2], counts[kind][3]);

    // the block still works after the sweep
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);
    drive_lines(1, 256, 0, 9, MIN_HBLANK, 0);
    wait_drain();
  endtask

  task automatic test_grid_timing();
    int raw[3];

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);

    // next in_sof at each phase of the grid fetch, with each grid unlike the one before it
    for (int f = 0; f < 14; f++) begin
      brightness = (f % 2 == 1) ? -3.0 : 0.0;
      fork
        drive_frame(f, 256, 128);
        begin
          wait_line(20);
          check_status({22'd0, 1'b0, f > 0, 8'd0}, 32'h0000_0307);
        end
      join
      drive_idle(MIN_VBLANK + f);
    end

    // a last line that runs far past WIDTH: the grid of this frame is done long before its
    // in_eol, and the pixels after that still slice the grid of the frame before
    brightness = 0.0;
    fork
      begin
        drive_lines(14, 256, 0, 126, MIN_HBLANK, 0);
        for (int x = 0; x < 1600; x++) begin
          natural_pixel(14, x % 256, 127, raw);
          drive_pixel(0, x == 1599, raw);
        end
      end
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
      end
    join

    // the frame after it has no grid
    fork
      drive_frame(15, 256, 128);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join

    // a short vertical blanking counts against the frame it ends, so the next frame has no grid either
    drive_idle(MIN_VBLANK / 2);
    fork
      drive_frame(16, 256, 128);
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b0, 5'd0, 3'b100}, 32'h0000_0307);
        clear_flags(3'b100);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(17, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
  endtask

  task automatic test_bin_edges();
    start_block();
    load_tables();
    load_aim_tables();
    configure(512, 384, 'h80, 'h6000, 1);
    drive_idle(200);

    // frames 2 and 3 fill one lane of each grid word per cell, the others every bin
    scene = SCENE_AIMED;
    for (int f = 0; f < 5; f++) begin
      aim_lanes = (f == 2 || f == 3);
      fork
        drive_frame(f, 512, 384);
        begin
          wait_line(20);
          check_status({22'd0, 1'b0, f > 0, 8'd0}, 32'h0000_0307);
        end
      join
      drive_idle(MIN_VBLANK);
    end
    expect_status_flags(3'b000);
    wait_drain();
    check_luma_coverage();
  endtask

  task automatic test_last_line_gap();
    int gap_points[$];

    start_block();
    load_tables();
    configure(256, 256, 'hA0, 'h5FFF, 1);
    drive_idle(200);

    // gaps longer than the blur's tail bound (900 cycles) at several places in the last line, and
    // the next frame after the minimum vertical blanking, with each grid unlike the one before it
    for (int f = 0; f < 6; f++) begin
      brightness = (f % 2 == 1) ? -3.0 : 0.0;
      case (f)
        1: gap_points = '{254};
        2: gap_points = '{127};
        3: gap_points = '{0, 200};
        4: gap_points = '{128, 253};
        default: gap_points.delete();
      endcase
      fork
        begin
          drive_lines(f, 256, 0, 254, MIN_HBLANK, 0);
          drive_gapped_line(f, 256, 255, gap_points, 1200);
        end
        begin
          wait_line(20);
          check_status({22'd0, 1'b0, f > 0, 8'd0}, 32'h0000_0307);
          if (gap_points.size() > 0) begin
            wait_line(255, gap_points[gap_points.size() - 1]);
            wait_cycles(950);
            check_status({22'd0, 1'b0, f > 0, 8'd0}, 32'h0000_0307);
          end
        end
      join
      drive_idle(MIN_VBLANK);
    end
    expect_status_flags(3'b000);
    wait_drain();
  endtask

  task automatic test_restart();
    // Each cut lands in blur work: the flush of a middle line, the window steps of a band's last
    // line, the drain after it, the first-line writes of the next band, the frame's last line, and
    // short vertical blankings that end in the last window steps, the drain and the tail. The idle
    // cycles before the early in_sof move it across the four-cycle step.
    int cut_line[8] = '{40, 127, 128, 128, 255, 256, 256, 256};
    int cut_pixels[8] = '{135, 140, 60, 140, 150, 0, 0, 0};
    int cut_idle[8] = '{0, 1, 2, 3, 1, 60, 100, 150};
    int frame;

    watchdog_cycles = 3000000;
    start_block();
    load_tables();
    configure(256, 256, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    frame = 0;
    drive_frame(frame, 256, 256);
    drive_idle(MIN_VBLANK);
    frame++;

    for (int i = 0; i < 8; i++) begin
      // the cut frame slices the grid of a good frame, and every other cut is followed by a short frame
      brightness = (i % 2 == 1) ? -3.0 : 0.0;
      fork
        begin
          if (cut_line[i] < 256) begin
            drive_lines(frame, 256, 0, cut_line[i] - 1, MIN_HBLANK, 0);
            drive_part_line(frame, cut_line[i], cut_pixels[i]);
          end else begin
            drive_frame(frame, 256, 256);
          end
          drive_idle(cut_idle[i]);
        end
        begin
          wait_line(10);
          check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
          if (i % 2 == 1) write_register(ADDR_HEIGHT, 128);
        end
      join
      frame++;

      // the early in_sof flags the cut frame and its own, so this frame and the next slice no grid
      brightness = -1.5;
      fork
        drive_frame(frame, 256, (i % 2 == 1) ? 128 : 256);
        begin
          wait_line(3);
          expect_status_flags(flags);
          check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0300);
          clear_flags(flags);
          write_register(ADDR_HEIGHT, 256);
        end
      join
      drive_idle(MIN_VBLANK);
      frame++;
      for (int n = 0; n < 2; n++) begin
        brightness = (n == 0) ? 1.0 : -2.0;
        fork
          drive_frame(frame, 256, 256);
          begin
            wait_line(10);
            check_status({22'd0, 1'b0, n == 1, 8'd0}, 32'h0000_0307);
          end
        join
        drive_idle(MIN_VBLANK);
        frame++;
      end
    end
    expect_status_flags(3'b000);
    wait_drain();
  endtask

  task automatic test_restart_short_frame();
    // early in_sof pulses land in the blur's last steps, after frames whose only full line is the
    // last, and then in the flush of a segment; the frame after the last cut has lines too short to
    // end a segment, so the next good frame's first segment is the first flush after the cut
    int gaps[6] = '{45, 61, 77, 93, 109, 125};
    int single[int];
    int none[int];
    int short_line[int];
    int frame;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    for (int y = 0; y < 128; y++) begin
      single[y] = 1;
      short_line[y] = 8;
      none[y] = 0;
    end
    frame = 0;

    // the blur steps every four cycles from the end of the core reset, so the cuts start from one
    // step phase whatever came before them
    while ((cycle - core_release) % 4 != 3) drive_idle(1);

    // one-pixel lines without blanking and a full last line, then a short vertical blanking
    foreach (gaps[i]) begin
      brightness = (i % 2 == 1) ? -3.0 : 0.0;
      drive_shaped_frame(frame, 256, 127, single, none);
      drive_idle(MIN_HBLANK);
      drive_lines(frame, 256, 127, 127, MIN_HBLANK);
      drive_idle(gaps[i]);
      frame++;
    end

    // dark frame cut in the flush of cell 0 of its second line
    brightness = -3.0;
    drive_lines(frame, 256, 0, 0, MIN_HBLANK, 0);
    drive_part_line(frame, 1, 160);
    frame++;

    // a complete frame of 8-pixel lines without blanking
    brightness = 0.0;
    drive_shaped_frame(frame, 256, 128, short_line, none);
    frame++;
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(flags);
        clear_flags(flags);
      end
    join

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(frame, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    frame++;
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  task automatic test_stray_lines();
`ifdef HDR_XGA
    // the stray lines of the largest HEIGHT pass the last grid row of the derivative
    int heights[3] = '{256, 300, 768};
`else
    int heights[3] = '{256, 300, 512};
`endif
    int frame;
    int stray_end;

    watchdog_cycles = 3000000;
    start_block();
    load_tables();
    configure(256, 256, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    frame = 0;

    // the second frame of each height runs past HEIGHT through the band that ends at HEIGHT | 128
    // and into the next one; the frame after it slices no grid and the two after that do
    foreach (heights[h]) begin
      write_register(ADDR_HEIGHT, heights[h]);
      stray_end = (heights[h] | 128) + 32;
      for (int n = 0; n < 5; n++) begin
        brightness = (frame % 2 == 1) ? -3.0 : 0.0;
        fork
          drive_frame(frame, 256, heights[h]);
          begin
            wait_line(20);
            check_status({22'd0, 1'b0, n == 1 || n > 2, 8'd0}, 32'h0000_0307);
          end
        join
        if (n == 1) begin
          drive_idle(MIN_HBLANK);
          drive_lines(frame, 256, heights[h], stray_end, MIN_HBLANK);
          fork
            drive_idle(MIN_VBLANK + 100);
            begin
              wait_cycles(40);
              expect_status_flags(3'b001);
              clear_flags(3'b001);
            end
          join
        end else begin
          drive_idle(MIN_VBLANK);
        end
        frame++;
      end
    end
    expect_status_flags(3'b000);
    wait_drain();
  endtask

  task automatic test_long_lines();
    int length[int];
    int blank[int];
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // one pixel past WIDTH, longer lines, one past the derivative's line buffer, one past the 4096th
    // pixel, and a long last line
    since = zeroed_pixels;
    length = '{5: 257, 9: 300, 20: 512, 30: 1100, 40: 4200, 127: 300};
    fork
      drive_shaped_frame(1, 256, 128, length, blank);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0300);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_WIDTH, MAX_WIDTH);
      end
    join
    expect_zeroed(since, 1 + 44 + 256 + 844 + 3944 + 44);

    // full width
    since = zeroed_pixels;
    length.delete();
`ifdef HDR_XGA
    // lines past the last word of the line buffer, each followed by a checked line, and x = 2047
    // after a line that ran past it
    length = '{0: 1024, 1: 1025, 2: 1024, 3: 1030, 4: 1024, 5: 2100, 6: 2048, 7: 1024};
`else
    // x stops at 2047, so a longer line also zeroes x = 2047 of the next one
    length = '{0: 2048, 1: 2049, 2: 2048, 3: 2100, 4: 2048, 5: 2048};
`endif
    for (int y = length.size(); y < 128; y++) length[y] = 8;
    fork
      drive_shaped_frame(2, MAX_WIDTH, 128, length, blank);
      begin
        wait_line(2);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0300);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_WIDTH, 256);
      end
    join
`ifdef HDR_XGA
    expect_zeroed(since, 1 + 6 + 1076 + 1024);
`else
    expect_zeroed(since, 1 + 1 + 52 + 1);
`endif

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(3, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(4, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  task automatic test_short_lines();
    int length[int];
    int blank[int];
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // each short line zeroes the next line from x = 4 floor(n / 4); a long line after a short
    // one, and the lines after a long one
    since = zeroed_pixels;
    length = '{0: 200, 3: 255, 7: 254, 11: 253, 15: 252, 19: 251, 23: 1, 27: 5, 31: 100, 32: 300,
               40: 300, 41: 128, 50: 200, 51: 200, 126: 100};
    fork
      drive_shaped_frame(1, 256, 128, length, blank);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0300);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
      end
    join
    expect_zeroed(since, 56 + 4 + 4 + 4 + 4 + 8 + 256 + 252 + 200 + 44 + 128 + 56 + 156);

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(2, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(3, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  task automatic test_hblank_break();
    int length[int];
    int blank[int];
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // blankings of 31, 32 and no idle cycles, a short line after a short blanking, a long one,
    // and one with gaps
    since = zeroed_pixels;
    blank = '{10: 31, 11: 32, 20: 0, 30: 31, 40: 5, 60: 1};
    length = '{40: 10, 60: 300};
    fork
      begin
        drive_shaped_frame(1, 256, 100, length, blank);
        gap_percent = 30;
        drive_idle(31);
        drive_sized_line(1, 100, 256);
        gap_percent = 0;
        drive_idle(MIN_HBLANK);
        drive_lines(1, 256, 101, 127, MIN_HBLANK);
      end
      begin
        wait_line(12);
        check_status({22'd0, 1'b0, 1'b1, 6'd0, 2'b10}, 32'h0000_0302);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b011);
        clear_flags(3'b011);
      end
    join
    expect_zeroed(since, 16 + 16 + 16 + 10 + 248 + 16 + 44 + 16);

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(2, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(3, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  // The caller's next in_sof comes k edges after this one, and present[i] tells whether a pixel
  // is taken at edge N + i. An OFFSET write during the frame must end before that in_sof, so
  // that the next frame takes it and this one keeps its own.
  bit offset_written = 0;

  task automatic drive_early_sof(int frame, int k, bit present[$], int offset);
    int raw[3];
    offset_written = (offset < 0);
    fork
      if (offset >= 0) begin
        wait_cycles(4);
        write_register(ADDR_OFFSET, offset);
        offset_written = 1;
      end
    join_none
    line_number = 0;
    for (int i = 0; i < k; i++) begin
      if (i == 0 || present[i]) begin
        line_pixel = i;
        natural_pixel(frame, i, 0, raw);
        drive_pixel(i == 0, 0, raw);
      end else begin
        drive_idle(1);
      end
    end
    if (!offset_written) fail($sformatf("OFFSET write still under way at the second in_sof, k = %0d", k));
  endtask

  task automatic test_early_sof();
    int edges[9] = '{22, 1, 2, 6, 6, 7, 7, 23, 24};
    int offsets[9] = '{'h4800, -1, -1, -1, -1, -1, -1, 'h6400, 'h5FFF};
    int zeros[9] = '{0, 1, 2, 6, 3, 0, 0, 0, 0};
    bit present[$];
    int frame;
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);
    frame = 1;

    // the cut frame is zeroed up to k = 6 and exact from 7 on; the first one slices a valid
    // grid, and the second of each k has gaps
    for (int i = 0; i < 9; i++) begin
      since = zeroed_pixels;
      present.delete();
      for (int j = 0; j < edges[i]; j++) present.push_back(!(i == 4 || i == 6) || j % 2 == 0);
      drive_early_sof(frame, edges[i], present, offsets[i]);
      frame++;
      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
      expect_zeroed(since, zeros[i]);
      frame++;
    end
    expect_status_flags(3'b001);
    clear_flags(3'b001);

    // the last cut frame, then a good frame without a grid and one that slices its grid
    drive_early_sof(frame, 23, present, -1);
    frame++;
    drive_frame(frame, 256, 128);
    frame++;
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
      end
    join
    fork
      drive_frame(frame, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    frame++;
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  task automatic test_bad_geometry();
`ifdef HDR_XGA
    // the derivative's range, then the product's largest width
    int widths[12] = '{258, 252, 254, 1028, 1024, 0, 256, 256, 256, 256, 256, 2048};
    int heights[12] = '{128, 128, 128, 128, 768, 128, 127, 129, 126, 770, 0, 128};
    int lengths[12] = '{258, 252, 254, 1028, 1024, 8, 256, 256, 256, 256, 256, 2048};
    bit legal[12] = '{0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
`else
    int widths[11] = '{258, 252, 254, 2052, 2048, 0, 256, 256, 256, 256, 256};
    int heights[11] = '{128, 128, 128, 128, 1536, 128, 127, 129, 126, 1538, 0};
    int lengths[11] = '{258, 252, 254, 2052, 2048, 8, 256, 256, 256, 256, 256};
    bit legal[11] = '{0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
`endif
    int short_line[int];
    int blank[int];
    int frame;
    longint since;
    longint count;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    frame = 0;

    // a few lines of each frame out of range, and of the largest legal one, each cut by a few good lines
    foreach (widths[i]) begin
      write_register(ADDR_WIDTH, widths[i]);
      write_register(ADDR_HEIGHT, heights[i]);
      since = zeroed_pixels;
      drive_lines(frame, lengths[i], 0, (lengths[i] > 1024) ? 1 : 2, MIN_HBLANK, 0);
      count = legal[i] ? 0 : ((lengths[i] > 1024) ? 2 : 3) * lengths[i];
      frame++;
      write_register(ADDR_WIDTH, 256);
      write_register(ADDR_HEIGHT, 128);
      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
      frame++;
      expect_zeroed(since, count);
    end
    expect_status_flags(3'b001);
    clear_flags(3'b001);

    // a whole frame 258 pixels wide, and a pixel after it
    write_register(ADDR_WIDTH, 258);
    since = zeroed_pixels;
    fork
      drive_frame(frame, 258, 128);
      begin
        wait_line(5);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_WIDTH, 256);
      end
    join
    drive_idle(MIN_HBLANK);
    drive_sized_line(frame, 128, 1);
    frame++;
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
      end
    join
    expect_zeroed(since, 258 * 128 + 1);

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(frame, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    frame++;
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);

    // 1536 lines of four pixels, the product's largest HEIGHT, still make a complete frame, so the
    // frame after it is good and the one after that slices its grid
    frame++;
    for (int y = 0; y < 1536; y++) short_line[y] = 4;
`ifdef HDR_XGA
    // full lines of WIDTH 1028 end bands 1 and 7, so the blur makes grid words in column 8 and in
    // row 6, which lie past the grid and must not be written
    short_line[255] = 1028;
    short_line[1023] = 1028;
    write_register(ADDR_WIDTH, 1028);
`endif
    write_register(ADDR_HEIGHT, 1536);
    drive_idle(MIN_VBLANK);
    drive_shaped_frame(frame, 256, 1536, short_line, blank);
    frame++;
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_HEIGHT, 128);
`ifdef HDR_XGA
        write_register(ADDR_WIDTH, 256);
`endif
      end
    join
    fork
      drive_frame(frame, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    frame++;
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  task automatic test_reset_broken();
    int length[int];
    int blank[int];
    int raw[3];
    int frame;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // a core reset while the line after a short line leaves as zeros
    fork
      begin
        drive_lines(1, 256, 0, 2, MIN_HBLANK, 0);
        drive_sized_line(1, 3, 200);
        drive_idle(MIN_HBLANK);
        drive_sized_line(1, 4, 256);
        drive_idle(MIN_HBLANK);
      end
      begin
        wait_line(4, 230);
        reset_pulse(1, 0, 8);
      end
    join
    drive_idle(40);
    drive_lines(2, 256, 0, 2, MIN_HBLANK, 0);

    // in a frame out of range
    write_register(ADDR_WIDTH, 258);
    fork
      drive_lines(3, 258, 0, 2, MIN_HBLANK, 0);
      begin
        wait_line(1, 100);
        reset_pulse(1, 0, 8);
      end
    join
    write_register(ADDR_WIDTH, 256);
    drive_idle(40);
    drive_lines(4, 256, 0, 2, MIN_HBLANK, 0);

    // two pixels into a frame, while a second in_sof could still zero them
    drive_idle(40);
    natural_pixel(5, 0, 0, raw);
    drive_pixel(1, 0, raw);
    drive_pixel(0, 0, raw);
    drive_idle(1);
    reset_pulse(1, 0, 8);
    drive_idle(40);
    drive_lines(6, 256, 0, 2, MIN_HBLANK, 0);

    // while the first pixels of a line that breaks the horizontal blanking leave
    blank = '{1: 10};
    fork
      drive_shaped_frame(7, 256, 3, length, blank);
      begin
        wait_line(1, 30);
        reset_pulse(1, 0, 8);
      end
    join
    drive_idle(40);

    // among lines past HEIGHT of a good frame
    drive_frame(8, 256, 128);
    fork
      begin
        drive_idle(MIN_HBLANK);
        drive_lines(8, 256, 128, 129, MIN_HBLANK);
      end
      begin
        wait_line(129, 50);
        reset_pulse(1, 0, 8);
      end
    join
    drive_idle(MIN_VBLANK);

    // the first frame after the reset, and one that slices its grid
    fork
      drive_frame(9, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(10, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  // a frame whose in_sof pixel also carries in_eol, so its first line is one pixel long
  task automatic drive_sof_eol_frame(int frame, int width, int height);
    int raw[3];
    line_number = 0;
    line_pixel = 0;
    natural_pixel(frame, 0, 0, raw);
    drive_pixel(1, 1, raw);
    drive_idle(MIN_HBLANK);
    drive_lines(frame, width, 1, height - 1, MIN_HBLANK);
  endtask

  task automatic test_sof_eol();
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    fork
      drive_frame(0, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join

    // after a good frame this frame slices its grid, and the one-pixel line's flag counts
    // against this frame only
    since = zeroed_pixels;
    fork
      drive_sof_eol_frame(1, 256, 128);
      begin
        wait_line(1);
        check_status({22'd0, 1'b0, 1'b1, 8'd1}, 32'h0000_0307);
        check_register(ADDR_FRAMES, 2);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 1'b1, 8'd1}, 32'h0000_0307);
        clear_flags(3'b001);
      end
    join
    expect_zeroed(since, 256);

    // the frame after it slices no grid
    fork
      drive_frame(2, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join

    // after a short vertical blanking the frame before is not good, so no grid is sliced
    drive_idle(MIN_VBLANK / 2);
    since = zeroed_pixels;
    fork
      drive_sof_eol_frame(3, 256, 128);
      begin
        wait_line(1);
        check_status({22'd0, 1'b0, 1'b0, 5'd0, 3'b101}, 32'h0000_0307);
        check_register(ADDR_FRAMES, 4);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 1'b0, 5'd0, 3'b101}, 32'h0000_0307);
        clear_flags(3'b101);
      end
    join
    expect_zeroed(since, 256);

    // a good frame without a grid, then one that slices its grid
    fork
      drive_frame(4, 256, 128);
      begin
        wait_line(10);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
      end
    join
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(5, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(3);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
    expect_status_flags(3'b000);
  endtask

  // until the frame of that index is at the input, on that line or a later one
  task automatic wait_frame(int index, int line);
    @(negedge clk);
    while (current != index || line_number < line) @(negedge clk);
  endtask

  task automatic test_mute_registers();
    longint since;

    start_block();

    // CONTROL bits, byte lanes and reset value
    check_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CONTROL, 32'h2);
    check_register(ADDR_CONTROL, 32'h2);
    write_register(ADDR_CONTROL, 32'h1);
    check_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'h3);
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE);
    check_register(ADDR_CONTROL, 32'h0);
    write_register(ADDR_CONTROL, 32'hFFFF_FF02, 4'h1);
    check_register(ADDR_CONTROL, 32'h2);

    // a core reset keeps MUTE, an AXI reset clears it
    write_register(ADDR_CONTROL, 32'h3);
    reset_pulse(1, 0, 8);
    wait_out_of_reset();
    check_register(ADDR_CONTROL, 32'h3);
    reset_pulse(0, 1, 8);
    wait_out_of_reset();
    check_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_CONTROL, 32'h2);
    reset_pulse(1, 1, 8);
    wait_out_of_reset();
    check_register(ADDR_CONTROL, 32'h1);

    // MUTE without GRID_ENABLE, then neither
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 0);
    write_register(ADDR_CONTROL, 32'h2);
    drive_idle(200);
    since = zeroed_pixels;
    fork
      drive_lines(0, 256, 0, 3, MIN_HBLANK, 0);
      begin
        wait_line(1);
        check_status(32'h0, 32'h0000_0307);
        check_register(ADDR_FRAMES, 1);
        write_register(ADDR_CONTROL, 32'h0);
      end
    join
    drive_lines(1, 256, 0, 3, MIN_HBLANK, 0);
    expect_zeroed(since, 4 * 256);
    expect_status_flags(3'b001);
    clear_flags(3'b001);
    check_register(ADDR_FRAMES, 2);
  endtask

  task automatic test_mute_frames();
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    fork
      drive_idle(MIN_VBLANK);
      write_register(ADDR_CONTROL, 32'h3);
    join

    // a muted frame slices the grid of the frame before as usual; MUTE cleared in it acts from the next frame
    since = zeroed_pixels;
    fork
      drive_frame(1, 256, 128);
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
        check_register(ADDR_FRAMES, 2);
        write_register(ADDR_CONTROL, 32'h1);
        check_register(ADDR_CONTROL, 32'h1);
      end
    join
    fork
      drive_idle(MIN_VBLANK);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    expect_zeroed(since, 256 * 128);

    // the frame after it slices no grid; MUTE set in it acts from the next frame
    since = zeroed_pixels;
    fork
      drive_lines(2, 256, 0, 29, MIN_HBLANK, 0);
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        check_register(ADDR_FRAMES, 3);
        write_register(ADDR_CONTROL, 32'h3);
      end
    join
    expect_zeroed(since, 0);

    // each in_sof right after the last pixel of a cut frame, so that both frames are in the pipeline at once:
    // muted, then not, then muted
    since = zeroed_pixels;
    fork
      begin
        drive_lines(3, 256, 0, 3, MIN_HBLANK);
        drive_lines(4, 256, 0, 3, MIN_HBLANK);
        drive_lines(5, 256, 0, 3, MIN_HBLANK, 0);
      end
      begin
        wait_frame(3, 1);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_CONTROL, 32'h1);
        wait_frame(4, 1);
        check_status({22'd0, 1'b0, 1'b0, 8'd1}, 32'h0000_0307);
        write_register(ADDR_CONTROL, 32'h3);
        wait_frame(5, 1);
        check_register(ADDR_FRAMES, 6);
      end
    join
    expect_zeroed(since, 2 * 4 * 256);
    check_status({22'd0, 1'b0, 1'b0, 8'd1}, 32'h0000_0307);
    clear_flags(3'b001);
  endtask

  task automatic test_mute_resets();
    longint since;

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    fork
      drive_idle(MIN_VBLANK);
      write_register(ADDR_CONTROL, 32'h3);
    join

    // an AXI reset in a muted frame clears MUTE, and the frame leaves muted to its end
    since = zeroed_pixels;
    fork
      drive_frame(1, 256, 128);
      begin
        wait_line(40);
        reset_pulse(0, 1, 8);
        wait_out_of_reset();
        check_register(ADDR_CONTROL, 32'h1);
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 128);
        write_register(ADDR_FACTOR, 'hA0);
        write_register(ADDR_OFFSET, 'h5FFF);
        wait_line(60);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
        check_register(ADDR_FRAMES, 2);
      end
    join
    drive_idle(MIN_VBLANK);
    expect_zeroed(since, 256 * 128);

    // MUTE set in the next frame, which slices no grid, and cleared by an AXI reset before the frame after
    since = zeroed_pixels;
    fork
      drive_lines(2, 256, 0, 59, MIN_HBLANK, 0);
      begin
        wait_line(20);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        write_register(ADDR_CONTROL, 32'h3);
        wait_line(40);
        reset_pulse(0, 1, 8);
        wait_out_of_reset();
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 128);
        write_register(ADDR_FACTOR, 'hA0);
        write_register(ADDR_OFFSET, 'h5FFF);
        check_register(ADDR_CONTROL, 32'h1);
      end
    join

    // so the frame after it leaves unmuted
    fork
      drive_lines(3, 256, 0, 9, MIN_HBLANK, 0);
      begin
        wait_line(2);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_CONTROL, 32'h3);
      end
    join
    expect_zeroed(since, 0);

    // a core reset in a muted frame keeps MUTE, so the first frame after it is muted
    fork
      drive_lines(4, 256, 0, 9, MIN_HBLANK, 0);
      begin
        wait_line(5, 100);
        reset_pulse(1, 0, 8);
        check_register(ADDR_CONTROL, 32'h3);
        check_status(32'h200, 32'h0000_0707);
        check_register(ADDR_FRAMES, 0);
      end
    join
    since = zeroed_pixels;
    fork
      drive_lines(5, 256, 0, 5, MIN_HBLANK, 0);
      begin
        wait_line(1);
        check_status(32'h0, 32'h0000_0707);
        check_register(ADDR_FRAMES, 1);
        write_register(ADDR_CONTROL, 32'h1);
      end
    join
    expect_zeroed(since, 6 * 256);

    // with MUTE cleared in it, a core reset leaves the next frame unmuted, its in_sof the first pixel taken
    reset_pulse(1, 0, 8);
    while (cycle < core_ready - 1) @(negedge clk);
    since = zeroed_pixels;
    fork
      drive_lines(6, 256, 0, 5, MIN_HBLANK, 0);
      begin
        wait_line(1);
        check_status(32'h0, 32'h0000_0707);
        check_register(ADDR_FRAMES, 1);
      end
    join
    expect_zeroed(since, 0);
  endtask

  task automatic test_mute_cut();
    int raw[3];
    int taken;
    int reset_edge;
    int frame;
    longint since;
    int length[int];
    int blank[int];

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    write_register(ADDR_CONTROL, 32'h3);
    drive_idle(200);
    frame = 0;

    // a muted frame cut k = 1 to 6 edges after its in_sof by another muted frame
    for (int k = 1; k <= EARLY_SOF_EDGES; k++) begin
      since = zeroed_pixels;
      taken = 0;
      line_number = 0;
      for (int i = 0; i < k; i++) begin
        if (i == 0 || k < 5 || i % 2 == 0) begin
          line_pixel = i;
          natural_pixel(frame, i, 0, raw);
          drive_pixel(i == 0, 0, raw);
          taken++;
        end else begin
          drive_idle(1);
        end
      end
      frame++;
      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
      frame++;
      expect_zeroed(since, taken + 3 * 256);
    end

    // A muted frame cut by one that an AXI reset unmutes. The reset starts with the first in_sof or k - 1
    // edges after it, so that MUTE is cleared after the first frame takes its settings and before the second
    // does. The second frame has the reset geometry. At k = 7 only MUTE zeroes the first frame.
    for (int k = 1; k <= EARLY_SOF_EDGES + 1; k++) begin
      since = zeroed_pixels;
      taken = 0;
      reset_edge = (k % 2 == 0) ? k - 1 : 0;
      line_number = 0;
      for (int i = 0; i < k; i++) begin
        if (i == 0 || i % 3 != 1) begin
          line_pixel = i;
          natural_pixel(frame, i, 0, raw);
          drive_pixel(i == 0, 0, raw);
          taken++;
        end else begin
          drive_idle(1);
        end
        if (i == reset_edge) assert_axi_reset();
      end
      frame++;
      fork
        begin
          while (cycle < axi_assert + 7) @(negedge clk);
          reset_end(0, 1);
        end
        drive_lines(frame, MAX_WIDTH, 0, 1, MIN_HBLANK, 0);
        begin
          wait (!axi_down);
          wait_out_of_reset();
          check_register(ADDR_CONTROL, 32'h1);
          configure(256, 128, 'hA0, 'h5FFF, 1);
          write_register(ADDR_CONTROL, 32'h3);
        end
      join
      frame++;
      expect_zeroed(since, taken);
    end
    expect_status_flags(3'b001);
    clear_flags(3'b001);

    // muted with a width out of range, unmuted with a height out of range, then muted with a short
    // horizontal blanking: each raises its flag as without MUTE
    since = zeroed_pixels;
    write_register(ADDR_WIDTH, 258);
    fork
      drive_lines(frame, 258, 0, 2, MIN_HBLANK, 0);
      begin
        wait_line(1);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_WIDTH, 256);
        write_register(ADDR_HEIGHT, 127);
        write_register(ADDR_CONTROL, 32'h1);
      end
    join
    frame++;
    fork
      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
      begin
        wait_line(1);
        expect_status_flags(3'b001);
        clear_flags(3'b001);
        write_register(ADDR_HEIGHT, 128);
        write_register(ADDR_CONTROL, 32'h3);
      end
    join
    frame++;
    blank = '{1: MIN_HBLANK - 1};
    fork
      begin
        drive_shaped_frame(frame, 256, 3, length, blank);
        drive_idle(MIN_HBLANK);
      end
      begin
        wait_line(2);
        expect_status_flags(3'b011);
        clear_flags(3'b011);
      end
    join
    frame++;
    expect_zeroed(since, 3 * 258 + 3 * 256 + 3 * 256);

    // a whole muted frame followed by a short vertical blanking
    since = zeroed_pixels;
    drive_frame(frame, 256, 128);
    fork
      drive_idle(MIN_VBLANK / 2);
      begin
        wait_cycles(40);
        check_status({22'd0, 1'b1, 1'b0, 8'd1}, 32'h0000_0307);
        clear_flags(3'b001);
        write_register(ADDR_CONTROL, 32'h1);
      end
    join
    frame++;
    expect_zeroed(since, 256 * 128);

    // the next frame raises VBLANK_ERROR and is computed as usual
    since = zeroed_pixels;
    drive_lines(frame, 256, 0, 5, MIN_HBLANK, 0);
    expect_zeroed(since, 0);
    expect_status_flags(3'b100);
    clear_flags(3'b100);
  endtask

  task automatic test_mute_reload();
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] new_words[256];
    logic [1:0] response;
    bit dropped;
    bit reloaded;
    longint since;

    // before the stream starts, MUTE is set and the tables are left as they are, unknown at power-up
    start_block();
    write_register(ADDR_WIDTH, 256);
    write_register(ADDR_HEIGHT, 128);
    write_register(ADDR_FACTOR, 'hA0);
    write_register(ADDR_OFFSET, 'h5FFF);
    write_register(ADDR_CONTROL, 32'h3);
    drive_idle(200);
    since = zeroed_pixels;
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);
    expect_zeroed(since, 256 * 128);
    load_tables();
    check_table(0, 0);
    write_register(ADDR_CONTROL, 32'h1);

    // LIN0 two stops higher, written while a muted frame passes
    foreach (new_words[i]) new_words[i] = lin_word(0, i) + 32'h0000_2000;
    reloaded = 0;
    since = zeroed_pixels;
    fork
      begin
        drive_frame(1, 256, 128);
        drive_idle(MIN_VBLANK);
        gap_percent = 4;
        drive_frame(2, 256, 128);
        gap_percent = 0;
        drive_idle(MIN_VBLANK);
        while (!reloaded) drive_idle(1);
        drive_frame(3, 256, 128);
        drive_idle(MIN_VBLANK);
        drive_lines(4, 256, 0, 9, MIN_HBLANK, 0);
      end
      begin
        wait_frame(1, 20);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        wait_frame(1, 40);
        write_register(ADDR_CONTROL, 32'h3);
        read_register(ADDR_FRAMES, word);
        do begin
          wait_cycles(100);
          read_register(ADDR_FRAMES, data);
        end while (data == word);
        if (!frames[current].settings.mute) fail("frame passing after the FRAMES change is not muted");
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
        foreach (new_words[i]) begin
          axi_write(table_address(0, i), new_words[i], 4'hF, response, dropped);
          if (response !== OKAY) fail($sformatf("LIN0 word %0d written in a muted frame answered %0d", i, response));
        end
        read_table(0, 255, word, response);
        if (response !== OKAY || word !== new_words[255])
          fail($sformatf("LIN0 word 255 reads 0x%08h with %0d after the reload", word, response));
        $display("reload: tables written by line %0d of frame %0d", line_number, current);
        foreach (new_words[i]) table_update(0, i, new_words[i], next_seq);
        apply_lin_updates(next_seq);
        write_register(ADDR_CONTROL, 32'h1);
        reloaded = 1;
        wait_frame(3, 20);
        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
        wait_frame(4, 2);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    expect_zeroed(since, 256 * 128);
    expect_status_flags(3'b000);
  endtask

  // test mode
  // every register runs on scan_clk and the tables are never read, so only the markers,
  // out_valid and out_pixel while out_valid is low are predicted.
  real scan_period_ns = 40.0;
  bit scan_running = 0;
  bit scan_checking = 0;
  longint scan_cycle = 0;
  longint scan_outputs = 0;

  typedef struct {
    longint cycle;
    bit sof;
    bit eol;
  } marker_t;

  marker_t scan_expected[$];

  always @(posedge scan_clk) scan_cycle <= scan_cycle + 1;

  always @(negedge scan_clk) begin
    marker_t record;
    if (scan_checking) begin
      if ($isunknown({out_valid, out_sof, out_eol, out_pixel})) fail("output stream unknown in test mode");
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high in test mode with no transfer");
      while (scan_expected.size() > 0 && scan_expected[0].cycle + LATENCY < scan_cycle) begin
        record = scan_expected.pop_front();
        fail($sformatf("test mode: no output for the pixel of scan cycle %0d", record.cycle));
      end
      if (out_valid === 1'b1) begin
        if (scan_expected.size() == 0 || scan_expected[0].cycle + LATENCY != scan_cycle) begin
          fail($sformatf("test mode: output pixel at scan cycle %0d without an input pixel %0d cycles before",
                         scan_cycle, LATENCY));
        end else begin
          record = scan_expected.pop_front();
          scan_outputs++;
          if (out_sof !== record.sof || out_eol !== record.eol)
            fail($sformatf("test mode: markers sof %0b eol %0b, expected %0b %0b for scan cycle %0d",
                           out_sof, out_eol, record.sof, record.eol, record.cycle));
        end
      end else begin
        if (out_pixel !== 16'h0) fail("out_pixel is not 0 while out_valid is low in test mode");
        if (scan_expected.size() > 0 && scan_expected[0].cycle + LATENCY == scan_cycle) begin
          record = scan_expected.pop_front();
          fail($sformatf("test mode: no output for the pixel of scan cycle %0d", record.cycle));
        end
      end
    end
  end

  task automatic scan_idle(int cycles);
    repeat (cycles) begin
      @(negedge scan_clk);
      in_valid = 0;
      in_sof = $urandom_range(0, 1);
      in_eol = $urandom_range(0, 1);
      in_raw0 = 12'($urandom);
      in_raw1 = 12'($urandom);
      in_raw2 = 12'($urandom);
    end
  endtask

  task automatic scan_pixel(bit sof, bit eol, bit taken);
    marker_t record;
    @(negedge scan_clk);
    in_valid = 1;
    in_sof = sof;
    in_eol = eol;
    in_raw0 = 12'($urandom);
    in_raw1 = 12'($urandom);
    in_raw2 = 12'($urandom);
    if (taken) begin
      record.cycle = scan_cycle;
      record.sof = sof;
      record.eol = eol;
      scan_expected.push_back(record);
    end
  endtask

  // the pins act on the domains directly, so they change between edges, away from the sampling point
  task automatic scan_resets(logic level);
    @(negedge scan_clk);
    #(scan_period_ns / 4.0);
    rst_n = level;
    rst_axi_n = level;
    if (!level) scan_expected.delete();
  endtask

  task automatic test_scan();
    logic [31:0] defaults[8] = '{ID_VALUE, 32'h1, MAX_WIDTH, MAX_HEIGHT, 32'h100, 32'h0, 32'h200, 32'h0};

    start_block();
    load_tables();
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(0, 256, 128);
    drive_idle(MIN_VBLANK);

    // clk held low, then test mode with scan_clk running
    stream_checking = 0;
    axi_checking = 0;
    @(negedge clk);
    clk_stopped = 1;
    #(2.0 * period_ns);
    test_mode = 1;
    scan_en = 0;
    scan_running = 1;
    void'($value$plusargs("scan_period_ns=%f", scan_period_ns));
    fork
      forever begin
        #(scan_period_ns / 2.0);
        if (!scan_running && !scan_clk) break;
        scan_clk = ~scan_clk;
      end
    join_none
    scan_idle(4);
    scan_resets(0);
    scan_checking = 1;

    // pixels during the reset and before the first in_sof are dropped
    scan_pixel(1, 0, 0);
    scan_pixel(0, 0, 0);
    scan_idle(3);
    scan_resets(1);
    scan_idle(4);
    for (int x = 0; x < 6; x++) scan_pixel(0, x == 5, 0);
    scan_idle(MIN_HBLANK);

    // two lines of the reset geometry, the second with gaps
    for (int line = 0; line < 2; line++) begin
      for (int x = 0; x < MAX_WIDTH; x++) begin
        if (line == 1 && x > 0 && $urandom_range(0, 99) < 5) scan_idle($urandom_range(1, 3));
        scan_pixel(line == 0 && x == 0, x == MAX_WIDTH - 1, 1);
      end
      scan_idle(MIN_HBLANK);
    end

    // an early in_sof, then a core reset in mid-line that loses the pixels in flight
    for (int x = 0; x < 300; x++) scan_pixel(x == 0, 0, 1);
    scan_resets(0);
    scan_idle(LATENCY + 4);
    scan_resets(1);
    scan_idle(4);
    for (int x = 0; x < 100; x++) scan_pixel(x == 0, 0, 1);
    scan_idle(LATENCY + 4);
    if (scan_expected.size() != 0) fail("test mode: pixels left without output");
    $display("test mode: %0d pixels out on scan_clk", scan_outputs);
    if (scan_outputs < 2 * MAX_WIDTH) fail("test mode: too few output pixels");

    // back to functional mode; the tables kept their words
    scan_checking = 0;
    scan_running = 0;
    #(2.0 * scan_period_ns);
    test_mode = 0;
    clk_stopped = 0;
    stream_checking = 1;
    axi_checking = 1;
    reset_pulse(1, 1, 8);
    wait_out_of_reset();
    for (int i = 0; i < 6; i++) check_register(14'(4 * i), defaults[i]);
    check_status(32'h200, 32'h0000_0707);
    check_table(0, 100);
    check_table(3, 200);
    configure(256, 128, 'hA0, 'h5FFF, 1);
    drive_idle(200);
    drive_frame(1, 256, 128);
    drive_idle(MIN_VBLANK);
    fork
      drive_lines(2, 256, 0, 9, MIN_HBLANK);
      begin
        wait_line(2);
        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
      end
    join
    wait_drain();
  endtask

  // bench and model state as at time zero, so that a test later in a run starts as it would alone
  string start_random_state;

  task automatic reset_bench_state();
    // pixels still in flight from the test before are checked first
    if (expected.size() > 0) wait_drain();
    process::self().set_randstate(start_random_state);
    watchdog_start = cycle;
    watchdog_cycles = 2000000;

    // ports
    rst_n = 0;
    rst_axi_n = 0;
    in_valid = 0;
    in_sof = 0;
    in_eol = 0;
    in_raw0 = 0;
    in_raw1 = 0;
    in_raw2 = 0;
    axi_awaddr = 0;
    axi_awprot = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arprot = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    // clocks
    clk_stopped = 0;
    axi_pauses = 0;
    pause_left = 0;
    scan_running = 0;
    scan_period_ns = 40.0;

    // register and table shadows
    registers_to_defaults();
    for (int i = 0; i < 256; i++) begin
      for (int t = 0; t < 3; t++) lin_table[t][i] = 32'h0;
      curve_table[i] = 32'h0;
    end
    lin_updates.delete();
    curve_updates.delete();

    // luminance coverage
    for (int k = 0; k < BINS; k++) begin
      bin_count[k] = 0;
      edge_count[k] = '{0, 0};
      knot_count[k] = 0;
    end

    // frames and pixel records
    expected.delete();
    frames.delete();
    current = -1;
    seen_sof = 0;
    pos_x = 0;
    pos_y = 0;
    line_index = 0;
    previous_length = 0;
    short_blank = 0;
    last_eol = 0;
    after_eol = 0;
    next_seq = 0;
    flags = 3'b000;
    frames_started = 0;

    // reset records
    core_down = 1;
    core_assert = cycle;
    core_release = cycle;
    core_ready = cycle;
    axi_down = 1;
    axi_assert = cycle;
    axi_release = cycle;
    axi_abort = 0;

    // output stream and AXI checks
    stream_checking = 0;
    in_output_line = 0;
    line_start = 0;
    open_line_pixels = 0;
    open_line_first_input = 0;
    axi_checking = 0;
    last_bvalid = 0;
    last_bready = 0;
    last_bresp = 0;
    last_rvalid = 0;
    last_rready = 0;
    last_rresp = 0;
    last_rdata = 0;
    writes_open = 0;
    reads_open = 0;

    // AXI master
    axi_busy = 0;
    last_present = 0;
    last_accept = 0;
    last_response = 0;
    bready_hold = 0;
    rready_hold = 0;

    // stimulus
    scene = SCENE_NATURAL;
    brightness = 0.0;
    uniform_raw = '{2600, 650, 162};
    aim.delete();
    foreach (aim_by_lane[lane]) aim_by_lane[lane].delete();
    aim_lanes = 0;
    gap_percent = 0;
    line_pixel = 0;
    line_number = 0;

    // test mode checks
    scan_checking = 0;
    scan_outputs = 0;
    scan_expected.delete();
  endtask

  // Each test runs in an initial block of its own, started through test_request, so that the
  // compiled bench keeps each test a process of its own rather than one very large one.
  int test_request = -1;

  function automatic int test_number(string name);
    if (name == "workload") return 0;
    if (name == "wide") return 1;
    if (name == "extremes") return 2;
    if (name == "blanking") return 3;
    if (name == "geometry") return 4;
    if (name == "tables") return 5;
    if (name == "axi") return 6;
    if (name == "reset_core") return 7;
    if (name == "reset_axi") return 8;
    if (name == "reset_sweep") return 9;
    if (name == "grid_timing") return 10;
    if (name == "scan") return 11;
    if (name == "bin_edges") return 12;
    if (name == "last_line_gap") return 13;
    if (name == "restart") return 14;
    if (name == "stray_lines") return 15;
    if (name == "long_lines") return 16;
    if (name == "short_lines") return 17;
    if (name == "hblank_break") return 18;
    if (name == "early_sof") return 19;
    if (name == "bad_geometry") return 20;
    if (name == "reset_broken") return 21;
    if (name == "sof_eol") return 22;
    if (name == "restart_short_frame") return 23;
    if (name == "mute_registers") return 24;
    if (name == "mute_frames") return 25;
    if (name == "mute_resets") return 26;
    if (name == "mute_cut") return 27;
    if (name == "mute_reload") return 28;
    return -1;
  endfunction

  initial forever begin
    wait (test_request == 0);
    test_workload();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 1);
    test_wide();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 2);
    test_extremes();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 3);
    test_blanking();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 4);
    test_geometry();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 5);
    test_tables();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 6);
    test_axi();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 7);
    test_reset_core();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 8);
    test_reset_axi();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 9);
    test_reset_sweep();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 10);
    test_grid_timing();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 11);
    test_scan();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 12);
    test_bin_edges();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 13);
    test_last_line_gap();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 14);
    test_restart();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 15);
    test_stray_lines();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 16);
    test_long_lines();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 17);
    test_short_lines();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 18);
    test_hblank_break();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 19);
    test_early_sof();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 20);
    test_bad_geometry();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 21);
    test_reset_broken();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 22);
    test_sof_eol();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 23);
    test_restart_short_frame();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 24);
    test_mute_registers();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 25);
    test_mute_frames();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 26);
    test_mute_resets();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 27);
    test_mute_cut();
    test_request = -1;
  end

  initial forever begin
    wait (test_request == 28);
    test_mute_reload();
    test_request = -1;
  end

  task automatic run_test(string name);
    int number;
    number = test_number(name);
    if (number < 0) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_request = number;
    wait (test_request == -1);
  endtask

  // main
  // a run may hold several tests, separated by commas, each from its own reset
  initial begin
    string remaining;
    string name;
    int comma;
    longint test_start;
    int test_errors;
    longint test_checked;
    longint test_zeroed;
    start_random_state = process::self().get_randstate();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phase=%d", phase));
    if (phase != 0) phase = 1;
    $display("test %s, clk_axi_en phase %0d, clk period %0.3f ns", test_name, phase, period_ns);
    remaining = test_name;
    while (remaining.len() > 0) begin
      comma = -1;
      for (int i = 0; i < remaining.len(); i++) begin
        if (comma < 0 && remaining[i] == ",") comma = i;
      end
      if (comma < 0) begin
        name = remaining;
        remaining = "";
      end else begin
        name = remaining.substr(0, comma - 1);
        remaining = remaining.substr(comma + 1, remaining.len() - 1);
      end
      reset_bench_state();
      test_start = cycle;
      test_errors = errors;
      test_checked = checked_pixels;
      test_zeroed = zeroed_pixels;
      run_test(name);
      if (checked_pixels == test_checked) fail($sformatf("no pixel was checked in test %s", name));
      $display("test %s: %0d cycles, %0d pixels checked, %0d of them zero, %0d errors", name, cycle - test_start,
               checked_pixels - test_checked, zeroed_pixels - test_zeroed, errors - test_errors);
    end
    finish_run();
  end

endmodule
