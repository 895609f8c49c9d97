// ===========================================================================
// rmsc.sv : RGBW guided-filter remosaic engine, top level
// ===========================================================================

module rmsc
  import rmsc_pkg::*;
#(
  parameter int DIV_QBITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  output logic        axil_clk,

  // AXI4-Lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Pixel input
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_eof,

  // Bayer and white output
  output logic        out_valid,
  output logic [23:0] out_bayer,
  output logic [23:0] out_white,
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_eof,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset_n;
  logic core_reset_sampled_n;
  logic core_reset_delayed_n;
  logic axil_reset_n;
  logic axil_reset_sampled_n;
  logic axil_reset_delayed_n;
  logic divider_reset_n;
  logic aclk;
  logic aclk_rise_next;

  rmsc_rst_sync u_core_reset (
    .clk             (clk),
    .reset_in_n      (rst_n),
    .test_mode       (test_mode),
    .reset_n         (core_reset_n),
    .reset_sampled_n (core_reset_sampled_n),
    .reset_delayed_n (core_reset_delayed_n)
  );

  rmsc_rst_sync u_axil_reset (
    .clk             (aclk),
    .reset_in_n      (axil_rst_n),
    .test_mode       (test_mode),
    .reset_n         (axil_reset_n),
    .reset_sampled_n (axil_reset_sampled_n),
    .reset_delayed_n (axil_reset_delayed_n)
  );

  // The register clock runs while either reset pin is released
  rmsc_rst_sync u_divider_reset (
    .clk             (clk),
    .reset_in_n      (rst_n | axil_rst_n),
    .test_mode       (test_mode),
    .reset_n         (divider_reset_n),
    .reset_sampled_n (),
    .reset_delayed_n ()
  );

  rmsc_clkdiv u_clkdiv (
    .clk            (clk),
    .reset_n        (divider_reset_n),
    .test_mode      (test_mode),
    .aclk           (aclk),
    .aclk_rise_next (aclk_rise_next)
  );

  assign axil_clk = aclk;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [3:0]              core_status;
  logic                    core_busy;
  logic [15:0]             core_frame_count;
  logic                    ctrl_bypass;
  logic [2:0]              ctrl_phase;
  logic [EPSILON_BITS-1:0] ctrl_epsilon;
  logic                    regs_ready;
  logic [3:0]              status_clear;

  rmsc_regs u_regs (
    .aclk             (aclk),
    .reset_n          (axil_reset_n),
    .reset_sampled_n  (axil_reset_sampled_n),
    .reset_delayed_n  (axil_reset_delayed_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awprot    (s_axil_awprot),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arprot    (s_axil_arprot),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .core_status      (core_status),
    .core_busy        (core_busy),
    .core_frame_count (core_frame_count),
    .ctrl_bypass      (ctrl_bypass),
    .ctrl_phase       (ctrl_phase),
    .epsilon          (ctrl_epsilon),
    .regs_ready       (regs_ready),
    .status_clear     (status_clear)
  );

  // ==========================================================================
  // Input and line timer
  // ==========================================================================

  logic [EPSILON_BITS-1:0] epsilon;
  logic                    slot_valid;
  logic [COLUMN_BITS-1:0]  slot_column;
  logic                    slot_first;
  logic                    slot_pair;
  logic                    slot_last;
  logic                    slot_final;
  logic                    slot_input;
  logic [23:0]             slot_data;
  logic                    slot_close;
  logic [2:0]              row_buffer;
  logic [RAW_ROWS-1:0]     row_read;
  logic                    row_stats;
  logic                    row_corner_first;
  logic                    row_corner_early;
  logic                    row_corner_late;
  logic                    row_corner_last;
  logic                    row_corner_odd;
  logic                    row_qmean_read;
  logic                    row_qmean_write;
  logic                    row_output;
  logic                    row_output_first;
  logic                    row_output_last;
  logic                    row_output_odd;
  logic                    row_quad_odd;
  logic                    row_colour_even;
  logic [2:0]              row_phase;
  logic                    row_bypass;

  rmsc_in u_in (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .reset_sampled_n  (core_reset_sampled_n),
    .reset_delayed_n  (core_reset_delayed_n),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_sol          (pix_sol),
    .pix_eol          (pix_eol),
    .pix_eof          (pix_eof),
    .regs_ready       (regs_ready),
    .ctrl_bypass      (ctrl_bypass),
    .ctrl_phase       (ctrl_phase),
    .ctrl_epsilon     (ctrl_epsilon),
    .aclk_rise_next   (aclk_rise_next),
    .status_clear     (status_clear),
    .core_status      (core_status),
    .core_busy        (core_busy),
    .core_frame_count (core_frame_count),
    .epsilon          (epsilon),
    .out_valid        (out_valid),
    .out_eof          (out_eof),
    .slot_valid       (slot_valid),
    .slot_column      (slot_column),
    .slot_first       (slot_first),
    .slot_pair        (slot_pair),
    .slot_last        (slot_last),
    .slot_final       (slot_final),
    .slot_input       (slot_input),
    .slot_data        (slot_data),
    .slot_close       (slot_close),
    .row_buffer       (row_buffer),
    .row_read         (row_read),
    .row_stats        (row_stats),
    .row_corner_first (row_corner_first),
    .row_corner_early (row_corner_early),
    .row_corner_late  (row_corner_late),
    .row_corner_last  (row_corner_last),
    .row_corner_odd   (row_corner_odd),
    .row_qmean_read   (row_qmean_read),
    .row_qmean_write  (row_qmean_write),
    .row_output       (row_output),
    .row_output_first (row_output_first),
    .row_output_last  (row_output_last),
    .row_output_odd   (row_output_odd),
    .row_quad_odd     (row_quad_odd),
    .row_colour_even  (row_colour_even),
    .row_phase        (row_phase),
    .row_bypass       (row_bypass)
  );

  // ==========================================================================
  // Raw rows
  // ==========================================================================

  logic [RAW_ROWS-1:0]                    raw_read_enable;
  logic [RAW_ROWS-1:0]                    raw_write_enable;
  logic [8:0]                             raw_address;
  logic [RAW_WORD_BITS-1:0]               raw_write_data;
  logic [RAW_ROWS-1:0][RAW_WORD_BITS-1:0] raw_read_data;
  logic [RAW_ROWS:0][23:0]                row_pairs;

  rmsc_linebuf u_linebuf (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .slot_valid       (slot_valid),
    .slot_column      (slot_column),
    .slot_pair        (slot_pair),
    .slot_input       (slot_input),
    .slot_data        (slot_data),
    .row_buffer       (row_buffer),
    .row_read         (row_read),
    .raw_read_enable  (raw_read_enable),
    .raw_write_enable (raw_write_enable),
    .raw_address      (raw_address),
    .raw_write_data   (raw_write_data),
    .raw_read_data    (raw_read_data),
    .row_pairs        (row_pairs)
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[0]),
    .write_enable (raw_write_enable[0]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[0])
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[1]),
    .write_enable (raw_write_enable[1]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[1])
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[2]),
    .write_enable (raw_write_enable[2]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[2])
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[3]),
    .write_enable (raw_write_enable[3]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[3])
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw4 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[4]),
    .write_enable (raw_write_enable[4]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[4])
  );

  rmsc_sram_512x64 #(
    .USED_BITS (RAW_WORD_BITS)
  ) u_raw5 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (raw_read_enable[5]),
    .write_enable (raw_write_enable[5]),
    .address      (raw_address),
    .write_data   (raw_write_data),
    .read_data    (raw_read_data[5])
  );

  // ==========================================================================
  // White plane
  // ==========================================================================

  logic        white_valid;
  logic        white_close;
  logic        white_pair;
  logic        white_first;
  logic        white_last;
  logic        white_output_first;
  logic        white_output_last;
  logic        white_output_odd;
  logic        white_quad_odd;
  logic        white_colour_even;
  logic        white_bypass;
  logic [11:0] white_value;
  logic [23:0] white_raw;

  rmsc_wint u_wint (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .slot_valid         (slot_valid),
    .slot_first         (slot_first),
    .slot_pair          (slot_pair),
    .slot_last          (slot_last),
    .slot_final         (slot_final),
    .slot_close         (slot_close),
    .row_output         (row_output),
    .row_output_first   (row_output_first),
    .row_output_last    (row_output_last),
    .row_output_odd     (row_output_odd),
    .row_quad_odd       (row_quad_odd),
    .row_colour_even    (row_colour_even),
    .row_bypass         (row_bypass),
    .down_pair          (row_pairs[4]),
    .middle_pair        (row_pairs[5]),
    .up_pair            (row_pairs[6]),
    .white_valid        (white_valid),
    .white_close        (white_close),
    .white_pair         (white_pair),
    .white_first        (white_first),
    .white_last         (white_last),
    .white_output_first (white_output_first),
    .white_output_last  (white_output_last),
    .white_output_odd   (white_output_odd),
    .white_quad_odd     (white_quad_odd),
    .white_colour_even  (white_colour_even),
    .white_bypass       (white_bypass),
    .white_value        (white_value),
    .white_raw          (white_raw)
  );

  // ==========================================================================
  // Quad statistics
  // ==========================================================================

  logic                       qmean_read_enable;
  logic                       qmean_write_enable;
  logic [8:0]                 qmean_address;
  logic [QMEAN_WORD_BITS-1:0] qmean_write_data;
  logic [QMEAN_WORD_BITS-1:0] qmean_read_data;
  logic                       solver_clock_enable;
  logic                       solver_valid;
  logic                       solver_context;
  logic [15:0]                red_sum_white;
  logic [15:0]                red_sum_colour;
  logic [29:0]                red_sum_white_white;
  logic [29:0]                red_sum_white_colour;
  logic [15:0]                green_sum_white;
  logic [15:0]                green_sum_colour;
  logic [29:0]                green_sum_white_white;
  logic [29:0]                green_sum_white_colour;
  logic [15:0]                blue_sum_white;
  logic [15:0]                blue_sum_colour;
  logic [29:0]                blue_sum_white_white;
  logic [29:0]                blue_sum_white_colour;

  rmsc_qstat u_qstat (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .test_enable            (scan_en),
    .slot_valid             (slot_valid),
    .slot_column            (slot_column),
    .slot_first             (slot_first),
    .slot_pair              (slot_pair),
    .row_stats              (row_stats),
    .row_corner_first       (row_corner_first),
    .row_corner_early       (row_corner_early),
    .row_corner_late        (row_corner_late),
    .row_corner_last        (row_corner_last),
    .row_corner_odd         (row_corner_odd),
    .row_qmean_read         (row_qmean_read),
    .row_qmean_write        (row_qmean_write),
    .row_phase              (row_phase),
    .row_pairs              (row_pairs[5:0]),
    .qmean_read_enable      (qmean_read_enable),
    .qmean_write_enable     (qmean_write_enable),
    .qmean_address          (qmean_address),
    .qmean_write_data       (qmean_write_data),
    .qmean_read_data        (qmean_read_data),
    .solver_clock_enable    (solver_clock_enable),
    .solver_valid           (solver_valid),
    .solver_context         (solver_context),
    .red_sum_white          (red_sum_white),
    .red_sum_colour         (red_sum_colour),
    .red_sum_white_white    (red_sum_white_white),
    .red_sum_white_colour   (red_sum_white_colour),
    .green_sum_white        (green_sum_white),
    .green_sum_colour       (green_sum_colour),
    .green_sum_white_white  (green_sum_white_white),
    .green_sum_white_colour (green_sum_white_colour),
    .blue_sum_white         (blue_sum_white),
    .blue_sum_colour        (blue_sum_colour),
    .blue_sum_white_white   (blue_sum_white_white),
    .blue_sum_white_colour  (blue_sum_white_colour)
  );

  rmsc_sram_512x64 #(
    .USED_BITS (QMEAN_WORD_BITS)
  ) u_qmean (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (qmean_read_enable),
    .write_enable (qmean_write_enable),
    .address      (qmean_address),
    .write_data   (qmean_write_data),
    .read_data    (qmean_read_data)
  );

  // ==========================================================================
  // Solver lanes
  // ==========================================================================

  // Every lane has the same latency and the same valid, so the green
  // lane's valid and context stand for all three.
  logic                   solver_clock_red;
  logic                   solver_clock_green;
  logic                   solver_clock_blue;
  logic                   coefficient_valid;
  logic                   coefficient_context;
  logic [GAIN_BITS-1:0]   red_gain;
  logic [OFFSET_BITS-1:0] red_offset;
  logic [GAIN_BITS-1:0]   green_gain;
  logic [OFFSET_BITS-1:0] green_offset;
  logic [GAIN_BITS-1:0]   blue_gain;
  logic [OFFSET_BITS-1:0] blue_offset;

  rmsc_cg u_solver_gate_r (
    .clk         (clk),
    .enable      (solver_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clock_red)
  );

  rmsc_cg u_solver_gate_g (
    .clk         (clk),
    .enable      (solver_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clock_green)
  );

  rmsc_cg u_solver_gate_b (
    .clk         (clk),
    .enable      (solver_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clock_blue)
  );

  rmsc_solver #(
    .DIV_QBITS    (DIV_QBITS),
    .WINDOW_QUADS (4),
    .CONTEXT_BITS (1)
  ) u_solver_r (
    .clk             (solver_clock_red),
    .rst_n           (core_reset_n),
    .in_valid        (solver_valid),
    .in_context      (solver_context),
    .sum_white       (red_sum_white),
    .sum_color       (red_sum_colour),
    .sum_white_white (red_sum_white_white),
    .sum_white_color (red_sum_white_colour),
    .epsilon         (epsilon),
    .out_valid       (),
    .out_context     (),
    .gain            (red_gain),
    .offset          (red_offset)
  );

  rmsc_solver #(
    .DIV_QBITS    (DIV_QBITS),
    .WINDOW_QUADS (8),
    .CONTEXT_BITS (1)
  ) u_solver_g (
    .clk             (solver_clock_green),
    .rst_n           (core_reset_n),
    .in_valid        (solver_valid),
    .in_context      (solver_context),
    .sum_white       (green_sum_white),
    .sum_color       (green_sum_colour),
    .sum_white_white (green_sum_white_white),
    .sum_white_color (green_sum_white_colour),
    .epsilon         (epsilon),
    .out_valid       (coefficient_valid),
    .out_context     (coefficient_context),
    .gain            (green_gain),
    .offset          (green_offset)
  );

  rmsc_solver #(
    .DIV_QBITS    (DIV_QBITS),
    .WINDOW_QUADS (4),
    .CONTEXT_BITS (1)
  ) u_solver_b (
    .clk             (solver_clock_blue),
    .rst_n           (core_reset_n),
    .in_valid        (solver_valid),
    .in_context      (solver_context),
    .sum_white       (blue_sum_white),
    .sum_color       (blue_sum_colour),
    .sum_white_white (blue_sum_white_white),
    .sum_white_color (blue_sum_white_colour),
    .epsilon         (epsilon),
    .out_valid       (),
    .out_context     (),
    .gain            (blue_gain),
    .offset          (blue_offset)
  );

  // ==========================================================================
  // Corner rows
  // ==========================================================================

  logic [1:0]                     coef_read_enable;
  logic [1:0]                     coef_write_enable;
  logic [1:0][9:0]                coef_address;
  logic [COEF_WORD_BITS-1:0]      coef_write_data;
  logic [1:0][COEF_WORD_BITS-1:0] coef_read_data;
  logic [1:0][COEF_BITS-1:0]      top_current;
  logic [1:0][COEF_BITS-1:0]      top_next;
  logic [1:0][COEF_BITS-1:0]      bottom_current;
  logic [1:0][COEF_BITS-1:0]      bottom_next;

  rmsc_coefbuf u_coefbuf (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .white_valid       (white_valid),
    .white_output_odd  (white_output_odd),
    .white_quad_odd    (white_quad_odd),
    .solver_valid      (coefficient_valid),
    .solver_context    (coefficient_context),
    .red_gain          (red_gain),
    .red_offset        (red_offset),
    .green_gain        (green_gain),
    .green_offset      (green_offset),
    .blue_gain         (blue_gain),
    .blue_offset       (blue_offset),
    .coef_read_enable  (coef_read_enable),
    .coef_write_enable (coef_write_enable),
    .coef_address      (coef_address),
    .coef_write_data   (coef_write_data),
    .coef_read_data    (coef_read_data),
    .top_current       (top_current),
    .top_next          (top_next),
    .bottom_current    (bottom_current),
    .bottom_next       (bottom_next)
  );

  rmsc_sram_1024x64 #(
    .USED_BITS (COEF_WORD_BITS)
  ) u_coef0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (coef_read_enable[0]),
    .write_enable (coef_write_enable[0]),
    .address      (coef_address[0]),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data[0])
  );

  rmsc_sram_1024x64 #(
    .USED_BITS (COEF_WORD_BITS)
  ) u_coef1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (coef_read_enable[1]),
    .write_enable (coef_write_enable[1]),
    .address      (coef_address[1]),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data[1])
  );

  // ==========================================================================
  // Apply and output
  // ==========================================================================

  logic        result_valid;
  logic        result_close;
  logic        result_first;
  logic        result_last;
  logic        result_output_first;
  logic        result_output_last;
  logic [23:0] result_bayer;
  logic [23:0] result_white;

  rmsc_apply u_apply (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_enable         (scan_en),
    .white_valid         (white_valid),
    .white_close         (white_close),
    .white_pair          (white_pair),
    .white_first         (white_first),
    .white_last          (white_last),
    .white_output_first  (white_output_first),
    .white_output_last   (white_output_last),
    .white_colour_even   (white_colour_even),
    .white_bypass        (white_bypass),
    .white_value         (white_value),
    .white_raw           (white_raw),
    .top_current         (top_current),
    .top_next            (top_next),
    .bottom_current      (bottom_current),
    .bottom_next         (bottom_next),
    .result_valid        (result_valid),
    .result_close        (result_close),
    .result_first        (result_first),
    .result_last         (result_last),
    .result_output_first (result_output_first),
    .result_output_last  (result_output_last),
    .result_bayer        (result_bayer),
    .result_white        (result_white)
  );

  rmsc_out u_out (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_enable         (scan_en),
    .result_valid        (result_valid),
    .result_close        (result_close),
    .result_first        (result_first),
    .result_last         (result_last),
    .result_output_first (result_output_first),
    .result_output_last  (result_output_last),
    .result_bayer        (result_bayer),
    .result_white        (result_white),
    .out_valid           (out_valid),
    .out_bayer           (out_bayer),
    .out_white           (out_white),
    .out_sof             (out_sof),
    .out_sol             (out_sol),
    .out_eol             (out_eol),
    .out_eof             (out_eof)
  );

endmodule
