diff --git a/design.json b/design.json
index 03c0d30..6a9cf9f 100644
--- a/design.json
+++ b/design.json
@@ -35,14 +35,14 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=wide",
+      "+test=wide,long_lines",
       "+test=extremes,bin_edges",
-      "+test=blanking",
+      "+test=blanking,hblank_break",
       "+test=geometry,stray_lines +phase=1",
-      "+test=tables +phase=1",
-      "+test=axi",
-      "+test=reset_core",
-      "+test=reset_axi +phase=1",
+      "+test=tables,short_lines +phase=1",
+      "+test=axi,early_sof,sof_eol",
+      "+test=reset_core,reset_broken",
+      "+test=reset_axi,bad_geometry +phase=1",
       "+test=reset_sweep +phase=1",
       "+test=grid_timing,last_line_gap +phase=1",
       "+test=scan,restart"
diff --git a/tb/etretat_hdr_tb.sv b/tb/etretat_hdr_tb.sv
index fa05384..60d80bf 100644
--- a/tb/etretat_hdr_tb.sv
+++ b/tb/etretat_hdr_tb.sv
@@ -237,7 +237,7 @@ module etretat_hdr_tb;
     int luma;
     bit sof;
     bit eol;
-    bit check;
+    place_t place;
     bit optional;
   } pixel_t;
 
@@ -247,6 +247,9 @@ module etretat_hdr_tb;
   bit seen_sof = 0;
   int pos_x = 0;
   int pos_y = 0;
+  int line_index = 0;
+  int previous_length = 0;
+  bit short_blank = 0;
   longint last_eol = 0;
   bit after_eol = 0;
   longint next_seq = 0;
@@ -340,6 +343,7 @@ module etretat_hdr_tb;
         flags[GEOMETRY_ERROR] = 1;
         previous.flagged = 1;
         sof_flag = 1;
+        if (p - previous.first_cycle <= EARLY_SOF_EDGES) previous.cut_early = 1;
       end else if (p - previous.last_cycle - 1 < MIN_VBLANK) begin
         flags[VBLANK_ERROR] = 1;
         previous.flagged = 1;
@@ -364,6 +368,9 @@ module etretat_hdr_tb;
     seen_sof = 1;
     pos_x = 0;
     pos_y = 0;
+    line_index = 0;
+    previous_length = 0;
+    short_blank = 0;
     after_eol = 0;
     frames_started++;
   endfunction
@@ -388,18 +395,17 @@ module etretat_hdr_tb;
     if (eol != (pos_x == frame.settings.width - 1)) begin
       flags[GEOMETRY_ERROR] = 1;
       frame.flagged = 1;
-      frame.checked = 0;
     end
     if (!sof && after_eol && p - last_eol - 1 < MIN_HBLANK) begin
       flags[HBLANK_ERROR] = 1;
       frame.flagged = 1;
-      frame.checked = 0;
+      short_blank = 1;
     end
 
     // pixel value
     for (int i = 0; i < 3; i++) lin[i] = linearize(lin_table[i][raw[i] >> 4], raw[i]);
     record.lum = merge(raw, lin);
-    frame.store(pos_x, pos_y, record.lum);
+    if (line_index < frame.settings.width) frame.store(pos_x, pos_y, record.lum);
     record.luma = frame.luma(pos_x, pos_y);
     record.cycle = p;
     record.seq = next_seq;
@@ -408,24 +414,31 @@ module etretat_hdr_tb;
     record.y = pos_y;
     record.sof = sof;
     record.eol = eol;
-    record.check = frame.checked && !stray && pos_x < frame.settings.width && pos_y < frame.settings.height;
+    record.place.stray = stray;
+    record.place.index = line_index;
+    record.place.x = pos_x;
+    record.place.previous_length = previous_length;
+    record.place.short_blank = short_blank;
     record.optional = 0;
-    if (record.check) note_luma(record.luma, frame.grid != null);
     expected.push_back(record);
     next_seq++;
 
     // position
     after_eol = eol;
     if (eol) begin
+      previous_length = line_index + 1;
+      line_index = 0;
+      short_blank = 0;
       last_eol = p;
       if (pos_y == frame.settings.height - 1 && !frame.complete) begin
         frame.complete = 1;
         frame.last_cycle = p;
       end
       pos_x = 0;
