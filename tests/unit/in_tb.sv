// ===========================================================================
// in_tb.sv : unit testbench of input errors and discard timing
// ===========================================================================

`timescale 1ns/1ps

module in_tb;

  import rmsc_pkg::*;

  localparam realtime    CLK_HALF_PERIOD   = 4.854ns;

  // Stream geometry
  localparam int         LINE_PAIRS        = 32;
  localparam int         LINE_BLANKING     = 72;
  localparam int         LINE_PERIOD       = LINE_PAIRS + LINE_BLANKING;
  localparam int         FRAME_ROWS        = 16;
  localparam int         FRAME_BLANKING    = DISCARD_PERIODS * LINE_PERIOD;

  // Error placement
  localparam int         GAP_ROW           = 5;
  localparam int         GAP_PAIR          = 7;
  localparam int         LATE_GAP_PAIR     = 400;
  localparam int         FLUSH_ERROR_DELAY = 110;

  // Discard thresholds, in clocks after the error or after pix_sol
  localparam int         DISCARD_CLOCKS    = DISCARD_PERIODS * LINE_PERIOD;
  localparam int         FIRST_LINE_CLOCKS = 964;
  localparam int         EARLY_GAP_HOLD    = FIRST_LINE_CLOCKS - GAP_PAIR;

  localparam int         RESET_CLOCKS      = 4;
  localparam int         STARTUP_WAIT      = 40;
  localparam int         STATUS_WAIT       = 8;

  localparam logic [3:0] STATUS_NONE       = 4'b0000;
  localparam logic [3:0] STATUS_MARKER     = 4'b0001;
  localparam logic [3:0] STATUS_FLUSH      = 4'b1000;

  // ==========================================================================
  // Clock, resets and fixed inputs
  // ==========================================================================

  logic clk;
  logic rst_n = 1'b1;
  logic reset_first_n;
  logic reset_n;
  logic reset_sampled_n;
  logic reset_delayed_n;
  logic aclk_rise_next = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_HALF_PERIOD;
      clk = !clk;
    end
  end

  // Core reset as the top level makes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_first_n <= 1'b0;
      reset_n       <= 1'b0;
    end else begin
      reset_first_n <= 1'b1;
      reset_n       <= reset_first_n;
    end
  end

  always_ff @(posedge clk) begin
    reset_sampled_n <= reset_n;
    reset_delayed_n <= reset_sampled_n;
  end

  always_ff @(posedge clk) begin
    aclk_rise_next <= !aclk_rise_next;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                    pix_valid = 1'b0;
  logic [23:0]             pix_data  = '0;
  logic                    pix_sof   = 1'b0;
  logic                    pix_sol   = 1'b0;
  logic                    pix_eol   = 1'b0;
  logic                    pix_eof   = 1'b0;

  logic [3:0]              core_status;
  logic                    core_busy;
  logic [15:0]             core_frame_count;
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

  rmsc_in dut (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_sampled_n  (reset_sampled_n),
    .reset_delayed_n  (reset_delayed_n),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_sol          (pix_sol),
    .pix_eol          (pix_eol),
    .pix_eof          (pix_eof),
    .regs_ready       (1'b1),
    .ctrl_bypass      (1'b0),
    .ctrl_phase       (3'd0),
    .ctrl_epsilon     (16'h0010),
    .aclk_rise_next   (aclk_rise_next),
    .status_clear     (4'd0),
    .core_status      (core_status),
    .core_busy        (core_busy),
    .core_frame_count (core_frame_count),
    .epsilon          (epsilon),
    .out_valid        (1'b0),
    .out_eof          (1'b0),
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
  // Monitors
  // ==========================================================================

  // Edges are numbered as they sample the ports. frame_start and frame_end
  // are decoded from the port registers, so at the falling edge after edge N
  // they belong to the pair sampled at edge N.
  int edge_count       = 0;
  int frame_starts     = 0;
  int frame_ends       = 0;
  int frame_start_edge = 0;

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (dut.frame_start) begin
      frame_starts++;
      frame_start_edge = edge_count;
    end
    if (dut.frame_end) begin
      frame_ends++;
    end
  end

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  int sample_edge;
  int sof_edge;
  int sol_edge;
  int eof_edge;
  int error_edge;

  // Inputs change at the falling edge
  task automatic drive(input logic valid, input logic sof, input logic sol, input logic eol, input logic eof);
    @(negedge clk);
    pix_valid   = valid;
    pix_sof     = sof;
    pix_sol     = sol;
    pix_eol     = eol;
    pix_eof     = eof;
    pix_data    = valid ? 24'($urandom) : '0;
    sample_edge = edge_count + 1;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) begin
      drive(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // Idle until the next drive is sampled at edge target
  task automatic idle_until(input int target);
    while (sample_edge + 1 < target) begin
      idle(1);
    end
    if (sample_edge + 1 != target) begin
      check(1'b0, $sformatf("drive sampled at edge %0d", target));
    end
  endtask

  // The first pairs of a line, without pix_eol
  task automatic line_pairs(input int row, input int pairs);
    for (int pair = 0; pair < pairs; pair++) begin
      drive(1'b1, row == 0 && pair == 0, pair == 0, 1'b0, 1'b0);
      if (pair == 0) begin
        sol_edge = sample_edge;
        if (row == 0) begin
          sof_edge = sample_edge;
        end
      end
    end
  endtask

  task automatic send_line(input int row);
    bit last_row;
    last_row = row == FRAME_ROWS - 1;
    line_pairs(row, LINE_PAIRS - 1);
    drive(1'b1, 1'b0, 1'b0, 1'b1, last_row);
    if (last_row) begin
      eof_edge = sample_edge;
    end
    idle(LINE_BLANKING);
  endtask

  task automatic send_frame();
    for (int row = 0; row < FRAME_ROWS; row++) begin
      send_line(row);
    end
  endtask

  // Next frame after a normal one, at the line cadence
  task automatic frame_blanking();
    idle_until(sol_edge + LINE_PERIOD + FRAME_BLANKING);
  endtask

  task automatic gap();
    drive(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    error_edge = sample_edge;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;
  int starts_before;
  int ends_before;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic reset_unit(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    idle(RESET_CLOCKS);
    rst_n = 1'b1;
    idle(STARTUP_WAIT);
    check(core_status == STATUS_NONE && !core_busy && !slot_valid, {name, ": STATUS clear after reset"});
  endtask

  task automatic normal_frame(input string name);
    starts_before = frame_starts;
    ends_before   = frame_ends;
    send_frame();
    idle(STATUS_WAIT);
    check(frame_starts == starts_before + 1 && frame_ends == ends_before + 1 && core_status == STATUS_NONE,
          {name, ": frame 1 ends without error"});
  endtask

  task automatic error_seen(input logic [3:0] expected, input string name);
    idle(STATUS_WAIT);
    check(core_status == expected, $sformatf("%s: STATUS 0x%h after the error at edge %0d", name, expected, error_edge));
  endtask

  // Next frame with its pix_sof at edge error_edge + delay
  task automatic next_frame(input int delay, input bit taken, input logic [3:0] expected, input string name);
    string label;
    label         = $sformatf("%s: pix_sof at E+%0d (pix_sol+%0d)", name, delay, error_edge + delay - sol_edge);
    starts_before = frame_starts;
    ends_before   = frame_ends;
    idle_until(error_edge + delay);
    send_frame();
    idle(LINE_PERIOD + FRAME_BLANKING);
    if (taken) begin
      check(frame_starts == starts_before + 1 && frame_start_edge == sof_edge && sof_edge == error_edge + delay,
            {label, " taken"});
      check(frame_ends == ends_before + 1 && core_status == expected, {label, ": frame ends without error"});
    end else begin
      check(frame_starts == starts_before && !dut.frame_open, {label, " discarded"});
      check(core_status == expected, {label, ": no further STATUS bit"});
    end
    if (core_status != expected) begin
      $display("  STATUS 0x%h, expected 0x%h", core_status, expected);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Gap at the eighth pair of row 5 in frame 2
  task automatic gap_error(input int delay, input bit taken);
    string name;
    name = "gap error";
    reset_unit(name);
    normal_frame(name);
    frame_blanking();
    for (int row = 0; row < GAP_ROW; row++) begin
      send_line(row);
    end
    line_pairs(GAP_ROW, GAP_PAIR);
    gap();
    error_seen(STATUS_MARKER, name);
    next_frame(delay, taken, STATUS_MARKER, name);
  endtask

  // One valid pair during the flush rows of frame 1
  task automatic flush_error(input int delay, input bit taken);
    string name;
    name = "flush error";
    reset_unit(name);
    normal_frame(name);
    idle_until(eof_edge + FLUSH_ERROR_DELAY);
    drive(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    error_edge = sample_edge;
    error_seen(STATUS_FLUSH, name);
    next_frame(delay, taken, STATUS_FLUSH, name);
  endtask

  // Gap in the first line of frame 2. Its period is not measured, so the
  // discard runs on the period of frame 1.
  task automatic first_line_error(input int gap_pair, input int delay, input bit taken);
    string name;
    name = $sformatf("first-line error at pair %0d", gap_pair);
    reset_unit(name);
    normal_frame(name);
    frame_blanking();
    line_pairs(0, gap_pair);
    gap();
    error_seen(STATUS_MARKER, name);
    next_frame(delay, taken, STATUS_MARKER, name);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    // rst_n starts high and falls at time 0, because flip-flops with
    // asynchronous reset react only to its falling edge in simulation.
    rst_n = 1'b0;

    gap_error(DISCARD_CLOCKS - 6, 1'b0);
    gap_error(DISCARD_CLOCKS - 3, 1'b0);
    gap_error(DISCARD_CLOCKS - 1, 1'b0);
    gap_error(DISCARD_CLOCKS, 1'b1);
    gap_error(DISCARD_CLOCKS + 6, 1'b1);

    flush_error(DISCARD_CLOCKS - 6, 1'b0);
    flush_error(DISCARD_CLOCKS - 3, 1'b0);
    flush_error(DISCARD_CLOCKS - 1, 1'b0);
    flush_error(DISCARD_CLOCKS, 1'b1);
    flush_error(DISCARD_CLOCKS + 6, 1'b1);

    // A late gap, so that the six periods end after the first-line hold-off
    first_line_error(LATE_GAP_PAIR, DISCARD_CLOCKS - 6, 1'b0);
    first_line_error(LATE_GAP_PAIR, DISCARD_CLOCKS - 1, 1'b0);
    first_line_error(LATE_GAP_PAIR, DISCARD_CLOCKS, 1'b1);
    first_line_error(LATE_GAP_PAIR, DISCARD_CLOCKS + 6, 1'b1);

    // An early gap, where the first-line hold-off ends last
    first_line_error(GAP_PAIR, DISCARD_CLOCKS, 1'b0);
    first_line_error(GAP_PAIR, EARLY_GAP_HOLD - 1, 1'b0);
    first_line_error(GAP_PAIR, EARLY_GAP_HOLD, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
