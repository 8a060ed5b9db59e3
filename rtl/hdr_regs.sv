module hdr_regs
  import hdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  // access from the AXI slave
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [13:0] access_address,
  input  logic [31:0] access_write_data,
  input  logic [3:0]  access_strobe,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // settings
  output logic [11:0] set_width,
  output logic [10:0] set_height,
  output logic [8:0]  set_factor,
  output logic [15:0] set_offset,
  output logic        set_grid_enable,
  output logic        set_mute,

  // status
  output logic [2:0]  status_clear,
  output logic        status_clear_toggle,
  input  logic [2:0]  status_errors,
  input  logic        status_grid_valid,
  input  logic        status_in_vblank,
  input  logic [15:0] status_frames,

  // table requests
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [7:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic        table_ack,
  input  logic [31:0] table_read_data
);

  logic        unused_address;
  logic        start;
  logic        register_hit;
  logic        table_hit;
  logic [2:0]  register_index;
  logic        register_write;
  logic        status_write;
  logic        table_start;
  logic        immediate;
  logic        table_finish;
  logic [31:0] register_value;
  logic        active;
  logic        access_clk;

  // address decode
  assign unused_address = ^access_address[1:0];
  assign register_hit = access_address[13:5] == '0;
  assign table_hit = access_address[13:12] == LIN0_BASE[13:12];
  assign register_index = access_address[4:2];

  // Clock only while an access or table request is open. Done falls on the edge after it rises, while the
  // slave still holds the access valid, and the request waits here for the table ack.
  assign active = access_valid | access_done | table_request;

  hdr_clock_gate u_access_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  assign start = access_valid & ~access_done & ~table_request;
  assign register_write = start & access_write & register_hit;

  // a table access goes to the table port only with the core out of reset and a full-word write
  assign table_start = start & table_hit & core_rst_n & (~access_write | (access_strobe == 4'hF));
  assign immediate = start & ~table_start;

  // settings
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_grid_enable <= 1'b1;
      set_mute <= 1'b0;
      set_width <= 12'(MAX_WIDTH);
      set_height <= 11'(MAX_HEIGHT);
      set_factor <= 9'h100;
      set_offset <= '0;
    end else if (register_write) begin
      if (register_index == REG_CONTROL[4:2]) begin
        if (access_strobe[0]) begin
          set_grid_enable <= access_write_data[0];
          set_mute <= access_write_data[1];
        end
      end

      if (register_index == REG_WIDTH[4:2]) begin
        if (access_strobe[0]) begin
          set_width[7:0] <= access_write_data[7:0];
        end
        if (access_strobe[1]) begin
          set_width[11:8] <= access_write_data[11:8];
        end
      end

      if (register_index == REG_HEIGHT[4:2]) begin
        if (access_strobe[0]) begin
          set_height[7:0] <= access_write_data[7:0];
        end
        if (access_strobe[1]) begin
          set_height[10:8] <= access_write_data[10:8];
        end
      end

      if (register_index == REG_FACTOR[4:2]) begin
        if (access_strobe[0]) begin
          set_factor[7:0] <= access_write_data[7:0];
        end
        if (access_strobe[1]) begin
          set_factor[8] <= access_write_data[8];
        end
      end

      if (register_index == REG_OFFSET[4:2]) begin
        if (access_strobe[0]) begin
          set_offset[7:0] <= access_write_data[7:0];
        end
        if (access_strobe[1]) begin
          set_offset[15:8] <= access_write_data[15:8];
        end
      end
    end
  end

  // status clear, the core applies the mask when the toggle changes
  assign status_write = register_write & (register_index == REG_STATUS[4:2]) & access_strobe[0];

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= '0;
      status_clear_toggle <= 1'b0;
    end else if (status_write & (access_write_data[2:0] != '0)) begin
      status_clear <= access_write_data[2:0];
      status_clear_toggle <= ~status_clear_toggle;
    end
  end

  // read mux
  always_comb begin
    register_value = '0;
    case (register_index)
      REG_ID[4:2]: register_value = ID_VALUE;
      REG_CONTROL[4:2]: begin
        register_value[0] = set_grid_enable;
        register_value[1] = set_mute;
      end
      REG_WIDTH[4:2]: register_value[11:0] = set_width;
      REG_HEIGHT[4:2]: register_value[10:0] = set_height;
      REG_FACTOR[4:2]: register_value[8:0] = set_factor;
      REG_OFFSET[4:2]: register_value[15:0] = set_offset;
      REG_STATUS[4:2]: begin
        register_value[2:0] = status_errors & {3{core_rst_n}};
        register_value[8] = status_grid_valid;
        register_value[9] = status_in_vblank;
        register_value[10] = ~core_rst_n;
      end
      REG_FRAMES[4:2]: register_value[15:0] = status_frames & {16{core_rst_n}};
      default: register_value = '0;
    endcase
  end

  // table handshake, a core reset before the ack abandons the request
  // no check of the ack is needed at the start: the response and the next address phase take more
  // clk_axi edges than the table port needs to drop the ack of the last request
  assign table_finish = table_request & (~core_rst_n | table_ack);

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else if (table_start | table_finish) begin
      table_request <= table_start;
    end
  end

  // the slave holds the access until done, so the request fields come straight from it
  assign table_write = access_write;
  assign table_select = access_address[11:10];
  assign table_index = access_address[9:2];
  assign table_write_data = access_write_data;

  // response, held until the next access ends
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_read_data <= '0;
    end else begin
      access_done <= immediate | table_finish;
      if (immediate | table_finish) begin
        if (immediate) begin
          access_error <= ~register_hit;
          access_read_data <= register_hit ? register_value : '0;
        end else begin
          access_error <= ~core_rst_n;
          access_read_data <= core_rst_n ? table_read_data : '0;
        end
      end
    end
  end

endmodule
