// ===========================================================================
// rmsc_xcheck_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module rmsc_xcheck_tb;

  localparam int    LINE_BLANKING = 64;
  localparam int    FRAME_LINES   = 6;
  localparam int    SETTLE_CLOCKS = 40;
  localparam string CASE_NAME     = "tests/cases/small_ph0";
  localparam int    PIXEL_SLOTS   = 4096;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_rst_n = 1'b1;
  logic        axil_clk;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        pix_valid = 1'b0;
  logic [23:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        out_valid;
  logic [23:0] out_bayer;
  logic [23:0] out_white;
  logic        out_sof;
  logic        out_sol;
  logic        out_eol;
  logic        out_eof;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .axil_clk       (axil_clk),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_eof        (pix_eof),
    .out_valid      (out_valid),
    .out_bayer      (out_bayer),
    .out_white      (out_white),
    .out_sof        (out_sof),
    .out_sol        (out_sol),
    .out_eol        (out_eol),
    .out_eof        (out_eof),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #4.854 clk = ~clk;

  // Control outputs
  logic [13:0] control;
  assign control = {out_valid, out_sof, out_sol, out_eol, out_eof, axil_clk, s_axil_awready, s_axil_wready,
                    s_axil_bvalid, s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp[1]};

  // Checks
  int  passed = 0;
  int  failed = 0;
  bit  checking = 1'b0;
  int  pixel [PIXEL_SLOTS];
  int  width;
  int  height;
  int  config_values [5];

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(control)) begin
        failed = failed + 1;
        if (failed <= 5) begin
          $display("unknown control output 0b%b at %0t ns", control, $time);
        end
      end else if (out_valid && ($isunknown(out_bayer) || $isunknown(out_white))) begin
        failed = failed + 1;
        if (failed <= 5) begin
          $display("unknown pixel output with out_valid at %0t ns", $time);
        end
      end else begin
        passed = passed + 1;
      end
    end
  end

  // AXI4-Lite access on the forwarded clock
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    @(posedge axil_clk);
    while (!(s_axil_awready && s_axil_wready)) begin
      @(posedge axil_clk);
    end
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address);
    @(negedge axil_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    @(posedge axil_clk);
    while (!s_axil_arready) begin
      @(posedge axil_clk);
    end
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
  endtask

  // One frame at the minimum blanking
  task automatic send_frame();
    int pairs;
    pairs = width / 2;
    for (int row = 0; row < height; row++) begin
      for (int pair = 0; pair < pairs; pair++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_data  = {12'(pixel[row * width + 2 * pair + 1]), 12'(pixel[row * width + 2 * pair])};
        pix_sof   = (row == 0) && (pair == 0);
        pix_sol   = (pair == 0);
        pix_eol   = (pair == pairs - 1);
        pix_eof   = (row == height - 1) && (pair == pairs - 1);
      end
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_sol   = 1'b0;
      pix_eol   = 1'b0;
      pix_eof   = 1'b0;
      repeat (LINE_BLANKING - 1) @(negedge clk);
    end
    repeat (FRAME_LINES * (pairs + LINE_BLANKING)) @(negedge clk);
  endtask

  initial begin
    $readmemh({CASE_NAME, ".cfg"}, config_values);
    width  = config_values[0];
    height = config_values[1];
    $readmemh({CASE_NAME, ".in.hex"}, pixel);

    // Reset, unless the check is to be shown failing
    if (!$test$plusargs("no_reset")) begin
      #1;
      rst_n      = 1'b0;
      axil_rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n      = 1'b1;
      axil_rst_n = 1'b1;
    end
    repeat (SETTLE_CLOCKS) @(negedge clk);
    checking = 1'b1;

    register_write(12'h004, {28'd0, config_values[2][2:0], config_values[3][0]});
    register_write(12'h008, config_values[4]);
    register_read(12'h00C);
    send_frame();
    register_read(12'h010);
    repeat (SETTLE_CLOCKS) @(negedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