-      pos_y = (pos_y < 2047) ? pos_y + 1 : 2047;
+      pos_y = (pos_y < LAST_POSITION) ? pos_y + 1 : LAST_POSITION;
     end else begin
-      pos_x = (pos_x < 2047) ? pos_x + 1 : 2047;
+      line_index++;
+      pos_x = (pos_x < LAST_POSITION) ? pos_x + 1 : LAST_POSITION;
     end
   endfunction
 
@@ -440,13 +453,13 @@ module etretat_hdr_tb;
   longint open_line_pixels = 0;
   longint open_line_first_input = 0;
   longint checked_pixels = 0;
+  longint zeroed_pixels = 0;
   longint unknown_pixels = 0;
 
-  // The value of a pixel that the interface leaves undefined may be unknown in a four-state
-  // simulator, so only the markers and the pixels that are checked must be known.
   always @(negedge clk) begin
     pixel_t record;
     hdr_frame frame;
+    bit zeroed;
     int base;
     int linear;
     int pixel;
@@ -467,18 +480,31 @@ module etretat_hdr_tb;
             fail($sformatf("markers sof %0b eol %0b, expected %0b %0b at (%0d, %0d) of frame %0d",
                            out_sof, out_eol, record.sof, record.eol, record.x, record.y, record.frame));
           apply_curve_updates(record.seq);
-          if (record.check) begin
-            frame = frames[record.frame];
+          frame = frames[record.frame];
+          zeroed = frame.zeroed(record.place);
+          base = 0;
+          linear = 0;
+          pixel = 0;
+          if (zeroed) begin
+            zeroed_pixels++;
+          end else begin
             base = frame.base(record.x, record.y, record.luma);
             linear = pixel_linear(frame.settings, base, record.lum);
             pixel = output_curve(curve_table[linear >> 8], linear);
-            checked_pixels++;
-            if (out_pixel !== pixel[15:0])
-              fail($sformatf("frame %0d (%0d, %0d): out_pixel %0d, expected %0d (L %0d, base %0d, e %0d, grid %0b)",
-                             record.frame, record.x, record.y, out_pixel, pixel, record.lum, base, linear,
-                             frame.grid != null));
-          end else if ($isunknown(out_pixel)) begin
+            note_luma(record.luma, frame.grid != null);
+          end
+          checked_pixels++;
+          if ($isunknown(out_pixel)) begin
             unknown_pixels++;
+            if (unknown_pixels <= 20)
+              $error("cycle %0d: out_pixel %b unknown at (%0d, %0d) of frame %0d", now, out_pixel, record.x,
+                     record.y, record.frame);
+            fail($sformatf("out_pixel unknown at (%0d, %0d) of frame %0d", record.x, record.y, record.frame));
+          end else if (out_pixel !== pixel[15:0]) begin
+            fail($sformatf("frame %0d (%0d, %0d), pixel %0d of its line: out_pixel %0d, expected %0d%s",
+                           record.frame, record.x, record.y, record.place.index, out_pixel, pixel,
+                           zeroed ? " (zeroed)" : $sformatf(" (L %0d, base %0d, e %0d, grid %0b)", record.lum, base,
+                                                            linear, frame.grid != null)));
           end
           output_pixels++;
           if (!in_output_line) begin
@@ -1047,6 +1073,33 @@ module etretat_hdr_tb;
     end
   endtask
 
