--- a/rtl/etretat_hdr.sv
+++ b/rtl/etretat_hdr.sv
@@ -91,6 +91,7 @@
   logic [8:0]  set_factor;
   logic [15:0] set_offset;
   logic        set_grid_enable;
+  logic        set_mute;
 
   logic        table_request;
   logic        table_write;
@@ -165,6 +166,7 @@
     .set_factor          (set_factor),
     .set_offset          (set_offset),
     .set_grid_enable     (set_grid_enable),
+    .set_mute            (set_mute),
     .status_clear        (status_clear),
     .status_clear_toggle (status_clear_toggle),
     .status_errors       (status_errors),
@@ -205,6 +207,7 @@
     .set_factor          (set_factor),
     .set_offset          (set_offset),
     .set_grid_enable     (set_grid_enable),
+    .set_mute            (set_mute),
     .status_clear        (status_clear),
     .status_clear_toggle (status_clear_toggle),
     .status_errors       (status_errors),
--- a/rtl/hdr_frame_timing.sv
+++ b/rtl/hdr_frame_timing.sv
@@ -14,6 +14,7 @@
   input  logic [8:0]       set_factor,
   input  logic [15:0]      set_offset,
   input  logic             set_grid_enable,
+  input  logic             set_mute,
   input  logic [2:0]       status_clear,
   input  logic             status_clear_toggle,
   output logic [2:0]       status_errors,
@@ -92,6 +93,8 @@
 
   logic        settings_out_of_range;
   logic        geometry_invalid;
+  logic        frame_muted;
+  logic        mute_now;
   logic        beyond_width;
   logic        hblank_broken_line;
   logic [9:0]  previous_line_words;
@@ -255,9 +258,12 @@
     end
   end
 
+  assign mute_now = side_s1.sof ? set_mute : frame_muted;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       geometry_invalid <= 1'b0;
+      frame_muted <= 1'b0;
       beyond_width <= 1'b0;
       hblank_broken_line <= 1'b0;
       previous_line_words <= '0;
@@ -265,6 +271,7 @@
     end else if (side_s1.valid) begin
       if (side_s1.sof) begin
         geometry_invalid <= settings_out_of_range;
+        frame_muted <= set_mute;
       end
       beyond_width <= ~side_s1.eol & ((beyond_width & ~side_s1.sof) | at_last_column);
       hblank_broken_line <= ~side_s1.eol & ~side_s1.sof & (hblank_error | hblank_broken_line);
@@ -289,7 +296,7 @@
         zero_line[stage] <= 1'b0;
       end
     end else begin
-      zero_line[2] <= side_s1.valid & zero_now;
+      zero_line[2] <= side_s1.valid & (zero_now | mute_now);
       for (int stage = 3; stage <= 8; stage++) begin
         zero_line[stage] <= zero_line[stage - 1] | frame_cut[stage - 1];
       end
@@ -328,7 +335,7 @@
       grid_valid_s1 <= 1'b0;
       frame_clean <= 1'b0;
     end else if (sof_s1) begin
-      grid_valid_s1 <= frame_clean & frame_complete & ~vblank_error & same_size & set_grid_enable;
+      grid_valid_s1 <= frame_clean & frame_complete & ~vblank_error & same_size & set_grid_enable & ~frame_muted;
       frame_clean <= ~|errors_now;
     end else if (|errors_now) begin
       frame_clean <= 1'b0;
--- a/rtl/hdr_regs.sv
+++ b/rtl/hdr_regs.sv
@@ -21,6 +21,7 @@
   output logic [8:0]  set_factor,
   output logic [15:0] set_offset,
   output logic        set_grid_enable,
+  output logic        set_mute,
 
   // status
   output logic [2:0]  status_clear,
@@ -69,6 +70,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       set_grid_enable <= 1'b1;
+      set_mute <= 1'b0;
       set_width <= 12'd2048;
       set_height <= 11'd1536;
       set_factor <= 9'h100;
@@ -77,6 +79,7 @@
       if (register_index == REG_CONTROL[4:2]) begin
         if (access_strobe[0]) begin
           set_grid_enable <= access_write_data[0];
+          set_mute <= access_write_data[1];
         end
       end
 
@@ -136,7 +139,10 @@
     register_value = '0;
     case (register_index)
       REG_ID[4:2]: register_value = ID_VALUE;
-      REG_CONTROL[4:2]: register_value[0] = set_grid_enable;
+      REG_CONTROL[4:2]: begin
+        register_value[0] = set_grid_enable;
+        register_value[1] = set_mute;
+      end
       REG_WIDTH[4:2]: register_value[11:0] = set_width;
       REG_HEIGHT[4:2]: register_value[10:0] = set_height;
       REG_FACTOR[4:2]: register_value[8:0] = set_factor;
