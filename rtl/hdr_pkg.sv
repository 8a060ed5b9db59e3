package hdr_pkg;

  // grid size, 12 to 16 intensity bins over the 16-stop range
`ifdef HDR_BINS
  localparam int BINS = `HDR_BINS;
`else
  localparam int BINS = 12;
`endif
  localparam int BIN_BITS = $clog2(BINS);
  localparam int CELL_SHIFT = 7;
`ifdef HDR_XGA
  localparam int MAX_CELLS_X = 8;
  localparam int MAX_CELLS_Y = 6;
`else
  localparam int MAX_CELLS_X = 16;
  localparam int MAX_CELLS_Y = 12;
`endif

  // frame geometry
  localparam int MIN_WIDTH = 256;
  localparam int MIN_HEIGHT = 128;
`ifdef HDR_XGA
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 768;
`else
  localparam int MAX_WIDTH = 2048;
  localparam int MAX_HEIGHT = 1536;
`endif
  localparam int MIN_HBLANK = 32;
  localparam int MIN_VBLANK = 1024;

  // address widths of the 64-bit memories
  localparam int LINEBUF_ADDRESS_BITS = $clog2(MAX_WIDTH / 4);
  localparam int BAND_ADDRESS_BITS = $clog2(2 * 16 * MAX_CELLS_X);
  localparam int GRID_ADDRESS_BITS = $clog2(2 * 64 * MAX_CELLS_Y / 3);

  // pixel path stages, counted from the input register (stage 1)
  localparam int STAGE_INPUT = 1;
  localparam int STAGE_MERGED = 8;
  localparam int STAGE_BASE = 15;
  localparam int STAGE_CURVE_ADDR = 20;
  localparam int STAGE_CURVE_OUT = 23;
  localparam int STAGE_OUTPUT = 24;
  localparam int LATENCY = 24;

  // address map, byte addresses
  localparam logic [13:0] REGS_BASE = 14'h0000;
  localparam logic [13:0] LIN0_BASE = 14'h1000;
  localparam logic [13:0] LIN1_BASE = 14'h1400;
  localparam logic [13:0] LIN2_BASE = 14'h1800;
  localparam logic [13:0] OCURVE_BASE = 14'h1C00;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_WIDTH = 12'h008;
  localparam logic [11:0] REG_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_FACTOR = 12'h010;
  localparam logic [11:0] REG_OFFSET = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_FRAMES = 12'h01C;

`ifdef HDR_XGA
  localparam logic [31:0] ID_VALUE = 32'h4844_5801;
`else
  localparam logic [31:0] ID_VALUE = 32'h4844_5201;
`endif

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // per-pixel sideband carried along the pixel path
  typedef struct packed {
    logic valid;
    logic sof;
    logic eol;
    logic [10:0] x;
    logic [10:0] y;
  } side_t;

  // settings taken at in_sof and switched with the delayed frame marker
  typedef struct packed {
    logic [11:0] width;
    logic [10:0] height;
    logic [4:0] cells_x;
    logic [3:0] cells_y;
    logic [8:0] factor;
    logic [15:0] offset;
    logic grid_valid;
    logic read_half;
  } frame_cfg_t;

endpackage