+  // a line of any length, with gaps as gap_percent asks; the first pixel of line 0 carries in_sof
+  task automatic drive_sized_line(int frame, int y, int length);
+    int raw[3];
+    line_number = y;
+    for (int x = 0; x < length; x++) begin
+      line_pixel = x;
+      scene_pixel(frame, x, y, raw);
+      if (gap_percent > 0 && x > 0 && $urandom_range(0, 99) < gap_percent) drive_idle($urandom_range(1, 3));
+      drive_pixel(x == 0 && y == 0, x == length - 1, raw);
+    end
+  endtask
+
+  // lines of width pixels after MIN_HBLANK idle cycles, except where length or blank names the line
+  task automatic drive_shaped_frame(int frame, int width, int height, int length[int], int blank[int]);
+    for (int y = 0; y < height; y++) begin
+      if (y > 0) drive_idle(blank.exists(y) ? blank[y] : MIN_HBLANK);
+      drive_sized_line(frame, y, length.exists(y) ? length[y] : width);
+    end
+  endtask
+
+  // zeroed pixels that have left since a count was taken, once the pipeline is empty
+  task automatic expect_zeroed(longint since, longint count);
+    while (expected.size() > 0) @(negedge clk);
+    if (zeroed_pixels - since != count)
+      fail($sformatf("%0d pixels left as zero, the rule names %0d", zeroed_pixels - since, count));
+  endtask
+
   task automatic wait_line(int line, int pixel = 0);
     @(negedge clk);
     while (line_number < line || (line_number == line && line_pixel < pixel)) @(negedge clk);
@@ -1154,8 +1207,9 @@ module etretat_hdr_tb;
     $display("FIGURE latency_cycles %0d", max_latency);
     if (line_cycles > 0)
       $display("FIGURE pixels_per_clock_pct %0.2f", 100.0 * real'(line_pixels) / real'(line_cycles));
-    $display("pixels out %0d, checked %0d, frames %0d", output_pixels, checked_pixels, frames.size());
-    if (unknown_pixels > 0) $display("unknown out_pixel on %0d undefined pixels", unknown_pixels);
+    $display("pixels out %0d, checked %0d, zeroed %0d, frames %0d", output_pixels, checked_pixels, zeroed_pixels,
+             frames.size());
+    if (unknown_pixels > 0) $display("out_pixel unknown on %0d pixels", unknown_pixels);
     if (checked_pixels == 0) fail("no pixel was checked");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
@@ -2439,6 +2493,569 @@ module etretat_hdr_tb;
     wait_drain();
   endtask
 
