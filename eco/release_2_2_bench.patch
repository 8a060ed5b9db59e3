--- a/design.json
+++ b/design.json
@@ -35,14 +35,14 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=wide,long_lines",
+      "+test=mute_reload,wide,long_lines",
       "+test=extremes,bin_edges",
       "+test=blanking,hblank_break",
       "+test=geometry,stray_lines +phase=1",
-      "+test=tables,short_lines +phase=1",
-      "+test=axi,early_sof,sof_eol",
-      "+test=reset_core,reset_broken",
-      "+test=reset_axi,bad_geometry +phase=1",
+      "+test=tables,short_lines,mute_frames +phase=1",
+      "+test=axi,early_sof,sof_eol,mute_registers",
+      "+test=reset_core,reset_broken,mute_cut",
+      "+test=reset_axi,bad_geometry,mute_resets +phase=1",
       "+test=reset_sweep,restart_short_frame +phase=1",
       "+test=grid_timing,last_line_gap +phase=1",
       "+test=scan,restart"
--- a/tb/etretat_hdr_tb.sv
+++ b/tb/etretat_hdr_tb.sv
@@ -158,12 +158,13 @@
     settings.height = int'(reg_height[10:0]);
     settings.factor = int'(reg_factor[8:0]);
     settings.offset = int'($signed(reg_offset[15:0]));
