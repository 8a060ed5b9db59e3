`timescale 1ns/10ps

module reset_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 16;

  int reset_cycles = MIN_RESET_CYCLES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        clk_axi_en = 1'b0;

  logic        out_valid;
  logic        out_sof;
  logic        out_eol;
  logic [15:0] out_pixel;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

`ifdef HDR_XGA
  etretat_hdr_xga dut (
`else
  etretat_hdr dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_sof      (1'b0),
    .in_eol      (1'b0),
    .in_raw0     (12'd0),
    .in_raw1     (12'd0),
    .in_raw2     (12'd0),
    .out_valid   (out_valid),
    .out_sof     (out_sof),
    .out_eol     (out_eol),
    .out_pixel   (out_pixel),
    .rst_axi_n   (rst_axi_n),
    .clk_axi_en  (clk_axi_en),
    .axi_awaddr  (14'd0),
    .axi_awprot  (3'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (14'd0),
    .axi_arprot  (3'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // the clock enable toggles every cycle, so clk_axi runs at half the rate of clk
  always @(posedge clk) begin
    clk_axi_en <= ~clk_axi_en;
  end

  int unknown_checks = 0;

  task automatic check_controls(input string when_seen);
    logic [7:0] controls;
    controls = {out_valid, out_sof, out_eol, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    if ($isunknown(controls)) begin
      unknown_checks++;
      $display("RESET_SIM unknown %s at %0t: out_valid=%b out_sof=%b out_eol=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b",
               when_seen, $time, out_valid, out_sof, out_eol, axi_awready, axi_wready, axi_arready, axi_bvalid,
               axi_rvalid);
    end
  endtask

  // both resets from power-up for their minimum length, every other input idle and known
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    check_controls("at the end of reset");

    @(negedge clk);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      check_controls("after release");
    end

    if (unknown_checks != 0) begin
      $error("RESET_SIM FAIL: a control output was unknown in %0d checks", unknown_checks);
    end else begin
      $display("RESET_SIM PASS: every control output known after %0d reset cycles and %0d idle cycles",
               reset_cycles, IDLE_CYCLES);
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * (MIN_RESET_CYCLES + IDLE_CYCLES + 100));
    $fatal(1, "RESET_SIM FAIL: watchdog");
  end

endmodule