+  task automatic test_long_lines();
+    int length[int];
+    int blank[int];
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+
+    // one pixel past WIDTH, longer lines, one past the 4096th pixel, and a long last line
+    since = zeroed_pixels;
+    length = '{5: 257, 9: 300, 20: 512, 40: 4200, 127: 300};
+    fork
+      drive_shaped_frame(1, 256, 128, length, blank);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0300);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_WIDTH, 2048);
+      end
+    join
+    expect_zeroed(since, 1 + 44 + 256 + 3944 + 44);
+
+    // full width: x stops at 2047, so a longer line also zeroes x = 2047 of the next one
+    since = zeroed_pixels;
+    length.delete();
+    length = '{0: 2048, 1: 2049, 2: 2048, 3: 2100, 4: 2048, 5: 2048};
+    for (int y = 6; y < 128; y++) length[y] = 8;
+    fork
+      drive_shaped_frame(2, 2048, 128, length, blank);
+      begin
+        wait_line(2);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0300);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_WIDTH, 256);
+      end
+    join
+    expect_zeroed(since, 1 + 1 + 52 + 1);
+
+    // a good frame without a grid, then one that slices its grid
+    fork
+      drive_frame(3, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(4, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  task automatic test_short_lines();
+    int length[int];
+    int blank[int];
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+
+    // each short line zeroes the next line from x = 4 floor(n / 4); a long line after a short
+    // one, and the lines after a long one
+    since = zeroed_pixels;
+    length = '{0: 200, 3: 255, 7: 254, 11: 253, 15: 252, 19: 251, 23: 1, 27: 5, 31: 100, 32: 300,
+               40: 300, 41: 128, 50: 200, 51: 200, 126: 100};
+    fork
+      drive_shaped_frame(1, 256, 128, length, blank);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0300);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+      end
+    join
+    expect_zeroed(since, 56 + 4 + 4 + 4 + 4 + 8 + 256 + 252 + 200 + 44 + 128 + 56 + 156);
+
+    // a good frame without a grid, then one that slices its grid
+    fork
+      drive_frame(2, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(3, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  task automatic test_hblank_break();
+    int length[int];
+    int blank[int];
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+
+    // blankings of 31, 32 and no idle cycles, a short line after a short blanking, a long one,
+    // and one with gaps
+    since = zeroed_pixels;
+    blank = '{10: 31, 11: 32, 20: 0, 30: 31, 40: 5, 60: 1};
+    length = '{40: 10, 60: 300};
+    fork
+      begin
+        drive_shaped_frame(1, 256, 100, length, blank);
+        gap_percent = 30;
+        drive_idle(31);
+        drive_sized_line(1, 100, 256);
+        gap_percent = 0;
+        drive_idle(MIN_HBLANK);
+        drive_lines(1, 256, 101, 127, MIN_HBLANK);
+      end
+      begin
+        wait_line(12);
+        check_status({22'd0, 1'b0, 1'b1, 6'd0, 2'b10}, 32'h0000_0302);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b011);
+        clear_flags(3'b011);
+      end
+    join
+    expect_zeroed(since, 16 + 16 + 16 + 10 + 248 + 16 + 44 + 16);
+
+    // a good frame without a grid, then one that slices its grid
+    fork
+      drive_frame(2, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(3, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  // The caller's next in_sof comes k edges after this one, and present[i] tells whether a pixel
+  // is taken at edge N + i. An OFFSET write during the frame must end before that in_sof, so
+  // that the next frame takes it and this one keeps its own.
+  bit offset_written = 0;
+
+  task automatic drive_early_sof(int frame, int k, bit present[$], int offset);
+    int raw[3];
+    offset_written = (offset < 0);
+    fork
+      if (offset >= 0) begin
+        wait_cycles(4);
+        write_register(ADDR_OFFSET, offset);
+        offset_written = 1;
+      end
+    join_none
+    line_number = 0;
+    for (int i = 0; i < k; i++) begin
+      if (i == 0 || present[i]) begin
+        line_pixel = i;
+        natural_pixel(frame, i, 0, raw);
+        drive_pixel(i == 0, 0, raw);
+      end else begin
+        drive_idle(1);
+      end
+    end
+    if (!offset_written) fail($sformatf("OFFSET write still under way at the second in_sof, k = %0d", k));
+  endtask
+
+  task automatic test_early_sof();
+    int edges[9] = '{22, 1, 2, 6, 6, 7, 7, 23, 24};
+    int offsets[9] = '{'h4800, -1, -1, -1, -1, -1, -1, 'h6400, 'h5FFF};
+    int zeros[9] = '{0, 1, 2, 6, 3, 0, 0, 0, 0};
+    bit present[$];
+    int frame;
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+    frame = 1;
+
+    // the cut frame is zeroed up to k = 6 and exact from 7 on; the first one slices a valid
+    // grid, and the second of each k has gaps
+    for (int i = 0; i < 9; i++) begin
+      since = zeroed_pixels;
+      present.delete();
+      for (int j = 0; j < edges[i]; j++) present.push_back(!(i == 4 || i == 6) || j % 2 == 0);
+      drive_early_sof(frame, edges[i], present, offsets[i]);
+      frame++;
+      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
+      expect_zeroed(since, zeros[i]);
+      frame++;
+    end
+    expect_status_flags(3'b001);
+    clear_flags(3'b001);
+
+    // the last cut frame, then a good frame without a grid and one that slices its grid
+    drive_early_sof(frame, 23, present, -1);
+    frame++;
+    drive_frame(frame, 256, 128);
+    frame++;
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+      end
+    join
+    fork
+      drive_frame(frame, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    frame++;
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  task automatic test_bad_geometry();
+    int widths[11] = '{258, 252, 254, 2052, 2048, 0, 256, 256, 256, 256, 256};
+    int heights[11] = '{128, 128, 128, 128, 1536, 128, 127, 129, 126, 1538, 0};
+    int lengths[11] = '{258, 252, 254, 2052, 2048, 8, 256, 256, 256, 256, 256};
+    int frame;
+    longint since;
+    longint count;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    frame = 0;
+
+    // a few lines of each frame out of range, and of the largest legal one, each cut by a few good lines
+    for (int i = 0; i < 11; i++) begin
+      write_register(ADDR_WIDTH, widths[i]);
+      write_register(ADDR_HEIGHT, heights[i]);
+      since = zeroed_pixels;
+      drive_lines(frame, lengths[i], 0, (lengths[i] > 1024) ? 1 : 2, MIN_HBLANK, 0);
+      count = (widths[i] == 2048) ? 0 : ((lengths[i] > 1024) ? 2 : 3) * lengths[i];
+      frame++;
+      write_register(ADDR_WIDTH, 256);
+      write_register(ADDR_HEIGHT, 128);
+      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
+      frame++;
+      expect_zeroed(since, count);
+    end
+    expect_status_flags(3'b001);
+    clear_flags(3'b001);
+
+    // a whole frame 258 pixels wide, and a pixel after it
+    write_register(ADDR_WIDTH, 258);
+    since = zeroed_pixels;
+    fork
+      drive_frame(frame, 258, 128);
+      begin
+        wait_line(5);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_WIDTH, 256);
+      end
+    join
+    drive_idle(MIN_HBLANK);
+    drive_sized_line(frame, 128, 1);
+    frame++;
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+      end
+    join
+    expect_zeroed(since, 258 * 128 + 1);
+
+    // a good frame without a grid, then one that slices its grid
+    fork
+      drive_frame(frame, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    frame++;
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(frame, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  task automatic test_reset_broken();
+    int length[int];
+    int blank[int];
+    int raw[3];
+    int frame;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+
+    // a core reset while the line after a short line leaves as zeros
+    fork
+      begin
+        drive_lines(1, 256, 0, 2, MIN_HBLANK, 0);
+        drive_sized_line(1, 3, 200);
+        drive_idle(MIN_HBLANK);
+        drive_sized_line(1, 4, 256);
+        drive_idle(MIN_HBLANK);
+      end
+      begin
+        wait_line(4, 230);
+        reset_pulse(1, 0, 8);
+      end
+    join
+    drive_idle(40);
+    drive_lines(2, 256, 0, 2, MIN_HBLANK, 0);
+
+    // in a frame out of range
+    write_register(ADDR_WIDTH, 258);
+    fork
+      drive_lines(3, 258, 0, 2, MIN_HBLANK, 0);
+      begin
+        wait_line(1, 100);
+        reset_pulse(1, 0, 8);
+      end
+    join
+    write_register(ADDR_WIDTH, 256);
+    drive_idle(40);
+    drive_lines(4, 256, 0, 2, MIN_HBLANK, 0);
+
+    // two pixels into a frame, while a second in_sof could still zero them
+    drive_idle(40);
+    natural_pixel(5, 0, 0, raw);
+    drive_pixel(1, 0, raw);
+    drive_pixel(0, 0, raw);
+    drive_idle(1);
+    reset_pulse(1, 0, 8);
+    drive_idle(40);
+    drive_lines(6, 256, 0, 2, MIN_HBLANK, 0);
+
+    // while the first pixels of a line that breaks the horizontal blanking leave
+    blank = '{1: 10};
+    fork
+      drive_shaped_frame(7, 256, 3, length, blank);
+      begin
+        wait_line(1, 30);
+        reset_pulse(1, 0, 8);
+      end
+    join
+    drive_idle(40);
+
+    // among lines past HEIGHT of a good frame
+    drive_frame(8, 256, 128);
+    fork
+      begin
+        drive_idle(MIN_HBLANK);
+        drive_lines(8, 256, 128, 129, MIN_HBLANK);
+      end
+      begin
+        wait_line(129, 50);
+        reset_pulse(1, 0, 8);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+
+    // the first frame after the reset, and one that slices its grid
+    fork
+      drive_frame(9, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(10, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
+  // a frame whose in_sof pixel also carries in_eol, so its first line is one pixel long
+  task automatic drive_sof_eol_frame(int frame, int width, int height);
+    int raw[3];
+    line_number = 0;
+    line_pixel = 0;
+    natural_pixel(frame, 0, 0, raw);
+    drive_pixel(1, 1, raw);
+    drive_idle(MIN_HBLANK);
+    drive_lines(frame, width, 1, height - 1, MIN_HBLANK);
+  endtask
+
+  task automatic test_sof_eol();
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    fork
+      drive_frame(0, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        check_status({22'd0, 1'b1, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+
+    // after a good frame this frame slices its grid, and the one-pixel line's flag counts
+    // against this frame only
+    since = zeroed_pixels;
+    fork
+      drive_sof_eol_frame(1, 256, 128);
+      begin
+        wait_line(1);
+        check_status({22'd0, 1'b0, 1'b1, 8'd1}, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 2);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        check_status({22'd0, 1'b1, 1'b1, 8'd1}, 32'h0000_0307);
+        clear_flags(3'b001);
+      end
+    join
+    expect_zeroed(since, 256);
+
+    // the frame after it slices no grid
+    fork
+      drive_frame(2, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+
+    // after a short vertical blanking the frame before is not good, so no grid is sliced
+    drive_idle(MIN_VBLANK / 2);
+    since = zeroed_pixels;
+    fork
+      drive_sof_eol_frame(3, 256, 128);
+      begin
+        wait_line(1);
+        check_status({22'd0, 1'b0, 1'b0, 5'd0, 3'b101}, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 4);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        check_status({22'd0, 1'b1, 1'b0, 5'd0, 3'b101}, 32'h0000_0307);
+        clear_flags(3'b101);
+      end
+    join
+    expect_zeroed(since, 256);
+
+    // a good frame without a grid, then one that slices its grid
+    fork
+      drive_frame(4, 256, 128);
+      begin
+        wait_line(10);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    fork
+      drive_lines(5, 256, 0, 9, MIN_HBLANK);
+      begin
+        wait_line(3);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    wait_drain();
+    expect_status_flags(3'b000);
+  endtask
+
   // test mode
   // every register runs on scan_clk and the tables are never read, so only the markers,
   // out_valid and out_pixel while out_valid is low are predicted.
@@ -2680,6 +3297,9 @@ module etretat_hdr_tb;
     seen_sof = 0;
     pos_x = 0;
     pos_y = 0;
+    line_index = 0;
+    previous_length = 0;
+    short_blank = 0;
     last_eol = 0;
     after_eol = 0;
     next_seq = 0;
@@ -2738,26 +3358,184 @@ module etretat_hdr_tb;
     scan_expected.delete();
   endtask
 
+  // Each test runs in an initial block of its own, started through test_request, so that the
+  // compiled bench keeps each test a process of its own rather than one very large one.
+  int test_request = -1;
+
+  function automatic int test_number(string name);
+    if (name == "workload") return 0;
+    if (name == "wide") return 1;
+    if (name == "extremes") return 2;
+    if (name == "blanking") return 3;
+    if (name == "geometry") return 4;
+    if (name == "tables") return 5;
+    if (name == "axi") return 6;
+    if (name == "reset_core") return 7;
+    if (name == "reset_axi") return 8;
+    if (name == "reset_sweep") return 9;
+    if (name == "grid_timing") return 10;
+    if (name == "scan") return 11;
+    if (name == "bin_edges") return 12;
+    if (name == "last_line_gap") return 13;
+    if (name == "restart") return 14;
+    if (name == "stray_lines") return 15;
+    if (name == "long_lines") return 16;
+    if (name == "short_lines") return 17;
+    if (name == "hblank_break") return 18;
+    if (name == "early_sof") return 19;
+    if (name == "bad_geometry") return 20;
+    if (name == "reset_broken") return 21;
+    if (name == "sof_eol") return 22;
+    return -1;
+  endfunction
+
+  initial forever begin
+    wait (test_request == 0);
+    test_workload();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 1);
+    test_wide();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 2);
+    test_extremes();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 3);
+    test_blanking();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 4);
+    test_geometry();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 5);
+    test_tables();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 6);
+    test_axi();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 7);
+    test_reset_core();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 8);
+    test_reset_axi();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 9);
+    test_reset_sweep();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 10);
+    test_grid_timing();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 11);
+    test_scan();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 12);
+    test_bin_edges();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 13);
+    test_last_line_gap();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 14);
+    test_restart();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 15);
+    test_stray_lines();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 16);
+    test_long_lines();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 17);
+    test_short_lines();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 18);
+    test_hblank_break();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 19);
+    test_early_sof();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 20);
+    test_bad_geometry();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 21);
+    test_reset_broken();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 22);
+    test_sof_eol();
+    test_request = -1;
+  end
+
   task automatic run_test(string name);
