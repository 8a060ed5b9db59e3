module hdr_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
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

  // register block
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic        write_accept;
  logic        read_accept;
  logic        idle;
  logic [11:0] word_address;
  logic        unused_inputs;
  logic        active;
  logic        transfer_clk;

  // protection and byte offset are ignored
  assign unused_inputs = ^{axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};

  // the state is one-hot in the handshake outputs
  assign idle = ~(write_accept | read_accept | access_valid | axi_bvalid | axi_rvalid);

  // Ready is raised for one cycle after valid is seen. The master holds valid until the handshake, so the
  // transfer is taken at that edge without looking at valid again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
    end else begin
      write_accept <= idle & axi_awvalid & axi_wvalid;
      read_accept <= idle & ~(axi_awvalid & axi_wvalid) & axi_arvalid;
    end
  end

  // The accept registers stay on the free clock to see a new valid. The rest is clocked while a transfer
  // is open, up to the edge that takes its response, so bvalid and rvalid are in the enable.
  assign active = write_accept | read_accept | access_valid | axi_bvalid | axi_rvalid;

  hdr_clock_gate u_transfer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  assign axi_awready = write_accept;
  assign axi_wready = write_accept;
  assign axi_arready = read_accept;

  // access held until the register block is done
  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      word_address <= '0;
    end else if (write_accept) begin
      access_valid <= 1'b1;
      access_write <= 1'b1;
      word_address <= axi_awaddr[13:2];
    end else if (read_accept) begin
      access_valid <= 1'b1;
      access_write <= 1'b0;
      word_address <= axi_araddr[13:2];
    end else if (access_done) begin
      access_valid <= 1'b0;
    end
  end

  assign access_address = {word_address, 2'b00};

  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write_data <= '0;
      access_strobe <= '0;
    end else if (write_accept) begin
      access_write_data <= axi_wdata;
      access_strobe <= axi_wstrb;
    end
  end

  // responses
  always_ff @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_bvalid <= (access_done & access_write) | (axi_bvalid & ~axi_bready);
      axi_rvalid <= (access_done & ~access_write) | (axi_rvalid & ~axi_rready);
    end
  end

  // the register block holds error and read data from done until the next access ends
  assign axi_bresp = {access_error, 1'b0};
  assign axi_rresp = {access_error, 1'b0};
  assign axi_rdata = access_read_data;

endmodule