+    settings.mute = reg_control[1];
     return settings;
   endfunction
 
   function automatic logic [31:0] register_mask(logic [13:0] address);
     case (address & 14'h3FFC)
-      ADDR_CONTROL: return 32'h1;
+      ADDR_CONTROL: return 32'h3;
       ADDR_WIDTH: return 32'hFFF;
       ADDR_HEIGHT: return 32'h7FF;
       ADDR_FACTOR: return 32'h1FF;
@@ -349,7 +350,7 @@
         previous.flagged = 1;
         sof_flag = 1;
       end
-      good = previous.complete && !previous.flagged && previous.geometry_legal();
+      good = previous.complete && !previous.flagged && previous.geometry_legal() && !previous.settings.mute;
       if (good && settings.grid_enable && settings.width == previous.settings.width &&
           settings.height == previous.settings.height)
         grid = previous.build_grid();
@@ -1114,6 +1115,16 @@
   endtask
 
   // resets
+
+  // in the falling edge under way, so that it can start beside a pixel that the caller has just driven
+  function automatic void assert_axi_reset();
+    rst_axi_n = 0;
+    axi_down = 1;
+    axi_assert = cycle;
+    axi_abort = 1;
+    registers_to_defaults();
+  endfunction
+
   task automatic reset_begin(bit core, bit axi);
     @(negedge clk);
     if (core) begin
@@ -1131,13 +1142,7 @@
       flags = 3'b000;
       frames_started = 0;
     end
-    if (axi) begin
-      rst_axi_n = 0;
-      axi_down = 1;
-      axi_assert = cycle;
-      axi_abort = 1;
-      registers_to_defaults();
-    end
+    if (axi) assert_axi_reset();
   endtask
 
   task automatic reset_end(bit core, bit axi);
@@ -3131,6 +3136,461 @@
     expect_status_flags(3'b000);
   endtask
 
+  // until the frame of that index is at the input, on that line or a later one
+  task automatic wait_frame(int index, int line);
+    @(negedge clk);
+    while (current != index || line_number < line) @(negedge clk);
+  endtask
+
+  task automatic test_mute_registers();
+    longint since;
+
+    start_block();
+
+    // CONTROL bits, byte lanes and reset value
+    check_register(ADDR_CONTROL, 32'h1);
+    write_register(ADDR_CONTROL, 32'h2);
+    check_register(ADDR_CONTROL, 32'h2);
+    write_register(ADDR_CONTROL, 32'h1);
+    check_register(ADDR_CONTROL, 32'h1);
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    check_register(ADDR_CONTROL, 32'h3);
+    write_register(ADDR_CONTROL, 32'h0);
+    check_register(ADDR_CONTROL, 32'h0);
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE);
+    check_register(ADDR_CONTROL, 32'h0);
+    write_register(ADDR_CONTROL, 32'hFFFF_FF02, 4'h1);
+    check_register(ADDR_CONTROL, 32'h2);
+
+    // a core reset keeps MUTE, an AXI reset clears it
+    write_register(ADDR_CONTROL, 32'h3);
+    reset_pulse(1, 0, 8);
+    wait_out_of_reset();
+    check_register(ADDR_CONTROL, 32'h3);
+    reset_pulse(0, 1, 8);
+    wait_out_of_reset();
+    check_register(ADDR_CONTROL, 32'h1);
+    write_register(ADDR_CONTROL, 32'h2);
+    reset_pulse(1, 1, 8);
+    wait_out_of_reset();
+    check_register(ADDR_CONTROL, 32'h1);
+
+    // MUTE without GRID_ENABLE, then neither
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 0);
+    write_register(ADDR_CONTROL, 32'h2);
+    drive_idle(200);
+    since = zeroed_pixels;
+    fork
+      drive_lines(0, 256, 0, 3, MIN_HBLANK, 0);
+      begin
+        wait_line(1);
+        check_status(32'h0, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 1);
+        write_register(ADDR_CONTROL, 32'h0);
+      end
+    join
+    drive_lines(1, 256, 0, 3, MIN_HBLANK, 0);
+    expect_zeroed(since, 4 * 256);
+    expect_status_flags(3'b001);
+    clear_flags(3'b001);
+    check_register(ADDR_FRAMES, 2);
+  endtask
+
+  task automatic test_mute_frames();
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    fork
+      drive_idle(MIN_VBLANK);
+      write_register(ADDR_CONTROL, 32'h3);
+    join
+
+    // a muted frame slices the grid of the frame before as usual; MUTE cleared in it acts from the next frame
+    since = zeroed_pixels;
+    fork
+      drive_frame(1, 256, 128);
+      begin
+        wait_line(20);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 2);
+        write_register(ADDR_CONTROL, 32'h1);
+        check_register(ADDR_CONTROL, 32'h1);
+      end
+    join
+    fork
+      drive_idle(MIN_VBLANK);
+      begin
+        wait_cycles(40);
+        check_status({22'd0, 1'b1, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    expect_zeroed(since, 256 * 128);
+
+    // the frame after it slices no grid; MUTE set in it acts from the next frame
+    since = zeroed_pixels;
+    fork
+      drive_lines(2, 256, 0, 29, MIN_HBLANK, 0);
+      begin
+        wait_line(20);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 3);
+        write_register(ADDR_CONTROL, 32'h3);
+      end
+    join
+    expect_zeroed(since, 0);
+
+    // each in_sof right after the last pixel of a cut frame, so that both frames are in the pipeline at once:
+    // muted, then not, then muted
+    since = zeroed_pixels;
+    fork
+      begin
+        drive_lines(3, 256, 0, 3, MIN_HBLANK);
+        drive_lines(4, 256, 0, 3, MIN_HBLANK);
+        drive_lines(5, 256, 0, 3, MIN_HBLANK, 0);
+      end
+      begin
+        wait_frame(3, 1);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_CONTROL, 32'h1);
+        wait_frame(4, 1);
+        check_status({22'd0, 1'b0, 1'b0, 8'd1}, 32'h0000_0307);
+        write_register(ADDR_CONTROL, 32'h3);
+        wait_frame(5, 1);
+        check_register(ADDR_FRAMES, 6);
+      end
+    join
+    expect_zeroed(since, 2 * 4 * 256);
+    check_status({22'd0, 1'b0, 1'b0, 8'd1}, 32'h0000_0307);
+    clear_flags(3'b001);
+  endtask
+
+  task automatic test_mute_resets();
+    longint since;
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    drive_idle(200);
+    drive_frame(0, 256, 128);
+    fork
+      drive_idle(MIN_VBLANK);
+      write_register(ADDR_CONTROL, 32'h3);
+    join
+
+    // an AXI reset in a muted frame clears MUTE, and the frame leaves muted to its end
+    since = zeroed_pixels;
+    fork
+      drive_frame(1, 256, 128);
+      begin
+        wait_line(40);
+        reset_pulse(0, 1, 8);
+        wait_out_of_reset();
+        check_register(ADDR_CONTROL, 32'h1);
+        write_register(ADDR_WIDTH, 256);
+        write_register(ADDR_HEIGHT, 128);
+        write_register(ADDR_FACTOR, 'hA0);
+        write_register(ADDR_OFFSET, 'h5FFF);
+        wait_line(60);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+        check_register(ADDR_FRAMES, 2);
+      end
+    join
+    drive_idle(MIN_VBLANK);
+    expect_zeroed(since, 256 * 128);
+
+    // MUTE set in the next frame, which slices no grid, and cleared by an AXI reset before the frame after
+    since = zeroed_pixels;
+    fork
+      drive_lines(2, 256, 0, 59, MIN_HBLANK, 0);
+      begin
+        wait_line(20);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+        write_register(ADDR_CONTROL, 32'h3);
+        wait_line(40);
+        reset_pulse(0, 1, 8);
+        wait_out_of_reset();
+        write_register(ADDR_WIDTH, 256);
+        write_register(ADDR_HEIGHT, 128);
+        write_register(ADDR_FACTOR, 'hA0);
+        write_register(ADDR_OFFSET, 'h5FFF);
+        check_register(ADDR_CONTROL, 32'h1);
+      end
+    join
+
+    // so the frame after it leaves unmuted
+    fork
+      drive_lines(3, 256, 0, 9, MIN_HBLANK, 0);
+      begin
+        wait_line(2);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_CONTROL, 32'h3);
+      end
+    join
+    expect_zeroed(since, 0);
+
+    // a core reset in a muted frame keeps MUTE, so the first frame after it is muted
+    fork
+      drive_lines(4, 256, 0, 9, MIN_HBLANK, 0);
+      begin
+        wait_line(5, 100);
+        reset_pulse(1, 0, 8);
+        check_register(ADDR_CONTROL, 32'h3);
+        check_status(32'h200, 32'h0000_0707);
+        check_register(ADDR_FRAMES, 0);
+      end
+    join
+    since = zeroed_pixels;
+    fork
+      drive_lines(5, 256, 0, 5, MIN_HBLANK, 0);
+      begin
+        wait_line(1);
+        check_status(32'h0, 32'h0000_0707);
+        check_register(ADDR_FRAMES, 1);
+        write_register(ADDR_CONTROL, 32'h1);
+      end
+    join
+    expect_zeroed(since, 6 * 256);
+
+    // with MUTE cleared in it, a core reset leaves the next frame unmuted, its in_sof the first pixel taken
+    reset_pulse(1, 0, 8);
+    while (cycle < core_ready - 1) @(negedge clk);
+    since = zeroed_pixels;
+    fork
+      drive_lines(6, 256, 0, 5, MIN_HBLANK, 0);
+      begin
+        wait_line(1);
+        check_status(32'h0, 32'h0000_0707);
+        check_register(ADDR_FRAMES, 1);
+      end
+    join
+    expect_zeroed(since, 0);
+  endtask
+
+  task automatic test_mute_cut();
+    int raw[3];
+    int taken;
+    int reset_edge;
+    int frame;
+    longint since;
+    int length[int];
+    int blank[int];
+
+    start_block();
+    load_tables();
+    configure(256, 128, 'hA0, 'h5FFF, 1);
+    write_register(ADDR_CONTROL, 32'h3);
+    drive_idle(200);
+    frame = 0;
+
+    // a muted frame cut k = 1 to 6 edges after its in_sof by another muted frame
+    for (int k = 1; k <= EARLY_SOF_EDGES; k++) begin
+      since = zeroed_pixels;
+      taken = 0;
+      line_number = 0;
+      for (int i = 0; i < k; i++) begin
+        if (i == 0 || k < 5 || i % 2 == 0) begin
+          line_pixel = i;
+          natural_pixel(frame, i, 0, raw);
+          drive_pixel(i == 0, 0, raw);
+          taken++;
+        end else begin
+          drive_idle(1);
+        end
+      end
+      frame++;
+      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
+      frame++;
+      expect_zeroed(since, taken + 3 * 256);
+    end
+
+    // A muted frame cut by one that an AXI reset unmutes. The reset starts with the first in_sof or k - 1
+    // edges after it, so that MUTE is cleared after the first frame takes its settings and before the second
+    // does. The second frame has the reset geometry. At k = 7 only MUTE zeroes the first frame.
+    for (int k = 1; k <= EARLY_SOF_EDGES + 1; k++) begin
+      since = zeroed_pixels;
+      taken = 0;
+      reset_edge = (k % 2 == 0) ? k - 1 : 0;
+      line_number = 0;
+      for (int i = 0; i < k; i++) begin
+        if (i == 0 || i % 3 != 1) begin
+          line_pixel = i;
+          natural_pixel(frame, i, 0, raw);
+          drive_pixel(i == 0, 0, raw);
+          taken++;
+        end else begin
+          drive_idle(1);
+        end
+        if (i == reset_edge) assert_axi_reset();
+      end
+      frame++;
+      fork
+        begin
+          while (cycle < axi_assert + 7) @(negedge clk);
+          reset_end(0, 1);
+        end
+        drive_lines(frame, 2048, 0, 1, MIN_HBLANK, 0);
+        begin
+          wait (!axi_down);
+          wait_out_of_reset();
+          check_register(ADDR_CONTROL, 32'h1);
+          configure(256, 128, 'hA0, 'h5FFF, 1);
+          write_register(ADDR_CONTROL, 32'h3);
+        end
+      join
+      frame++;
+      expect_zeroed(since, taken);
+    end
+    expect_status_flags(3'b001);
+    clear_flags(3'b001);
+
+    // muted with a width out of range, unmuted with a height out of range, then muted with a short
+    // horizontal blanking: each raises its flag as without MUTE
+    since = zeroed_pixels;
+    write_register(ADDR_WIDTH, 258);
+    fork
+      drive_lines(frame, 258, 0, 2, MIN_HBLANK, 0);
+      begin
+        wait_line(1);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_WIDTH, 256);
+        write_register(ADDR_HEIGHT, 127);
+        write_register(ADDR_CONTROL, 32'h1);
+      end
+    join
+    frame++;
+    fork
+      drive_lines(frame, 256, 0, 2, MIN_HBLANK, 0);
+      begin
+        wait_line(1);
+        expect_status_flags(3'b001);
+        clear_flags(3'b001);
+        write_register(ADDR_HEIGHT, 128);
+        write_register(ADDR_CONTROL, 32'h3);
+      end
+    join
+    frame++;
+    blank = '{1: MIN_HBLANK - 1};
+    fork
+      begin
+        drive_shaped_frame(frame, 256, 3, length, blank);
+        drive_idle(MIN_HBLANK);
+      end
+      begin
+        wait_line(2);
+        expect_status_flags(3'b011);
+        clear_flags(3'b011);
+      end
+    join
+    frame++;
+    expect_zeroed(since, 3 * 258 + 3 * 256 + 3 * 256);
+
+    // a whole muted frame followed by a short vertical blanking
+    since = zeroed_pixels;
+    drive_frame(frame, 256, 128);
+    fork
+      drive_idle(MIN_VBLANK / 2);
+      begin
+        wait_cycles(40);
+        check_status({22'd0, 1'b1, 1'b0, 8'd1}, 32'h0000_0307);
+        clear_flags(3'b001);
+        write_register(ADDR_CONTROL, 32'h1);
+      end
+    join
+    frame++;
+    expect_zeroed(since, 256 * 128);
+
+    // the next frame raises VBLANK_ERROR and is computed as usual
+    since = zeroed_pixels;
+    drive_lines(frame, 256, 0, 5, MIN_HBLANK, 0);
+    expect_zeroed(since, 0);
+    expect_status_flags(3'b100);
+    clear_flags(3'b100);
+  endtask
+
+  task automatic test_mute_reload();
+    logic [31:0] data;
+    logic [31:0] word;
+    logic [31:0] new_words[256];
+    logic [1:0] response;
+    bit dropped;
+    bit reloaded;
+    longint since;
+
+    // before the stream starts, MUTE is set and the tables are left as they are, unknown at power-up
+    start_block();
+    write_register(ADDR_WIDTH, 256);
+    write_register(ADDR_HEIGHT, 128);
+    write_register(ADDR_FACTOR, 'hA0);
+    write_register(ADDR_OFFSET, 'h5FFF);
+    write_register(ADDR_CONTROL, 32'h3);
+    drive_idle(200);
+    since = zeroed_pixels;
+    drive_frame(0, 256, 128);
+    drive_idle(MIN_VBLANK);
+    expect_zeroed(since, 256 * 128);
+    load_tables();
+    check_table(0, 0);
+    write_register(ADDR_CONTROL, 32'h1);
+
+    // LIN0 two stops higher, written while a muted frame passes
+    foreach (new_words[i]) new_words[i] = lin_word(0, i) + 32'h0000_2000;
+    reloaded = 0;
+    since = zeroed_pixels;
+    fork
+      begin
+        drive_frame(1, 256, 128);
+        drive_idle(MIN_VBLANK);
+        gap_percent = 4;
+        drive_frame(2, 256, 128);
+        gap_percent = 0;
+        drive_idle(MIN_VBLANK);
+        while (!reloaded) drive_idle(1);
+        drive_frame(3, 256, 128);
+        drive_idle(MIN_VBLANK);
+        drive_lines(4, 256, 0, 9, MIN_HBLANK, 0);
+      end
+      begin
+        wait_frame(1, 20);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+        wait_frame(1, 40);
+        write_register(ADDR_CONTROL, 32'h3);
+        read_register(ADDR_FRAMES, word);
+        do begin
+          wait_cycles(100);
+          read_register(ADDR_FRAMES, data);
+        end while (data == word);
+        if (!frames[current].settings.mute) fail("frame passing after the FRAMES change is not muted");
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+        foreach (new_words[i]) begin
+          axi_write(table_address(0, i), new_words[i], 4'hF, response, dropped);
+          if (response !== OKAY) fail($sformatf("LIN0 word %0d written in a muted frame answered %0d", i, response));
+        end
+        read_table(0, 255, word, response);
+        if (response !== OKAY || word !== new_words[255])
+          fail($sformatf("LIN0 word 255 reads 0x%08h with %0d after the reload", word, response));
+        $display("reload: tables written by line %0d of frame %0d", line_number, current);
+        foreach (new_words[i]) table_update(0, i, new_words[i], next_seq);
+        apply_lin_updates(next_seq);
+        write_register(ADDR_CONTROL, 32'h1);
+        reloaded = 1;
+        wait_frame(3, 20);
+        check_status({22'd0, 1'b0, 1'b0, 8'd0}, 32'h0000_0307);
+        wait_frame(4, 2);
+        check_status({22'd0, 1'b0, 1'b1, 8'd0}, 32'h0000_0307);
+      end
+    join
+    expect_zeroed(since, 256 * 128);
+    expect_status_flags(3'b000);
+  endtask
+
   // test mode
   // every register runs on scan_clk and the tables are never read, so only the markers,
   // out_valid and out_pixel while out_valid is low are predicted.
@@ -3462,6 +3922,11 @@
     if (name == "reset_broken") return 21;
     if (name == "sof_eol") return 22;
     if (name == "restart_short_frame") return 23;
+    if (name == "mute_registers") return 24;
+    if (name == "mute_frames") return 25;
+    if (name == "mute_resets") return 26;
+    if (name == "mute_cut") return 27;
+    if (name == "mute_reload") return 28;
     return -1;
   endfunction
 
@@ -3609,6 +4074,36 @@
     test_request = -1;
   end
 
+  initial forever begin
+    wait (test_request == 24);
+    test_mute_registers();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 25);
+    test_mute_frames();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 26);
+    test_mute_resets();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 27);
+    test_mute_cut();
+    test_request = -1;
+  end
+
+  initial forever begin
+    wait (test_request == 28);
+    test_mute_reload();
+    test_request = -1;
+  end
+
   task automatic run_test(string name);
     int number;
     number = test_number(name);
--- a/tb/hdr_model_pkg.sv
+++ b/tb/hdr_model_pkg.sv
@@ -43,6 +43,7 @@
     int height;
     int factor;
     int offset;
+    bit mute;
   } settings_t;
 
   function automatic int clamp16(longint value);
@@ -332,7 +333,7 @@
     // index counts the pixels before this one in its line without stopping at 2047, and
     // previous_length is that of the line before in the same frame (0 for none)
     function bit zeroed(place_t place);
-      if (!geometry_legal() || cut_early || place.stray) return 1;
+      if (settings.mute || !geometry_legal() || cut_early || place.stray) return 1;
       if (place.index >= settings.width) return 1;
       if (place.previous_length > 0 && place.previous_length < settings.width &&
           place.x >= 4 * (place.previous_length / 4))
