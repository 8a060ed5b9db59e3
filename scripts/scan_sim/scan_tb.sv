`timescale 1ns/10ps

module scan_tb;

  localparam int CHAIN_COUNT = 8;
  localparam real SCAN_PERIOD = 40.0;
  // each pattern runs this much past the longest chain
  localparam int PATTERN_MARGIN = 64;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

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

`ifdef HDR_XGA
  etretat_hdr_xga dut (
`else
  etretat_hdr dut (
`endif
    .clk         (1'b0),
    .rst_n       (1'b1),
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
    .rst_axi_n   (1'b1),
    .clk_axi_en  (1'b0),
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
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAIN_COUNT];
  bit inverted [CHAIN_COUNT];
  bit present [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_fault [CHAIN_COUNT];

  int longest = 0;
  int alternating_cycles;
  int random_cycles;
  int total_cycles;
  logic [CHAIN_COUNT-1:0] stimulus [];

  // chain lengths and polarities from the chain trace
  task automatic read_chains();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int value;
      present[chain] = $value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) && length[chain] > 0;
      inverted[chain] = $value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), value) ? value[0] : 1'b0;
      first_fault[chain] = -1;
      if (present[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      if (!present[chain] || cycle < length[chain]) begin
        continue;
      end
      expected = stimulus[cycle - length[chain]][chain] ^ inverted[chain];
      compared[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
      end else begin
        continue;
      end
      if (first_fault[chain] < 0) begin
        first_fault[chain] = cycle;
      end
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    read_chains();
    alternating_cycles = longest + PATTERN_MARGIN;
    random_cycles = longest + PATTERN_MARGIN;
    // the last stretch of random bits carries the random pattern's tail out of the longest chain
    total_cycles = alternating_cycles + random_cycles + longest;
    stimulus = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < alternating_cycles) begin
          stimulus[cycle][chain] = (cycle + chain) % 2;
        end else begin
          stimulus[cycle][chain] = $urandom_range(1);
        end
      end
    end

    // the clock-gate latches take their test enable while scan_clk is low
    #(SCAN_PERIOD);

    // shift: new bit a quarter period before the rising edge, output read at the same point
    for (int cycle = 0; cycle <= total_cycles; cycle++) begin
      check_outputs(cycle);
      if (cycle == total_cycles) begin
        break;
      end
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!present[chain]) begin
        $display("SCAN_SIM chain %0d: FAIL, missing (no length given)", chain);
        failed++;
      end else if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        $display("SCAN_SIM chain %0d: FAIL, length %0d%s, %0d bits compared, %0d mismatches, %0d unknown, first at cycle %0d",
                 chain, length[chain], inverted[chain] ? " inverted" : "", compared[chain], mismatches[chain],
                 unknowns[chain], first_fault[chain]);
        failed++;
      end else begin
        $display("SCAN_SIM chain %0d: pass, length %0d%s, %0d bits compared (alternating %0d, random %0d)",
                 chain, length[chain], inverted[chain] ? " inverted" : "", compared[chain], alternating_cycles,
                 compared[chain] - alternating_cycles);
      end
    end

    if (failed != 0) begin
      $error("SCAN_SIM FAIL: %0d of %0d chains failed", failed, CHAIN_COUNT);
    end else begin
      $display("SCAN_SIM PASS: %0d chains, %0d shift cycles", CHAIN_COUNT, total_cycles);
    end
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * 100000);
    $fatal(1, "SCAN_SIM FAIL: watchdog");
  end

endmodule