-    case (name)
-      "workload": test_workload();
-      "wide": test_wide();
-      "extremes": test_extremes();
-      "blanking": test_blanking();
-      "geometry": test_geometry();
-      "tables": test_tables();
-      "axi": test_axi();
-      "reset_core": test_reset_core();
-      "reset_axi": test_reset_axi();
-      "reset_sweep": test_reset_sweep();
-      "grid_timing": test_grid_timing();
-      "scan": test_scan();
-      "bin_edges": test_bin_edges();
-      "last_line_gap": test_last_line_gap();
-      "restart": test_restart();
-      "stray_lines": test_stray_lines();
-      default: fail($sformatf("unknown test %s", name));
-    endcase
+    int number;
+    number = test_number(name);
+    if (number < 0) begin
+      fail($sformatf("unknown test %s", name));
+      return;
+    end
+    test_request = number;
+    wait (test_request == -1);
   endtask
 
   // main
@@ -2769,6 +3547,7 @@ module etretat_hdr_tb;
     longint test_start;
     int test_errors;
     longint test_checked;
+    longint test_zeroed;
     start_random_state = process::self().get_randstate();
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("phase=%d", phase));
@@ -2791,10 +3570,11 @@ module etretat_hdr_tb;
       test_start = cycle;
       test_errors = errors;
       test_checked = checked_pixels;
