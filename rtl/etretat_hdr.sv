`ifdef HDR_XGA
module etretat_hdr_xga
`else
module etretat_hdr
`endif
  import hdr_pkg::*;
(
  // input stream
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic [11:0] in_raw0,
  input  logic [11:0] in_raw1,
  input  logic [11:0] in_raw2,

  // output stream
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [15:0] out_pixel,

  // AXI4-Lite
  input  logic        rst_axi_n,
  input  logic        clk_axi_en,
  input  logic [13:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [13:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_axi;
  logic core_rst_n;
  logic axi_rst_n;

  hdr_clock_mux u_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select_test    (test_mode),
    .clk            (clk_core)
  );

  hdr_clock_divider u_clock_divider (
    .clk           (clk_core),
    .test_mode     (test_mode),
    .divide_enable (clk_axi_en),
    .divided_clk   (clk_axi)
  );

  hdr_reset_sync u_core_reset (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  hdr_reset_sync u_axi_reset (
    .clk         (clk_core),
    .test_mode   (test_mode),
    .reset_in_n  (rst_axi_n),
    .reset_out_n (axi_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register block, AXI domain
  logic [11:0] set_width;
  logic [10:0] set_height;
  logic [8:0]  set_factor;
  logic [15:0] set_offset;
  logic        set_grid_enable;
  logic        set_mute;

  logic        table_request;
  logic        table_write;
  logic [1:0]  table_select;
  logic [7:0]  table_index;
  logic [31:0] table_write_data;
  logic        table_ack;
  logic [31:0] table_read_data;

  logic [2:0]  status_clear;
  logic        status_clear_toggle;
  logic [2:0]  status_errors;
  logic        status_grid_valid;
  logic        status_in_vblank;
  logic [15:0] status_frames;

  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_write_data;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  hdr_axi_slave u_axi_slave (
    .clk               (clk_axi),
    .rst_n             (axi_rst_n),
    .scan_en           (scan_en),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  hdr_regs u_regs (
    .clk                 (clk_axi),
    .rst_n               (axi_rst_n),
    .scan_en             (scan_en),
    .core_rst_n          (core_rst_n),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_strobe       (access_strobe),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .set_width           (set_width),
    .set_height          (set_height),
    .set_factor          (set_factor),
    .set_offset          (set_offset),
    .set_grid_enable     (set_grid_enable),
    .set_mute            (set_mute),
    .status_clear        (status_clear),
    .status_clear_toggle (status_clear_toggle),
    .status_errors       (status_errors),
    .status_grid_valid   (status_grid_valid),
    .status_in_vblank    (status_in_vblank),
    .status_frames       (status_frames),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack),
    .table_read_data     (table_read_data)
  );

  // frame timing and pixel path
  logic [2:0][11:0] raw_s1;
  side_t            side_s1;
  side_t            side_s8;
  side_t            side_s9;
  logic             valid_s20;
  logic [22:1]      stage_valid;
  frame_cfg_t       cfg_s8;
  frame_cfg_t       cfg_s9;
  frame_cfg_t       cfg_s16;
  logic [15:0]      pixel_s23;

  hdr_frame_timing u_frame_timing (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_sof              (in_sof),
    .in_eol              (in_eol),
    .in_raw0             (in_raw0),
    .in_raw1             (in_raw1),
    .in_raw2             (in_raw2),
    .set_width           (set_width),
    .set_height          (set_height),
    .set_factor          (set_factor),
    .set_offset          (set_offset),
    .set_grid_enable     (set_grid_enable),
    .set_mute            (set_mute),
    .status_clear        (status_clear),
    .status_clear_toggle (status_clear_toggle),
    .status_errors       (status_errors),
    .status_grid_valid   (status_grid_valid),
    .status_in_vblank    (status_in_vblank),
    .status_frames       (status_frames),
    .raw_s1              (raw_s1),
    .side_s1             (side_s1),
    .side_s8             (side_s8),
    .side_s9             (side_s9),
    .valid_s20           (valid_s20),
    .stage_valid         (stage_valid),
    .cfg_s8              (cfg_s8),
    .cfg_s9              (cfg_s9),
    .cfg_s16             (cfg_s16),
    .pixel_s23           (pixel_s23),
    .out_valid           (out_valid),
    .out_sof             (out_sof),
    .out_eol             (out_eol),
    .out_pixel           (out_pixel)
  );

  // table memories and their port
  logic [3:0]       table_enable;
  logic [3:0]       table_write_strobe;
  logic [3:0][7:0]  table_address;
  logic [31:0]      table_memory_data;
  logic [3:0][31:0] table_data_s3;

  logic [7:0]       curve_address_s20;

  hdr_table_port u_table_port (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pixel_read_s1     (side_s1.valid),
    .lin_address_s1    ({raw_s1[2][11:4], raw_s1[1][11:4], raw_s1[0][11:4]}),
    .curve_read_s20    (valid_s20),
    .curve_address_s20 (curve_address_s20),
    .request           (table_request),
    .request_write     (table_write),
    .request_select    (table_select),
    .request_index     (table_index),
    .request_data      (table_write_data),
    .ack               (table_ack),
    .ack_data          (table_read_data),
    .memory_enable     (table_enable),
    .memory_write      (table_write_strobe),
    .memory_address    (table_address),
    .memory_write_data (table_memory_data),
    .memory_read_data  (table_data_s3)
  );

  hdr_sram_256x32 u_lin0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (table_enable[0]),
    .write      (table_write_strobe[0]),
    .address    (table_address[0]),
    .write_data (table_memory_data),
    .read_data  (table_data_s3[0])
  );

  hdr_sram_256x32 u_lin1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (table_enable[1]),
    .write      (table_write_strobe[1]),
    .address    (table_address[1]),
    .write_data (table_memory_data),
    .read_data  (table_data_s3[1])
  );

  hdr_sram_256x32 u_lin2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (table_enable[2]),
    .write      (table_write_strobe[2]),
    .address    (table_address[2]),
    .write_data (table_memory_data),
    .read_data  (table_data_s3[2])
  );

  hdr_sram_256x32 u_ocurve (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (table_enable[3]),
    .write      (table_write_strobe[3]),
    .address    (table_address[3]),
    .write_data (table_memory_data),
    .read_data  (table_data_s3[3])
  );

  // linearize and merge
  logic [2:0][15:0] lin_s4;
  logic [15:0]      merged_s8;

  for (genvar bracket = 0; bracket < 3; bracket++) begin : g_linearize
    hdr_linearize u_linearize (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid[3:1]),
      .raw_s1        (raw_s1[bracket]),
      .table_data_s3 (table_data_s3[bracket]),
      .lin_s4        (lin_s4[bracket])
    );
  end

  hdr_merge u_merge (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[7:1]),
    .raw_s1      (raw_s1),
    .lin_s4      (lin_s4),
    .merged_s8   (merged_s8)
  );

  // grid build: splat and blur
  logic [15:0] luma_s9;
  logic        linebuf_enable;
  logic        linebuf_write;
  logic [LINEBUF_ADDRESS_BITS-1:0] linebuf_address;
  logic [63:0] linebuf_write_data;
  logic [63:0] linebuf_read_data;

  logic                flush_valid;
  logic                flush_ready;
  logic [3:0]          flush_cell;
  logic [BIN_BITS-1:0] flush_bin;
  logic [22:0]         flush_sum;
  logic [7:0]          flush_count;
  logic                flush_first_line;
  logic                flush_last_line;
  logic [3:0]          flush_band;
  logic                grid_frame_start;

  hdr_splat u_splat (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .side_s8            (side_s8),
    .cfg_s8             (cfg_s8),
    .merged_s8          (merged_s8),
    .luma_s9            (luma_s9),
    .linebuf_enable     (linebuf_enable),
    .linebuf_write      (linebuf_write),
    .linebuf_address    (linebuf_address),
    .linebuf_write_data (linebuf_write_data),
    .linebuf_read_data  (linebuf_read_data),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_cell         (flush_cell),
    .flush_bin          (flush_bin),
    .flush_sum          (flush_sum),
    .flush_count        (flush_count),
    .flush_first_line   (flush_first_line),
    .flush_last_line    (flush_last_line),
    .flush_band         (flush_band),
    .frame_start        (grid_frame_start)
  );

`ifdef HDR_XGA
  hdr_sram_256x64 u_linebuf (
`else
  hdr_sram_512x64 u_linebuf (
`endif
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (linebuf_enable),
    .write      (linebuf_write),
    .address    (linebuf_address),
    .write_data (linebuf_write_data),
    .read_data  (linebuf_read_data)
  );

  logic        band_enable;
  logic        band_write;
  logic [BAND_ADDRESS_BITS-1:0] band_address;
  logic [63:0] band_write_data;
  logic [63:0] band_read_data;

  logic        grid_write_valid;
  logic        grid_write_ready;
  logic [1:0]  grid_write_macro;
  logic [GRID_ADDRESS_BITS-1:0] grid_write_address;
  logic [63:0] grid_write_data;
  logic        grid_done;

  hdr_blur u_blur (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_s8             (cfg_s8),
    .frame_start        (grid_frame_start),
    .flush_valid        (flush_valid),
    .flush_ready        (flush_ready),
    .flush_cell         (flush_cell),
    .flush_bin          (flush_bin),
    .flush_sum          (flush_sum),
    .flush_count        (flush_count),
    .flush_first_line   (flush_first_line),
    .flush_last_line    (flush_last_line),
    .flush_band         (flush_band),
    .band_enable        (band_enable),
    .band_write         (band_write),
    .band_address       (band_address),
    .band_write_data    (band_write_data),
    .band_read_data     (band_read_data),
    .grid_write_valid   (grid_write_valid),
    .grid_write_ready   (grid_write_ready),
    .grid_write_macro   (grid_write_macro),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .grid_done          (grid_done)
  );

