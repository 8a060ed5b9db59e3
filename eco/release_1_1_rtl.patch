diff --git a/rtl/hdr_frame_timing.sv b/rtl/hdr_frame_timing.sv
index 05888ef..2e7b522 100644
--- a/rtl/hdr_frame_timing.sv
+++ b/rtl/hdr_frame_timing.sv
@@ -90,6 +90,18 @@ module hdr_frame_timing
   side_t       side_line [2:9];
   marker_t     marker_line [10:23];
 
+  logic        settings_out_of_range;
+  logic        geometry_invalid;
+  logic        beyond_width;
+  logic        hblank_broken_line;
+  logic [9:0]  previous_line_words;
+  logic        previous_line_overrun;
+  logic        first_line;
+  logic        zero_now;
+  logic [7:2]  stage_sof;
+  logic [2:7]  frame_cut;
+  logic [2:23] zero_line;
+
   // pixels count only from the first in_sof after reset
   assign take = in_valid & (started | in_sof);
   assign frame_start = in_valid & in_sof;
@@ -217,6 +229,76 @@ module hdr_frame_timing
   assign errors_now[ERROR_HBLANK] = hblank_error;
   assign errors_now[ERROR_VBLANK] = vblank_error;
 
+  // pixels that leave as zero
+  // A pixel is tagged from what the block has taken up to its own stage 1. The tag travels with
+  // the markers and clears out_pixel only at the output register.
+  assign settings_out_of_range = ~width_in_range | ~height_in_range;
+  assign first_line = (side_s1.y == 11'd0);
+
+  always_comb begin
+    zero_now = 1'b0;
+    if (side_s1.sof) begin
+      zero_now = settings_out_of_range;
+    end else begin
+      if (geometry_invalid | frame_complete | beyond_width) begin
+        zero_now = 1'b1;
+      end
+      if (~first_line & ({1'b0, side_s1.x[10:2]} >= previous_line_words)) begin
+        zero_now = 1'b1;
+      end
+      if (~first_line & previous_line_overrun & (side_s1.x == 11'h7FF)) begin
+        zero_now = 1'b1;
+      end
+      if ((hblank_error | hblank_broken_line) & (side_s1.x[10:4] == 7'd0)) begin
+        zero_now = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      geometry_invalid <= 1'b0;
+      beyond_width <= 1'b0;
+      hblank_broken_line <= 1'b0;
+      previous_line_words <= '0;
+      previous_line_overrun <= 1'b0;
+    end else if (side_s1.valid) begin
+      if (side_s1.sof) begin
+        geometry_invalid <= settings_out_of_range;
+      end
+      beyond_width <= ~side_s1.eol & ((beyond_width & ~side_s1.sof) | at_last_column);
+      hblank_broken_line <= ~side_s1.eol & ~side_s1.sof & (hblank_error | hblank_broken_line);
+      // the line buffer words that this line wrote in full, for the line after it
+      if (side_s1.eol) begin
+        previous_line_words <= 10'(({1'b0, side_s1.x} + 12'd1) >> 2);
+        previous_line_overrun <= beyond_width & ~side_s1.sof & (side_s1.x == 11'h7FF);
+      end
+    end
+  end
+
+  // An in_sof in stage 1 replaces the settings copies before a frame that started up to 6 cycles
+  // earlier has loaded them at stage 16, so every pixel of that frame is tagged.
+  for (genvar stage = 2; stage <= 7; stage++) begin : g_cut
+    assign stage_sof[stage] = side_line[stage].valid & side_line[stage].sof;
+    assign frame_cut[stage] = sof_s1 & (|stage_sof[7:stage]);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int stage = 2; stage <= 23; stage++) begin
+        zero_line[stage] <= 1'b0;
+      end
+    end else begin
+      zero_line[2] <= side_s1.valid & zero_now;
+      for (int stage = 3; stage <= 8; stage++) begin
+        zero_line[stage] <= zero_line[stage - 1] | frame_cut[stage - 1];
+      end
+      for (int stage = 9; stage <= 23; stage++) begin
+        zero_line[stage] <= zero_line[stage - 1];
+      end
+    end
+  end
+
   // frame state and blanking count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -337,7 +419,7 @@ module hdr_frame_timing
       out_valid <= marker_line[23].valid;
       out_sof <= marker_line[23].sof;
       out_eol <= marker_line[23].eol;
-      out_pixel <= marker_line[23].valid ? pixel_s23 : 16'd0;
+      out_pixel <= (marker_line[23].valid & ~zero_line[23]) ? pixel_s23 : 16'd0;
     end
   end
 