+      test_zeroed = zeroed_pixels;
       run_test(name);
       if (checked_pixels == test_checked) fail($sformatf("no pixel was checked in test %s", name));
-      $display("test %s: %0d cycles, %0d pixels checked, %0d errors", name, cycle - test_start,
-               checked_pixels - test_checked, errors - test_errors);
+      $display("test %s: %0d cycles, %0d pixels checked, %0d of them zero, %0d errors", name, cycle - test_start,
+               checked_pixels - test_checked, zeroed_pixels - test_zeroed, errors - test_errors);
     end
     finish_run();
   end
diff --git a/tb/hdr_model_pkg.sv b/tb/hdr_model_pkg.sv
index 5b2e186..b61b683 100644
--- a/tb/hdr_model_pkg.sv
+++ b/tb/hdr_model_pkg.sv
@@ -7,6 +7,9 @@ package hdr_model_pkg;
   localparam int MAX_ROWS = 12;
   localparam int MIN_HBLANK = 32;
   localparam int MIN_VBLANK = 1024;
+  localparam int LAST_POSITION = 2047;
+  localparam int EARLY_SOF_EDGES = 6;
+  localparam int BLANK_ZERO_PIXELS = 16;
 
   // address map
   localparam logic [13:0] ADDR_ID = 14'h0000;