`ifdef HDR_XGA
  hdr_sram_256x64 u_band (
`else
  hdr_sram_512x64 u_band (
`endif
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (band_enable),
    .write      (band_write),
    .address    (band_address),
    .write_data (band_write_data),
    .read_data  (band_read_data)
  );

  // slice
  logic [2:0]       grid_enable;
  logic [2:0]       grid_write;
  logic [2:0][GRID_ADDRESS_BITS-1:0] grid_address;
  logic [2:0][63:0] grid_memory_write_data;
  logic [2:0][63:0] grid_read_data;
  logic [15:0]      base_s15;
  logic [15:0]      log_s15;

  hdr_slice u_slice (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .merged_s8          (merged_s8),
    .luma_s9            (luma_s9),
    .side_s9            (side_s9),
    .cfg_s9             (cfg_s9),
    .grid_done          (grid_done),
    .grid_write_valid   (grid_write_valid),
    .grid_write_ready   (grid_write_ready),
    .grid_write_macro   (grid_write_macro),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .memory_enable      (grid_enable),
    .memory_write       (grid_write),
    .memory_address     (grid_address),
    .memory_write_data  (grid_memory_write_data),
    .memory_read_data   (grid_read_data),
    .base_s15           (base_s15),
    .log_s15            (log_s15)
  );

`ifdef HDR_XGA
  hdr_sram_256x64 u_grid0 (
`else
  hdr_sram_512x64 u_grid0 (
`endif
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (grid_enable[0]),
    .write      (grid_write[0]),
    .address    (grid_address[0]),
    .write_data (grid_memory_write_data[0]),
    .read_data  (grid_read_data[0])
  );

`ifdef HDR_XGA
  hdr_sram_256x64 u_grid1 (
`else
  hdr_sram_512x64 u_grid1 (
`endif
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (grid_enable[1]),
    .write      (grid_write[1]),
    .address    (grid_address[1]),
    .write_data (grid_memory_write_data[1]),
    .read_data  (grid_read_data[1])
  );

`ifdef HDR_XGA
  hdr_sram_256x64 u_grid2 (
`else
  hdr_sram_512x64 u_grid2 (
`endif
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (grid_enable[2]),
    .write      (grid_write[2]),
    .address    (grid_address[2]),
    .write_data (grid_memory_write_data[2]),
    .read_data  (grid_read_data[2])
  );

  // compress
  hdr_compress u_compress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[22:15]),
    .base_s15          (base_s15),
    .log_s15           (log_s15),
    .cfg_s16           (cfg_s16),
    .curve_address_s20 (curve_address_s20),
    .curve_data_s22    (table_data_s3[3]),
    .pixel_s23         (pixel_s23)
  );

endmodule
