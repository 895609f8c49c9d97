// ===========================================================================
// rmsc_scan_tb.sv : flush test of the eight scan chains
// ===========================================================================

`timescale 1ns/1ps

module rmsc_scan_tb;

  localparam int    CHAINS       = 8;
  localparam int    EXTRA_CYCLES = 96;
  localparam int    MAX_LENGTH   = 1024;
  localparam string LENGTH_FILE  = "build/scan/lengths.hex";

  logic             clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              axil_clk;

  rmsc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .axil_clk       (axil_clk),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .pix_valid      (1'b0),
    .pix_data       (24'd0),
    .pix_sof        (1'b0),
    .pix_sol        (1'b0),
    .pix_eol        (1'b0),
    .pix_eof        (1'b0),
    .out_valid      (),
    .out_bayer      (),
    .out_white      (),
    .out_sof        (),
    .out_sol        (),
    .out_eol        (),
    .out_eof        (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, 25 MHz
  always #20 clk = ~clk;

  int   lengths [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int   passed = 0;
  int   failed = 0;

  initial begin
    int longest;
    int mismatches;
    $readmemh(LENGTH_FILE, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // Shift a pseudo-random sequence into every chain and compare what
    // leaves each chain with what entered it one chain length earlier
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain]     = sent[chain][cycle];
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            failed = failed + 1;
            if (failed <= 8) begin
              $display("chain %0d: bit %0d left as %b, entered as %b", chain, cycle - lengths[chain],
                       scan_out[chain], sent[chain][cycle - lengths[chain]]);
            end
          end else begin
            passed = passed + 1;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops", chain, lengths[chain]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