@@ -283,6 +286,15 @@ package hdr_model_pkg;
     endfunction
   endclass
 
+  // where a pixel stands in a broken stream, as it is taken
+  typedef struct {
+    bit stray;
+    int index;
+    int x;
+    int previous_length;
+    bit short_blank;
+  } place_t;
+
   // one frame as the block sees it
   class hdr_frame;
     int index;
@@ -290,7 +302,7 @@ package hdr_model_pkg;
     hdr_grid grid;
     bit complete;
     bit flagged;
-    bit checked;
+    bit cut_early;
     longint first_cycle;
     longint last_cycle;
     int lum[];
@@ -301,7 +313,7 @@ package hdr_model_pkg;
       this.grid = grid;
       complete = 0;
       flagged = 0;
-      checked = 1;
+      cut_early = 0;
       first_cycle = 0;
       last_cycle = 0;
       lum = new[settings.width * settings.height];
@@ -317,6 +329,18 @@ package hdr_model_pkg;
       if (x < settings.width && y < settings.height) lum[y * settings.width + x] = value;
     endfunction
 
+    // index counts the pixels before this one in its line without stopping at 2047, and
+    // previous_length is that of the line before in the same frame (0 for none)
+    function bit zeroed(place_t place);
+      if (!geometry_legal() || cut_early || place.stray) return 1;
+      if (place.index >= settings.width) return 1;
+      if (place.previous_length > 0 && place.previous_length < settings.width &&
+          place.x >= 4 * (place.previous_length / 4))
+        return 1;
+      if (place.previous_length > LAST_POSITION + 1 && place.x == LAST_POSITION) return 1;
+      return place.short_blank && place.x < BLANK_ZERO_PIXELS;
+    endfunction
+
     function hdr_grid build_grid();
       hdr_grid next;
       next = new(settings.width, settings.height);
