// ===========================================================================
// rmsc_tb.sv : self-checking top-level testbench of rmsc
// ===========================================================================

module rmsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Stream rules
  localparam int LATENCY_LIMIT  = 30;
  localparam int OUTPUT_DELAY   = 5;
  localparam int FLUSH_ROWS     = 5;
  localparam int LINE_BLANKING  = 64;
  localparam int FRAME_BLANKING = 6;
  localparam int MAXIMUM_PAIRS  = 960;
  localparam int MAXIMUM_ROWS   = 1280;

  // Bench storage and limits
  localparam int CASE_SLOTS        = 16;
  localparam int PIXEL_SLOTS       = 1 << 17;
  localparam int FRAME_SLOTS       = 64;
  localparam int ROW_SLOTS         = MAXIMUM_ROWS + FLUSH_ROWS;
  localparam int AXI_TIMEOUT       = 64;
  localparam int FAILURE_LIMIT     = 10;
  localparam int RESET_CLOCKS      = 12;
  localparam int CORE_START_CLOCKS = 24;
  localparam int SWEEP_HALF        = 10;

  // Register map
  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_EPSILON     = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_UNMAPPED    = 12'h014;

  // Register values
  localparam logic [31:0] ID_VALUE        = 32'h524D5343;
  localparam logic [31:0] EPSILON_RESET   = 32'h00000010;
  localparam logic [31:0] STATUS_MARKER   = 32'h00000001;
  localparam logic [31:0] STATUS_SIZE     = 32'h00000002;
  localparam logic [31:0] STATUS_BLANKING = 32'h00000004;
  localparam logic [31:0] STATUS_FLUSH    = 32'h00000008;
  localparam logic [31:0] STATUS_ERRORS   = 32'h0000000F;
  localparam logic [31:0] STATUS_BUSY     = 32'h00000100;
  localparam logic [31:0] ALL_BITS        = 32'hFFFFFFFF;

  // AXI4-Lite responses
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Line faults
  localparam int FAULT_NONE  = 0;
  localparam int FAULT_GAP   = 1;
  localparam int FAULT_SOL   = 2;
  localparam int FAULT_FIRST = 3;
  localparam int FAULT_LAST  = 4;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        axil_rst_n     = 1'b0;
  logic        axil_clk;
  logic [11:0] s_axil_awaddr  = '0;
  logic [2:0]  s_axil_awprot  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic [2:0]  s_axil_arprot  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;
  logic        pix_valid      = 1'b0;
  logic [23:0] pix_data       = '0;
  logic        pix_sof        = 1'b0;
  logic        pix_sol        = 1'b0;
  logic        pix_eol        = 1'b0;
  logic        pix_eof        = 1'b0;
  logic        out_valid;
  logic [23:0] out_bayer;
  logic [23:0] out_white;
  logic        out_sof;
  logic        out_sol;
  logic        out_eol;
  logic        out_eof;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .axil_clk       (axil_clk),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clock, clock count, failures and watchdog
  // ===========================================================================

  real   period_ns       = 9.708;
  string test_name       = "";
  int    clock_count     = 0;
  int    aclk_edges      = 0;
  int    failures        = 0;
  int    watchdog_clocks = 400000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.708;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The bench drives every input on a falling edge of clk and samples the
  // outputs in always blocks on the rising edge, before the design's
  // flip-flops update. At rising edge number k (from 0) clock_count is k,
  // and at the falling edge before it, k as well.
  always @(posedge clk) begin
    clock_count <= clock_count + 1;
  end

  always @(posedge axil_clk) begin
    aclk_edges <= aclk_edges + 1;
  end

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL at clock %0d: %s", clock_count, message);
    end
  endfunction

  always @(posedge clk) begin
    if (clock_count >= watchdog_clocks) begin
      fail($sformatf("watchdog: test %s still running after %0d clocks", test_name, watchdog_clocks));
    end
    if (failures >= FAILURE_LIMIT || clock_count >= watchdog_clocks) begin
      report_and_finish();
    end
  end

  // ===========================================================================
  // Cases from the bit-exact model
  // ===========================================================================

  int          case_total = 0;
  int          pixel_total = 0;
  string       case_name    [CASE_SLOTS];
  int          case_width   [CASE_SLOTS];
  int          case_height  [CASE_SLOTS];
  int          case_phase   [CASE_SLOTS];
  int          case_bypass  [CASE_SLOTS];
  int          case_epsilon [CASE_SLOTS];
  int          case_base    [CASE_SLOTS];
  int          case_value   [CASE_SLOTS];
  logic [31:0] case_config  [5];
  logic [15:0] case_input   [PIXEL_SLOTS];
  logic [15:0] case_bayer   [PIXEL_SLOTS];
  logic [15:0] case_white   [PIXEL_SLOTS];

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit read_plane(input string path, input int base, input int size, input int plane);
    if (!file_present(path)) begin
      fail($sformatf("vector file %s not found", path));
      return 1'b0;
    end
    for (int i = base; i < base + size; i++) begin
      case (plane)
        0:       case_input[i] = 16'hFFFF;
        1:       case_bayer[i] = 16'hFFFF;
        default: case_white[i] = 16'hFFFF;
      endcase
    end
    case (plane)
      0:       $readmemh(path, case_input, base, base + size - 1);
      1:       $readmemh(path, case_bayer, base, base + size - 1);
      default: $readmemh(path, case_white, base, base + size - 1);
    endcase
    for (int i = base; i < base + size; i++) begin
      logic [15:0] value;
      case (plane)
        0:       value = case_input[i];
        1:       value = case_bayer[i];
        default: value = case_white[i];
      endcase
      if (value > 16'h0FFF) begin
        fail($sformatf("vector file %s is short or holds a value over 12 bits at line %0d", path, i - base + 1));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Closed-form out_bayer of the worked cases of the specification
  function automatic int closed_form_value(input string name);
    case (name)
      "flat_600":  return 600;
      "flat_4095": return 4095;
      default:     return -1;
    endcase
  endfunction

  // Case files are read by one process; tests ask for a case by name
  bit    load_request = 1'b0;
  string load_name    = "";
  int    load_index   = 0;

  initial begin
    forever begin
      wait (load_request);
      load_index = read_case(load_name);
      load_request = 1'b0;
    end
  end

  task automatic load_case(input string name, output int index);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
    index = load_index;
  endtask

  function automatic int read_case(input string name);
    string stem;
    int    index;
    int    size;
    for (int i = 0; i < case_total; i++) begin
      if (case_name[i] == name) begin
        return i;
      end
    end
    if (case_total >= CASE_SLOTS) begin
      fail("too many cases in one run");
      report_and_finish();
    end
    stem = {"tests/cases/", name};
    if (!file_present({stem, ".cfg"})) begin
      fail($sformatf("case file %s.cfg not found", stem));
      report_and_finish();
    end
    for (int i = 0; i < 5; i++) begin
      case_config[i] = ALL_BITS;
    end
    $readmemh({stem, ".cfg"}, case_config);
    index = case_total;
    case_name[index]    = name;
    case_width[index]   = case_config[0];
    case_height[index]  = case_config[1];
    case_phase[index]   = case_config[2];
    case_bypass[index]  = case_config[3];
    case_epsilon[index] = case_config[4];
    case_value[index]   = closed_form_value(name);
    if (case_width[index] % 8 != 0 || case_width[index] < 32 || case_width[index] > 2 * MAXIMUM_PAIRS
        || case_height[index] % 4 != 0 || case_height[index] < 16 || case_height[index] > MAXIMUM_ROWS
        || case_phase[index] > 7 || case_bypass[index] > 1 || case_epsilon[index] > 16'hFFFF) begin
      fail($sformatf("case %s has an illegal configuration", name));
      report_and_finish();
    end
    size = case_width[index] * case_height[index];
    if (pixel_total + size > PIXEL_SLOTS) begin
      fail("case storage full");
      report_and_finish();
    end
    case_base[index] = pixel_total;
    if (!read_plane({stem, ".in.hex"}, pixel_total, size, 0)
        || !read_plane({stem, ".bayer.hex"}, pixel_total, size, 1)
        || !read_plane({stem, ".white.hex"}, pixel_total, size, 2)) begin
      report_and_finish();
    end
    pixel_total = pixel_total + size;
    case_total = case_total + 1;
    return index;
  endfunction

  function automatic int case_pairs(input int case_id);
    return case_width[case_id] / 2;
  endfunction

  function automatic logic [31:0] case_ctrl(input int case_id);
    return {28'd0, case_phase[case_id][2:0], case_bypass[case_id][0]};
  endfunction

  // Columns past the case width wrap, for lines of an illegal width
  function automatic logic [23:0] input_pair(input int case_id, input int row, input int pair);
    int index;
    index = case_base[case_id] + row * case_width[case_id] + 2 * (pair % case_pairs(case_id));
    return {case_input[index + 1][11:0], case_input[index][11:0]};
  endfunction

  // ===========================================================================
  // Frame records
  // ===========================================================================

  // A record is opened for every pix_sof that the design must accept. Row
  // starts are the clocks that sample each row's first pair; flush rows get
  // their virtual starts at pix_eof. An aborted frame keeps the clock of its
  // error, a frame cut by rst_n is closed by the monitor.
  int frame_total = 0;
  int frame_case   [FRAME_SLOTS];
  int frame_pairs  [FRAME_SLOTS];
  int frame_height [FRAME_SLOTS];
  int frame_period [FRAME_SLOTS];
  int frame_error  [FRAME_SLOTS];
  bit frame_closed [FRAME_SLOTS];
  bit frame_done   [FRAME_SLOTS];
  int frame_start  [FRAME_SLOTS][ROW_SLOTS];

  int driver_frame = -1;
  int driver_row   = -1;
  int last_sample  = 0;
  int last_eof     = 0;

  function automatic int frame_open(input int case_id, input int blanking);
    int frame;
    frame = frame_total;
    if (frame >= FRAME_SLOTS) begin
      fail("too many frames in one run");
      report_and_finish();
    end
    for (int previous = 0; previous < frame; previous++) begin
      if (!frame_done[previous]) begin
        fail($sformatf("frame %0d (%s) has not ended at the next accepted pix_sof", previous, case_name[frame_case[previous]]));
        frame_done[previous] = 1'b1;
      end
    end
    frame_case[frame]   = case_id;
    frame_pairs[frame]  = case_pairs(case_id);
    frame_height[frame] = case_height[case_id];
    frame_period[frame] = case_pairs(case_id) + blanking;
    frame_error[frame]  = -1;
    frame_closed[frame] = 1'b0;
    frame_done[frame]   = 1'b0;
    for (int row = 0; row < case_height[case_id] + FLUSH_ROWS; row++) begin
      frame_start[frame][row] = -1;
    end
    frame_total = frame + 1;
    driver_frame = frame;
    driver_row = -1;
    return frame;
  endfunction

  function automatic void row_started(input int frame, input int row, input int clock);
    if (frame >= 0 && !frame_closed[frame] && row < frame_height[frame]) begin
      frame_start[frame][row] = clock;
    end
  endfunction

  // The design aborts the frame at this clock. Every row that started before
  // it must have begun its output, so no row is left in doubt.
  function automatic void frame_abort(input int frame, input int clock);
    int last_row;
    if (frame < 0 || frame_closed[frame]) begin
      return;
    end
    frame_error[frame] = clock;
    frame_closed[frame] = 1'b1;
    last_row = -1;
    for (int row = 0; row < frame_height[frame]; row++) begin
      if (frame_start[frame][row] >= 0 && frame_start[frame][row] < clock) begin
        last_row = row;
      end
    end
    if (last_row >= OUTPUT_DELAY && frame_start[frame][last_row] + LATENCY_LIMIT >= clock) begin
      fail("bench: error placed inside the latency of its row");
    end
  endfunction

  // Flush rows follow the last row at the last line's period
  function automatic void frame_finish(input int frame);
    int height;
    int period;
    if (frame_closed[frame]) begin
      return;
    end
    height = frame_height[frame];
    period = frame_start[frame][height - 1] - frame_start[frame][height - 2];
    for (int row = height; row < height + FLUSH_ROWS; row++) begin
      frame_start[frame][row] = frame_start[frame][height - 1] + (row - height + 1) * period;
    end
    frame_closed[frame] = 1'b1;
  endfunction

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  int     monitor_frame  = 0;
  int     monitor_row    = 0;
  int     monitor_pair   = 0;
  bit     monitor_in_row = 1'b0;
  int     row_first      = 0;
  int     latency        = -1;
  int     latency_max    = -1;
  int     frames_ended   = 0;
  longint line_pixels    = 0;
  longint line_clocks    = 0;

  function automatic bit row_expected(input int frame, input int row);
    int start;
    if (row + OUTPUT_DELAY >= ROW_SLOTS) begin
      return 1'b0;
    end
    start = frame_start[frame][row + OUTPUT_DELAY];
    if (frame_error[frame] >= 0) begin
      return start >= 0 && start < frame_error[frame];
    end
    return row < frame_height[frame];
  endfunction

  function automatic void monitor_next_frame();
    frame_done[monitor_frame] = 1'b1;
    monitor_frame = monitor_frame + 1;
    monitor_row = 0;
    monitor_pair = 0;
    monitor_in_row = 1'b0;
  endfunction

  // Output rows of a frame in flight end at a core reset
  function automatic void monitor_cut();
    for (int frame = monitor_frame; frame < frame_total; frame++) begin
      frame_closed[frame] = 1'b1;
      frame_done[frame] = 1'b1;
    end
    monitor_frame = frame_total;
    monitor_row = 0;
    monitor_pair = 0;
    monitor_in_row = 1'b0;
    frames_ended = 0;
  endfunction

  function automatic void check_pixel(input string plane, input int frame, input int row, input int column, input int actual, input int expected);
    if (actual != expected) begin
      fail($sformatf("%s pixel (%0d, %0d) of frame %0d (%s) is %0d, expected %0d", plane, row, column, frame, case_name[frame_case[frame]], actual, expected));
    end
  endfunction

  // Latency is counted between the clock edges that sample input pair
  // (y + 5, p) and output pair (y, p) at the ports.
  function automatic void check_pair(input int frame);
    int row;
    int pair;
    int start;
    int measured;
    int case_id;
    int index;
    bit last_pair;
    row = monitor_row;
    if (!monitor_in_row) begin
      monitor_in_row = 1'b1;
      monitor_pair = 0;
      row_first = clock_count;
    end
    pair = monitor_pair;
    last_pair = pair == frame_pairs[frame] - 1;
    start = frame_start[frame][row + OUTPUT_DELAY];

    // Timing
    if (start < 0) begin
      fail($sformatf("output pair (%0d, %0d) of frame %0d left before input row %0d started", row, pair, frame, row + OUTPUT_DELAY));
    end else begin
      measured = clock_count - start - pair;
      if (latency < 0) begin
        latency = measured;
      end else if (measured != latency) begin
        fail($sformatf("output pair (%0d, %0d) of frame %0d has latency %0d, earlier pairs %0d", row, pair, frame, measured, latency));
      end
      if (measured > latency_max) begin
        latency_max = measured;
      end
      if (measured > LATENCY_LIMIT || measured < 1) begin
        fail($sformatf("output pair (%0d, %0d) of frame %0d has latency %0d, limit %0d", row, pair, frame, measured, LATENCY_LIMIT));
      end
      if (clock_count >= start + frame_period[frame]) begin
        fail($sformatf("output row %0d of frame %0d is still leaving after input row %0d ended", row, frame, row + OUTPUT_DELAY));
      end
    end

    // Markers
    if (out_sof != (row == 0 && pair == 0)) begin
      fail($sformatf("out_sof is %0b at output pair (%0d, %0d) of frame %0d", out_sof, row, pair, frame));
    end
    if (out_sol != (pair == 0)) begin
      fail($sformatf("out_sol is %0b at output pair (%0d, %0d) of frame %0d", out_sol, row, pair, frame));
    end
    if (out_eol != last_pair) begin
      fail($sformatf("out_eol is %0b at output pair (%0d, %0d) of frame %0d", out_eol, row, pair, frame));
    end
    if (out_eof != (frame_error[frame] < 0 && row == frame_height[frame] - 1 && last_pair)) begin
      fail($sformatf("out_eof is %0b at output pair (%0d, %0d) of frame %0d", out_eof, row, pair, frame));
    end

    // Pixels; an aborted frame's row in progress has unspecified values
    if (frame_error[frame] < 0 || clock_count < frame_error[frame]) begin
      case_id = frame_case[frame];
      index = case_base[case_id] + row * case_width[case_id] + 2 * pair;
      check_pixel("out_bayer", frame, row, 2 * pair, out_bayer[11:0], case_bayer[index]);
      check_pixel("out_bayer", frame, row, 2 * pair + 1, out_bayer[23:12], case_bayer[index + 1]);
      check_pixel("out_white", frame, row, 2 * pair, out_white[11:0], case_white[index]);
      check_pixel("out_white", frame, row, 2 * pair + 1, out_white[23:12], case_white[index + 1]);
      if (case_bypass[case_id] != 0) begin
        check_pixel("bypass out_bayer", frame, row, 2 * pair, out_bayer[11:0], case_input[index]);
        check_pixel("bypass out_bayer", frame, row, 2 * pair + 1, out_bayer[23:12], case_input[index + 1]);
      end else if (case_value[case_id] >= 0) begin
        check_pixel("closed-form out_bayer", frame, row, 2 * pair, out_bayer[11:0], case_value[case_id]);
        check_pixel("closed-form out_bayer", frame, row, 2 * pair + 1, out_bayer[23:12], case_value[case_id]);
      end
    end

    // Row and frame ends
    monitor_pair = pair + 1;
    if (last_pair) begin
      if (frame_pairs[frame] == MAXIMUM_PAIRS) begin
        line_pixels = line_pixels + 2 * frame_pairs[frame];
        line_clocks = line_clocks + clock_count - row_first + 1;
      end
      monitor_in_row = 1'b0;
      monitor_row = row + 1;
      if (frame_error[frame] < 0 && monitor_row == frame_height[frame]) begin
        frames_ended = frames_ended + 1;
        monitor_next_frame();
      end
    end
  endfunction

  // A pair that is due and absent
  function automatic void check_deadline(input int frame);
    int start;
    int pair;
    int due;
    pair = monitor_in_row ? monitor_pair : 0;
    if (!monitor_in_row && !row_expected(frame, monitor_row)) begin
      return;
    end
    start = frame_start[frame][monitor_row + OUTPUT_DELAY];
    if (start < 0) begin
      return;
    end
    due = start + pair + (latency >= 0 ? latency : LATENCY_LIMIT);
    if (latency >= 0 ? clock_count >= due : clock_count > due) begin
      fail($sformatf("output pair (%0d, %0d) of frame %0d (%s) is missing", monitor_row, pair, frame, case_name[frame_case[frame]]));
      monitor_next_frame();
    end
  endfunction

  function automatic void monitor_step();
    int frame;
    bit closing;
    frame = monitor_frame;
    closing = 1'b0;

    // An aborted frame closes with out_eof alone, if any row had left
    if (frame < frame_total && !monitor_in_row && frame_error[frame] >= 0 && !row_expected(frame, monitor_row)) begin
      if (monitor_row == 0) begin
        monitor_next_frame();
        frame = monitor_frame;
      end else begin
        closing = 1'b1;
      end
    end

    if (out_valid) begin
      if (frame >= frame_total) begin
        fail("output pair with no frame in flight");
      end else if (closing) begin
        fail($sformatf("output pair after the last row of aborted frame %0d", frame));
      end else begin
        check_pair(frame);
      end
    end else begin
      if (out_sof || out_sol || out_eol) begin
        fail($sformatf("out_sof, out_sol or out_eol high with out_valid low (%0b%0b%0b)", out_sof, out_sol, out_eol));
      end
      if (out_eof) begin
        if (closing) begin
          monitor_next_frame();
        end else begin
          fail("out_eof with out_valid low outside the close of an aborted frame");
        end
      end else if (frame < frame_total && !closing) begin
        check_deadline(frame);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (clock_count >= RESET_CLOCKS / 2) begin
      if (!rst_n) begin
        if (out_valid || out_sof || out_sol || out_eol || out_eof) begin
          fail("out_valid or an out_* marker high while rst_n is low");
        end
        monitor_cut();
      end else begin
        monitor_step();
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite monitor
  // ===========================================================================

  bit          write_accepted = 1'b0;
  bit          read_accepted  = 1'b0;
  bit          bvalid_held    = 1'b0;
  bit          rvalid_held    = 1'b0;
  logic [1:0]  bresp_held     = '0;
  logic [1:0]  rresp_held     = '0;
  logic [31:0] rdata_held     = '0;
  int          register_reset_edges = 0;
  int          aclk_next_edge = -1;

  // An aclk rising edge follows each falling edge of axil_clk by one clk
  // period and a half.
  always @(negedge axil_clk) begin
    aclk_next_edge <= clock_count + 1;
  end

  always @(posedge clk) begin
    if (clock_count == aclk_next_edge) begin
      register_reset_edges <= axil_rst_n ? 0 : register_reset_edges + 1;
      if (axil_rst_n) begin
        if (s_axil_awready != s_axil_wready) begin
          fail("AWREADY and WREADY differ");
        end
        if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid)) begin
          fail("AWREADY without AWVALID and WVALID");
        end
        if (s_axil_arready && !s_axil_arvalid) begin
          fail("ARREADY without ARVALID");
        end
        if (s_axil_awready && s_axil_bvalid) begin
          fail("write accepted while BVALID is high");
        end
        if (s_axil_arready && s_axil_rvalid) begin
          fail("read accepted while RVALID is high");
        end
        if (write_accepted && !s_axil_bvalid) begin
          fail("BVALID not high in the cycle after the write was accepted");
        end
        if (read_accepted && !s_axil_rvalid) begin
          fail("RVALID not high in the cycle after the read was accepted");
        end
        if (s_axil_bvalid && !write_accepted && !bvalid_held) begin
          fail("BVALID with no write accepted");
        end
        if (s_axil_rvalid && !read_accepted && !rvalid_held) begin
          fail("RVALID with no read accepted");
        end
        if (bvalid_held && (!s_axil_bvalid || s_axil_bresp != bresp_held)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (rvalid_held && (!s_axil_rvalid || s_axil_rresp != rresp_held || s_axil_rdata != rdata_held)) begin
          fail("RVALID, RDATA or RRESP changed before RREADY");
        end
      end
      write_accepted <= axil_rst_n && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
      read_accepted  <= axil_rst_n && s_axil_arvalid && s_axil_arready;
      bvalid_held    <= axil_rst_n && s_axil_bvalid && !s_axil_bready;
      rvalid_held    <= axil_rst_n && s_axil_rvalid && !s_axil_rready;
      bresp_held     <= s_axil_bresp;
      rresp_held     <= s_axil_rresp;
      rdata_held     <= s_axil_rdata;
    end
  end

  // Register reset reaches the ready signals through two more flip-flops,
  // so the port is judged from the third aclk edge of the reset on.
  always @(posedge clk) begin
    if (!axil_rst_n && register_reset_edges >= 3) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail("AXI4-Lite port active while axil_rst_n is low");
      end
    end
  end

  // ===========================================================================
  // AXI4-Lite master, driven and sampled on axil_clk
  // ===========================================================================

  // One process drives each channel; tasks post a request and wait. A
  // ready seen at a falling edge of axil_clk completes the transfer at the
  // next aclk rising edge, clock_count + 1.
  bit          write_request       = 1'b0;
  bit          write_checked       = 1'b0;
  logic [11:0] write_address       = '0;
  logic [31:0] write_value         = '0;
  logic [3:0]  write_strobe        = '0;
  logic [1:0]  write_expected      = OKAY;
  logic [1:0]  write_response      = OKAY;
  int          write_present_clock = 0;
  int          write_accept_clock  = 0;

  bit          read_request        = 1'b0;
  bit          read_checked        = 1'b0;
  logic [11:0] read_address        = '0;
  logic [31:0] read_expected       = '0;
  logic [31:0] read_mask           = '0;
  logic [1:0]  read_expected_response = OKAY;
  string       read_what           = "";
  logic [31:0] read_data           = '0;
  logic [1:0]  read_response       = OKAY;
  int          read_accept_clock   = 0;

  initial begin
    int waited;
    forever begin
      wait (write_request);
      @(negedge axil_clk);
      s_axil_awaddr  = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata   = write_value;
      s_axil_wstrb   = write_strobe;
      s_axil_wvalid  = 1'b1;
      write_present_clock = clock_count + 1;
      waited = 0;
      do begin
        @(negedge axil_clk);
        waited = waited + 1;
      end while (!(s_axil_awready && s_axil_wready) && waited < AXI_TIMEOUT);
      write_accept_clock = clock_count + 1;
      if (waited < AXI_TIMEOUT) begin
        @(negedge axil_clk);
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      while (!(s_axil_bvalid && s_axil_bready) && waited < 4 * AXI_TIMEOUT) begin
        @(negedge axil_clk);
        waited = waited + 1;
      end
      write_response = s_axil_bresp;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not completed", write_address));
        write_response = 2'bxx;
      end
      if (write_checked && write_response !== write_expected) begin
        fail($sformatf("write 0x%08h to 0x%03h responded %0d, expected %0d", write_value, write_address, write_response, write_expected));
      end
      write_request = 1'b0;
    end
  end

  initial begin
    int waited;
    forever begin
      wait (read_request);
      @(negedge axil_clk);
      s_axil_araddr  = read_address;
      s_axil_arvalid = 1'b1;
      waited = 0;
      do begin
        @(negedge axil_clk);
        waited = waited + 1;
      end while (!s_axil_arready && waited < AXI_TIMEOUT);
      read_accept_clock = clock_count + 1;
      if (waited < AXI_TIMEOUT) begin
        @(negedge axil_clk);
      end
      s_axil_arvalid = 1'b0;
      while (!(s_axil_rvalid && s_axil_rready) && waited < 4 * AXI_TIMEOUT) begin
        @(negedge axil_clk);
        waited = waited + 1;
      end
      read_data = s_axil_rdata;
      read_response = s_axil_rresp;
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not completed", read_address));
        read_response = 2'bxx;
      end
      if (read_checked && read_response !== read_expected_response) begin
        fail($sformatf("%s: read of 0x%03h responded %0d, expected %0d", read_what, read_address, read_response, read_expected_response));
      end
      if (read_checked && (read_data & read_mask) !== (read_expected & read_mask)) begin
        fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", read_what, read_address, read_data, read_expected, read_mask));
      end
      read_request = 1'b0;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    write_address = address;
    write_value   = data;
    write_strobe  = strobe;
    write_checked = 1'b0;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_checked = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  // Hand-driven transfers: wait for the ready, then drop the valids after
  // the accepting edge
  task automatic wait_write_ready();
    int waited;
    waited = 0;
    while (!(s_axil_awready && s_axil_wready) && waited < AXI_TIMEOUT) begin
      @(negedge axil_clk);
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail("hand-driven write not accepted");
    end
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
  endtask

  task automatic wait_read_ready();
    int waited;
    waited = 0;
    while (!s_axil_arready && waited < AXI_TIMEOUT) begin
      @(negedge axil_clk);
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      fail("hand-driven read not accepted");
    end
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected_response);
    write_address  = address;
    write_value    = data;
    write_strobe   = strobe;
    write_expected = expected_response;
    write_checked  = 1'b1;
    write_request  = 1'b1;
    wait (!write_request);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input logic [1:0] expected_response, input string what);
    read_address           = address;
    read_expected          = expected;
    read_mask              = mask;
    read_expected_response = expected_response;
    read_what              = what;
    read_checked           = 1'b1;
    read_request           = 1'b1;
    wait (!read_request);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    read_check(address, expected, ALL_BITS, OKAY, what);
  endtask

  task automatic program_case(input int case_id);
    write_check(ADDRESS_CTRL, case_ctrl(case_id), 4'hF, OKAY);
    write_check(ADDRESS_EPSILON, case_epsilon[case_id], 4'hF, OKAY);
    expect_register(ADDRESS_CTRL, case_ctrl(case_id), {"CTRL for ", case_name[case_id]});
    expect_register(ADDRESS_EPSILON, case_epsilon[case_id], {"EPSILON for ", case_name[case_id]});
  endtask

  // FRAME_COUNT against the frames that ended normally, and no error bit
  task automatic check_frame_registers(input string what);
    expect_register(ADDRESS_FRAME_COUNT, frames_ended & 32'hFFFF, {what, ": FRAME_COUNT"});
    expect_register(ADDRESS_STATUS, 0, {what, ": STATUS"});
  endtask

  // ===========================================================================
  // Pixel driver
  // ===========================================================================

  // One process drives the pixel input; tasks post a command and wait
  localparam int COMMAND_LINE  = 0;
  localparam int COMMAND_IDLE  = 1;
  localparam int COMMAND_UNTIL = 2;
  localparam int COMMAND_STRAY = 3;

  bit pixel_request  = 1'b0;
  int pixel_command  = COMMAND_IDLE;
  int command_frame  = -1;
  int command_case   = 0;
  int command_row    = 0;
  int command_pairs  = 0;
  bit command_sof    = 1'b0;
  bit command_eof    = 1'b0;
  int command_fault  = FAULT_NONE;
  int command_pair   = 0;
  int command_clocks = 0;
  int command_result = -1;

  // One clock of the pixel input; returns the clock that samples it
  task automatic drive_pixels(input bit valid, input logic [23:0] data, input bit sof, input bit sol, input bit eol, input bit eof, output int sample);
    @(negedge clk);
    pix_valid = valid;
    pix_data  = data;
    pix_sof   = sof;
    pix_sol   = sol;
    pix_eol   = eol;
    pix_eof   = eof;
    sample = clock_count;
    last_sample = sample;
  endtask

  // A line may carry a fault; an aborting fault is recorded in the frame at
  // the clock that samples it. A stray pair is a valid pair outside a line.
  initial begin
    int sample;
    bit sol;
    bit faulted;
    forever begin
      wait (pixel_request);
      command_result = -1;
      case (pixel_command)
        COMMAND_IDLE: begin
          for (int i = 0; i < command_clocks; i++) begin
            drive_pixels(1'b0, '0, 1'b0, 1'b0, 1'b0, 1'b0, sample);
          end
        end
        COMMAND_UNTIL: begin
          do begin
            drive_pixels(1'b0, '0, 1'b0, 1'b0, 1'b0, 1'b0, sample);
          end while (sample + 1 < command_clocks);
        end
        COMMAND_STRAY: begin
          drive_pixels(1'b1, input_pair(command_case, command_row, 0), 1'b0, 1'b0, 1'b0, 1'b0, sample);
          command_result = sample;
          frame_abort(command_frame, sample);
        end
        default: begin
          driver_row = command_row;
          for (int pair = 0; pair < command_pairs; pair++) begin
            if (command_fault == FAULT_GAP && pair == command_pair) begin
              drive_pixels(1'b0, '0, 1'b0, 1'b0, 1'b0, 1'b0, sample);
              command_result = sample;
              frame_abort(command_frame, sample);
            end
            sol = pair == 0 || (command_fault == FAULT_SOL && pair == command_pair);
            drive_pixels(1'b1, input_pair(command_case, command_row, pair), command_sof && pair == 0, sol,
                         pair == command_pairs - 1, command_eof && pair == command_pairs - 1, sample);
            faulted = (command_fault == FAULT_SOL && pair == command_pair) || (command_fault == FAULT_FIRST && pair == 0)
                      || (command_fault == FAULT_LAST && pair == command_pairs - 1);
            if (faulted) begin
              command_result = sample;
              frame_abort(command_frame, sample);
            end
            if (pair == 0) begin
              row_started(command_frame, command_row, sample);
            end
          end
          if (command_eof) begin
            last_eof = sample;
          end
        end
      endcase
      pixel_request = 1'b0;
    end
  end

  task automatic pixel_run(input int command);
    pixel_command = command;
    pixel_request = 1'b1;
    wait (!pixel_request);
  endtask

  task automatic pixel_idle(input int clocks);
    command_clocks = clocks;
    pixel_run(COMMAND_IDLE);
  endtask

  // Idle until the next pair driven is sampled at or after the given clock
  task automatic pixel_idle_until(input int clock);
    command_clocks = clock;
    pixel_run(COMMAND_UNTIL);
  endtask

  task automatic wait_clock(input int clock);
    while (clock_count < clock) begin
      @(negedge clk);
    end
  endtask

  task automatic send_line(input int frame, input int case_id, input int row, input int pairs, input bit sof, input bit eof,
                           input int fault, input int fault_pair, output int fault_clock);
    command_frame = frame;
    command_case  = case_id;
    command_row   = row;
    command_pairs = pairs;
    command_sof   = sof;
    command_eof   = eof;
    command_fault = fault;
    command_pair  = fault_pair;
    pixel_run(COMMAND_LINE);
    fault_clock = command_result;
  endtask

  task automatic send_stray(input int frame, input int case_id, output int clock);
    command_frame = frame;
    command_case  = case_id;
    command_row   = 1;
    pixel_run(COMMAND_STRAY);
    clock = command_result;
  endtask

  // Rows first..last, each followed by its line blanking
  task automatic send_rows(input int frame, input int case_id, input int first, input int last, input bit with_sof, input int blanking);
    int sample;
    for (int row = first; row <= last; row++) begin
      send_line(frame, case_id, row, case_pairs(case_id), with_sof && row == 0, 1'b0, FAULT_NONE, 0, sample);
      pixel_idle(blanking);
    end
  endtask

  // A whole frame, ending on its pix_eof pair; frame is -1 for ignored input
  task automatic send_frame(input int case_id, input int blanking, input bit accepted, output int frame);
    int sample;
    int height;
    height = case_height[case_id];
    frame = accepted ? frame_open(case_id, blanking) : -1;
    send_rows(frame, case_id, 0, height - 2, 1'b1, blanking);
    send_line(frame, case_id, height - 1, case_pairs(case_id), 1'b0, 1'b1, FAULT_NONE, 0, sample);
    if (frame >= 0) begin
      frame_finish(frame);
    end
  endtask

  // Frame blanking is counted as clocks with pix_valid low between pix_eof
  // and the next pix_sof, which meets either reading of six line periods.
  task automatic frame_blanking(input int case_id, input int blanking);
    pixel_idle(FRAME_BLANKING * (case_pairs(case_id) + blanking));
  endtask

  task automatic wait_frames_done(input int limit);
    while (monitor_frame < frame_total && clock_count < limit) begin
      @(negedge clk);
    end
    if (monitor_frame < frame_total) begin
      fail($sformatf("frame %0d (%s) has not ended", monitor_frame, case_name[frame_case[monitor_frame]]));
      monitor_next_frame();
    end
  endtask

  // ===========================================================================
  // Sequences of legal frames
  // ===========================================================================

  int plan_total = 0;
  int plan_case     [16];
  int plan_blanking [16];

  task automatic plan_add(input string name, input int blanking);
    load_case(name, plan_case[plan_total]);
    plan_blanking[plan_total] = blanking;
    plan_total = plan_total + 1;
  endtask

  // Frames back to back at the minimum frame blanking; the next frame's
  // CTRL and EPSILON are written halfway through the current one, so each
  // frame must run on the copy taken at its own pix_sof.
  task automatic run_plan();
    program_case(plan_case[0]);
    for (int i = 0; i < plan_total; i++) begin
      int frame_index;
      frame_index = frame_total;
      fork
        begin
          int frame;
          send_frame(plan_case[i], plan_blanking[i], 1'b1, frame);
          frame_blanking(plan_case[i], plan_blanking[i]);
        end
        begin
          if (i + 1 < plan_total) begin
            wait (driver_frame == frame_index && driver_row >= case_height[plan_case[i]] / 2);
            program_case(plan_case[i + 1]);
          end
        end
      join
    end
    wait_frames_done(clock_count + 1000);
    check_frame_registers("after the frames");
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CLOCKS) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (CORE_START_CLOCKS) @(negedge clk);
  endtask

  // Register reset alone: accesses presented during it are refused, and an
  // access presented with the release waits four aclk cycles and completes.
  task automatic register_reset_pulse(input int release_clock, input bit write_access, input logic [11:0] address,
                                      input logic [31:0] data, input logic [31:0] expected_read);
    int waited;
    @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (4) @(negedge axil_clk);
    s_axil_awaddr  = ADDRESS_CTRL;
    s_axil_wdata   = 32'h0000000F;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_araddr  = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    do begin
      @(negedge axil_clk);
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        fail("access accepted while axil_rst_n is low");
      end
    end while (clock_count + 8 < release_clock);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (2) @(negedge axil_clk);

    // Release and the access together
    axil_rst_n = 1'b1;
    if (write_access) begin
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid  = 1'b1;
    end else begin
      s_axil_araddr  = address;
      s_axil_arvalid = 1'b1;
    end
    repeat (3) begin
      @(negedge axil_clk);
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        fail("access accepted in the first four aclk cycles after axil_rst_n release");
      end
    end
    waited = 0;
    while (!(write_access ? s_axil_awready && s_axil_wready : s_axil_arready) && waited < AXI_TIMEOUT) begin
      @(negedge axil_clk);
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      fail("access presented at axil_rst_n release never accepted");
      return;
    end
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    if (write_access) begin
      if (!s_axil_bvalid || s_axil_bresp != OKAY) begin
        fail("write presented at axil_rst_n release did not complete with OKAY");
      end
    end else begin
      if (!s_axil_rvalid || s_axil_rresp != OKAY || s_axil_rdata != expected_read) begin
        fail($sformatf("read presented at axil_rst_n release gave 0x%08h response %0d, expected 0x%08h OKAY", s_axil_rdata, s_axil_rresp, expected_read));
      end
    end
  endtask

  // ===========================================================================
  // Error handling
  // ===========================================================================

  // After an error: an early pix_sof is discarded without a further error,
  // the sticky bit reads back and clears by write-one, and a frame that
  // starts at least six line periods after the error is correct.
  task automatic recover(input logic [31:0] status_bit, input int error_clock, input int period, input int earliest,
                         input bit probe, input bit busy_known, input int good);
    int frame;
    int sample;
    int resume;
    logic [31:0] mask;
    mask = busy_known ? ALL_BITS : ~STATUS_BUSY;
    if (probe) begin
      pixel_idle_until(error_clock + 3 * period);
      send_line(-1, good, 0, case_pairs(good), 1'b1, 1'b0, FAULT_NONE, 0, sample);
      pixel_idle(1);
    end
    resume = error_clock + 7 * period;
    if (earliest > resume) begin
      resume = earliest;
    end
    wait_frames_done(resume);
    wait_clock(error_clock + 16);

    // Sticky bit and write-one-to-clear
    read_check(ADDRESS_STATUS, status_bit, mask, OKAY, "STATUS after the error");
    write_check(ADDRESS_STATUS, 0, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, status_bit, mask, OKAY, "STATUS after writing zero");
    write_check(ADDRESS_STATUS, status_bit, 4'h0, OKAY);
    read_check(ADDRESS_STATUS, status_bit, mask, OKAY, "STATUS after a write with no byte enabled");
    write_check(ADDRESS_STATUS, STATUS_ERRORS & ~status_bit, 4'hF, OKAY);
    read_check(ADDRESS_STATUS, status_bit, mask, OKAY, "STATUS after clearing the other bits");
    write_check(ADDRESS_STATUS, status_bit, 4'h1, OKAY);
    read_check(ADDRESS_STATUS, 0, mask, OKAY, "STATUS after write-one-to-clear");

    // Next frame
    program_case(good);
    pixel_idle_until(resume);
    send_frame(good, LINE_BLANKING, 1'b1, frame);
    frame_blanking(good, LINE_BLANKING);
    wait_frames_done(clock_count + 1000);
    check_frame_registers($sformatf("after the frame that follows error 0x%0h", status_bit));
  endtask

  task automatic error_gap(input int bad, input int good);
    int frame;
    int error_clock;
    int sample;
    int height;
    height = case_height[bad];
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 6, 1'b1, LINE_BLANKING);
    send_line(frame, bad, 7, case_pairs(bad), 1'b0, 1'b0, FAULT_GAP, 40, error_clock);
    pixel_idle(LINE_BLANKING);
    send_rows(-1, bad, 8, height - 2, 1'b0, LINE_BLANKING);
    send_line(-1, bad, height - 1, case_pairs(bad), 1'b0, 1'b1, FAULT_NONE, 0, sample);
    pixel_idle(1);
    recover(STATUS_MARKER, error_clock, case_pairs(bad) + LINE_BLANKING,
            last_eof + FRAME_BLANKING * (case_pairs(bad) + LINE_BLANKING) + 1, 1'b0, 1'b1, good);
  endtask

  task automatic error_sol_inside(input int bad, input int good);
    int frame;
    int error_clock;
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 1, 1'b1, LINE_BLANKING);
    send_line(frame, bad, 2, case_pairs(bad), 1'b0, 1'b0, FAULT_SOL, 8, error_clock);
    pixel_idle(1);
    recover(STATUS_MARKER, error_clock, case_pairs(bad) + LINE_BLANKING, 0, 1'b1, 1'b0, good);
  endtask

  task automatic error_stray_pair(input int bad, input int good);
    int frame;
    int error_clock;
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 8, 1'b1, LINE_BLANKING);
    send_rows(frame, bad, 9, 9, 1'b0, 3);
    send_stray(frame, bad, error_clock);
    pixel_idle(1);
    recover(STATUS_MARKER, error_clock, case_pairs(bad) + LINE_BLANKING, 0, 1'b1, 1'b1, good);
  endtask

  task automatic error_orphan_sol(input int good);
    int frame;
    int error_clock;
    program_case(good);
    send_frame(good, LINE_BLANKING, 1'b1, frame);
    frame_blanking(good, LINE_BLANKING);
    send_line(-1, good, 0, case_pairs(good), 1'b0, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(1);
    recover(STATUS_MARKER, error_clock, case_pairs(good) + LINE_BLANKING, 0, 1'b1, 1'b1, good);
  endtask

  task automatic error_sof_inside(input int bad, input int good);
    int frame;
    int error_clock;
    int sample;
    int height;
    height = case_height[bad];
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 9, 1'b1, LINE_BLANKING);
    send_line(frame, bad, 10, case_pairs(bad), 1'b1, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(LINE_BLANKING);
    send_rows(-1, bad, 11, height - 2, 1'b0, LINE_BLANKING);
    send_line(-1, bad, height - 1, case_pairs(bad), 1'b0, 1'b1, FAULT_NONE, 0, sample);
    pixel_idle(1);
    recover(STATUS_MARKER, error_clock, case_pairs(bad) + LINE_BLANKING,
            last_eof + FRAME_BLANKING * (case_pairs(bad) + LINE_BLANKING) + 1, 1'b0, 1'b1, good);
  endtask

  task automatic error_width_change(input int bad, input int good);
    int frame;
    int error_clock;
    int sample;
    int height;
    height = case_height[bad];
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 5, 1'b1, LINE_BLANKING);
    send_line(frame, bad, 6, case_pairs(bad) - 4, 1'b0, 1'b0, FAULT_LAST, 0, error_clock);
    pixel_idle(LINE_BLANKING);
    send_rows(-1, bad, 7, height - 2, 1'b0, LINE_BLANKING);
    send_line(-1, bad, height - 1, case_pairs(bad), 1'b0, 1'b1, FAULT_NONE, 0, sample);
    pixel_idle(1);
    recover(STATUS_SIZE, error_clock, case_pairs(bad) + LINE_BLANKING,
            last_eof + FRAME_BLANKING * (case_pairs(bad) + LINE_BLANKING) + 1, 1'b0, 1'b1, good);
  endtask

  // A first line has no line period measured yet, so the wait assumes the
  // longest legal line at the minimum blanking.
  task automatic error_first_width(input int bad, input int pairs, input int good);
    int frame;
    int error_clock;
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_line(frame, bad, 0, pairs, 1'b1, 1'b0, FAULT_LAST, 0, error_clock);
    pixel_idle(1);
    recover(STATUS_SIZE, error_clock, (pairs > MAXIMUM_PAIRS ? pairs : MAXIMUM_PAIRS) + LINE_BLANKING, 0, 1'b0, 1'b0, good);
  endtask

  task automatic error_height(input int bad, input int rows, input int good);
    int frame;
    int error_clock;
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, rows - 2, 1'b1, LINE_BLANKING);
    send_line(frame, bad, rows - 1, case_pairs(bad), 1'b0, 1'b1, FAULT_LAST, 0, error_clock);
    pixel_idle(1);
    recover(STATUS_SIZE, error_clock, case_pairs(bad) + LINE_BLANKING, 0, 1'b1, 1'b1, good);
  endtask

  task automatic error_blanking(input int bad, input int good);
    int frame;
    int error_clock;
    program_case(bad);
    frame = frame_open(bad, LINE_BLANKING);
    send_rows(frame, bad, 0, 6, 1'b1, LINE_BLANKING);
    send_rows(frame, bad, 7, 7, 1'b0, LINE_BLANKING - 1);
    send_line(frame, bad, 8, case_pairs(bad), 1'b0, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(1);
    recover(STATUS_BLANKING, error_clock, case_pairs(bad) + LINE_BLANKING, 0, 1'b1, 1'b1, good);
  endtask

  // A pix_sof in the third flush row; the flushed frame must stay intact
  task automatic error_flush(input int good);
    int frame;
    int error_clock;
    int sample;
    int period;
    period = case_pairs(good) + LINE_BLANKING;
    program_case(good);
    send_frame(good, LINE_BLANKING, 1'b1, frame);
    pixel_idle_until(last_eof + 2 * period + 5);
    send_line(-1, good, 0, case_pairs(good), 1'b1, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(LINE_BLANKING);
    send_rows(-1, good, 1, case_height[good] - 2, 1'b0, LINE_BLANKING);
    send_line(-1, good, case_height[good] - 1, case_pairs(good), 1'b0, 1'b1, FAULT_NONE, 0, sample);
    pixel_idle(1);
    recover(STATUS_FLUSH, error_clock, period, last_eof + FRAME_BLANKING * period + 1, 1'b0, 1'b1, good);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    plan_add("full_width", LINE_BLANKING);
    plan_add("full_width_b", LINE_BLANKING);
    reset_both();
    run_plan();
  endtask

  task automatic test_phases();
    for (int phase = 0; phase < 8; phase++) begin
      plan_add($sformatf("small_ph%0d", phase), LINE_BLANKING);
    end
    reset_both();
    run_plan();
  endtask

  task automatic test_numerics();
    plan_add("flat_600", LINE_BLANKING);
    plan_add("flat_4095", LINE_BLANKING);
    plan_add("clip_eps0", LINE_BLANKING);
    plan_add("edge_red", LINE_BLANKING);
    plan_add("eps_max", LINE_BLANKING);
    plan_add("contrast", LINE_BLANKING);
    reset_both();
    run_plan();
  endtask

  task automatic test_bypass();
    plan_add("bypass", LINE_BLANKING);
    plan_add("medium", LINE_BLANKING);
    plan_add("odd_size", LINE_BLANKING);
    plan_add("bypass", LINE_BLANKING + 9);
    reset_both();
    run_plan();
  endtask

  task automatic test_sizes();
    plan_add("small_ph2", LINE_BLANKING);
    plan_add("odd_size", LINE_BLANKING + 27);
    plan_add("eps_max", LINE_BLANKING);
    plan_add("clip_eps0", LINE_BLANKING + 5);
    plan_add("small_ph6", LINE_BLANKING + 86);
    reset_both();
    run_plan();
  endtask

  task automatic test_errors();
    int wide;
    int narrow;
    int good;
    load_case("medium", wide);
    load_case("small_ph1", narrow);
    load_case("small_ph3", good);
    reset_both();
    error_gap(wide, good);
    error_sol_inside(narrow, good);
    error_stray_pair(wide, good);
    error_orphan_sol(good);
    error_sof_inside(wide, good);
    error_width_change(wide, good);
    error_first_width(narrow, 18, good);
    error_first_width(narrow, 12, good);
    error_first_width(narrow, MAXIMUM_PAIRS + 4, good);
    error_height(wide, 30, good);
    error_height(wide, 12, good);
    error_blanking(wide, good);
    error_flush(good);
  endtask

  // The MARKER error of a valid pair after line 0, at a clock set by offset
  // from the acceptance of a write-one-to-clear of MARKER.
  task automatic marker_error(input int case_id, input int start, output int error_clock);
    int frame;
    int sample;
    pixel_idle_until(start);
    frame = frame_open(case_id, LINE_BLANKING);
    send_line(frame, case_id, 0, case_pairs(case_id), 1'b1, 1'b0, FAULT_NONE, 0, sample);
    pixel_idle(7);
    send_stray(frame, case_id, error_clock);
    pixel_idle(1);
  endtask

  // The bit read back must go from cleared to set exactly once over the
  // sweep. A clear acted on in both clk cycles of its aclk pulse loses a set
  // that lands in the first of them.
  task automatic test_status_clear();
    int          narrow;
    int          period;
    int          error_clock;
    int          accept_latency;
    int          anchor;
    int          present;
    int          stray;
    logic [31:0] data;
    logic [1:0]  response;
    bit          result [2 * SWEEP_HALF + 1];
    string       pattern;
    int          changes;
    load_case("small_ph0", narrow);
    period = case_pairs(narrow) + LINE_BLANKING;
    reset_both();
    program_case(narrow);

    // Write acceptance latency of an idle port
    write_check(ADDRESS_STATUS, 0, 4'hF, OKAY);
    accept_latency = write_accept_clock - write_present_clock;

    marker_error(narrow, clock_count + 4, error_clock);
    for (int index = 0; index <= 2 * SWEEP_HALF; index++) begin
      int frame;
      int sample;
      int offset;
      offset = index - SWEEP_HALF;
      pixel_idle_until(error_clock + 7 * period);
      read_check(ADDRESS_STATUS, STATUS_MARKER, STATUS_ERRORS, OKAY, "STATUS before the clear");
      @(negedge axil_clk);
      anchor = clock_count;
      present = anchor + 61;
      stray = present + accept_latency + offset;
      fork
        begin
          pixel_idle_until(stray - case_pairs(narrow) - 6);
          frame = frame_open(narrow, LINE_BLANKING);
          send_line(frame, narrow, 0, case_pairs(narrow), 1'b1, 1'b0, FAULT_NONE, 0, sample);
          pixel_idle(6);
          send_stray(frame, narrow, sample);
          pixel_idle(1);
          if (sample != stray) begin
            fail($sformatf("bench: stray pair at clock %0d, planned %0d", sample, stray));
          end
        end
        begin
          while (clock_count + 3 < present) begin
            @(negedge axil_clk);
          end
          write_check(ADDRESS_STATUS, STATUS_MARKER, 4'hF, OKAY);
          if (write_present_clock != present || write_accept_clock != present + accept_latency) begin
            fail($sformatf("clear accepted at clock %0d, planned %0d", write_accept_clock, present + accept_latency));
          end
        end
      join
      error_clock = stray;
      wait_clock(stray + 16);
      axil_read(ADDRESS_STATUS, data, response);
      result[index] = data[0];
      if ((data & STATUS_ERRORS & ~STATUS_MARKER) != 0) begin
        fail($sformatf("STATUS 0x%08h has a bit other than MARKER", data));
      end
      if (!result[index]) begin
        marker_error(narrow, error_clock + 7 * period, error_clock);
      end
    end

    pattern = "";
    changes = 0;
    for (int index = 0; index <= 2 * SWEEP_HALF; index++) begin
      pattern = {pattern, result[index] ? "1" : "0"};
      if (index > 0 && result[index] != result[index - 1]) begin
        changes = changes + 1;
      end
    end
    $display("MARKER after the clear, error offsets %0d..%0d: %s", -SWEEP_HALF, SWEEP_HALF, pattern);
    if (result[0] || !result[2 * SWEEP_HALF] || changes != 1) begin
      fail($sformatf("STATUS clear sweep %s does not change once from cleared to set", pattern));
    end

    // Offset 0 is a stray pair sampled at the edge that accepts the clear:
    // its error must stay set, and that of the pair one clock earlier not
    if (result[SWEEP_HALF - 1] || !result[SWEEP_HALF]) begin
      fail($sformatf("STATUS clear sweep %s: the change is not at the accepting edge", pattern));
    end
    pixel_idle_until(error_clock + 7 * period);
    write_check(ADDRESS_STATUS, STATUS_MARKER, 4'hF, OKAY);
    plan_add("small_ph0", LINE_BLANKING);
    run_plan();
  endtask

  task automatic test_regs();
    int          narrow;
    int          frame;
    int          frame_index;
    int          error_clock;
    int          waited;
    load_case("small_ph4", narrow);
    reset_both();
    s_axil_awprot = 3'b101;
    s_axil_arprot = 3'b011;

    // Identity and reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 0, "CTRL reset value");
    expect_register(ADDRESS_EPSILON, EPSILON_RESET, "EPSILON reset value");
    expect_register(ADDRESS_STATUS, 0, "STATUS reset value");
    expect_register(ADDRESS_FRAME_COUNT, 0, "FRAME_COUNT reset value");
    expect_register(ADDRESS_ID | 12'h003, ID_VALUE, "ID at byte offset 3");

    // Unused bits and byte enables
    write_check(ADDRESS_CTRL, ALL_BITS, 4'hF, OKAY);
    expect_register(ADDRESS_CTRL, 32'h0000000F, "CTRL unused bits");
    write_check(ADDRESS_EPSILON, ALL_BITS, 4'hF, OKAY);
    expect_register(ADDRESS_EPSILON, 32'h0000FFFF, "EPSILON unused bits");
    write_check(ADDRESS_EPSILON, 32'h00001234, 4'h1, OKAY);
    expect_register(ADDRESS_EPSILON, 32'h0000FF34, "EPSILON low byte");
    write_check(ADDRESS_EPSILON, 32'h0000AB00, 4'h2, OKAY);
    expect_register(ADDRESS_EPSILON, 32'h0000AB34, "EPSILON high byte");
    write_check(ADDRESS_EPSILON, 32'h55550000, 4'hC, OKAY);
    expect_register(ADDRESS_EPSILON, 32'h0000AB34, "EPSILON upper bytes");
    write_check(ADDRESS_CTRL, 32'h00000005, 4'h0, OKAY);
    expect_register(ADDRESS_CTRL, 32'h0000000F, "CTRL with no byte enabled");
    write_check(ADDRESS_CTRL | 12'h002, 32'h00000005, 4'h1, OKAY);
    expect_register(ADDRESS_CTRL, 32'h00000005, "CTRL written at byte offset 2");

    // Read-only registers
    write_check(ADDRESS_ID, 0, 4'hF, OKAY);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    write_check(ADDRESS_FRAME_COUNT, ALL_BITS, 4'hF, OKAY);
    expect_register(ADDRESS_FRAME_COUNT, 0, "FRAME_COUNT after a write");
    write_check(ADDRESS_STATUS, STATUS_BUSY, 4'hF, OKAY);
    expect_register(ADDRESS_STATUS, 0, "STATUS after a write to BUSY");

    // Unmapped offsets
    read_check(ADDRESS_UNMAPPED, 0, ALL_BITS, SLVERR, "unmapped 0x014");
    read_check(12'hFFC, 0, ALL_BITS, SLVERR, "unmapped 0xFFC");
    read_check(12'h804, 0, ALL_BITS, SLVERR, "unmapped 0x804");
    write_check(ADDRESS_UNMAPPED, ALL_BITS, 4'hF, SLVERR);
    write_check(12'h804, 32'h0000000A, 4'hF, SLVERR);
    write_check(12'h408, 32'h00000077, 4'hF, SLVERR);
    expect_register(ADDRESS_CTRL, 32'h00000005, "CTRL after unmapped writes");
    expect_register(ADDRESS_EPSILON, 32'h0000AB34, "EPSILON after unmapped writes");

    // A read and a write of one register in one cycle
    fork
      write_check(ADDRESS_CTRL, 32'h0000000A, 4'hF, OKAY);
      read_check(ADDRESS_CTRL, 32'h00000005, ALL_BITS, OKAY, "CTRL read with a write in the same cycle");
    join
    if (write_accept_clock != read_accept_clock) begin
      fail($sformatf("read and write presented together accepted at clocks %0d and %0d", read_accept_clock, write_accept_clock));
    end
    expect_register(ADDRESS_CTRL, 32'h0000000A, "CTRL after the same-cycle write");
    fork
      write_check(ADDRESS_EPSILON, 32'h00000321, 4'hF, OKAY);
      read_check(ADDRESS_EPSILON, 32'h0000AB34, ALL_BITS, OKAY, "EPSILON read with a write in the same cycle");
    join
    if (write_accept_clock != read_accept_clock) begin
      fail("read and write of EPSILON presented together not accepted together");
    end
    expect_register(ADDRESS_EPSILON, 32'h00000321, "EPSILON after the same-cycle write");

    // Address before data, data before address
    @(negedge axil_clk);
    s_axil_awaddr  = ADDRESS_CTRL;
    s_axil_awvalid = 1'b1;
    repeat (3) begin
      @(negedge axil_clk);
      if (s_axil_awready || s_axil_wready) begin
        fail("write accepted before WVALID");
      end
    end
    s_axil_wdata  = 32'h00000003;
    s_axil_wstrb  = 4'hF;
    s_axil_wvalid = 1'b1;
    wait_write_ready();
    expect_register(ADDRESS_CTRL, 32'h00000003, "CTRL written address first");
    @(negedge axil_clk);
    s_axil_wdata  = 32'h0000000C;
    s_axil_wstrb  = 4'hF;
    s_axil_wvalid = 1'b1;
    repeat (3) begin
      @(negedge axil_clk);
      if (s_axil_awready || s_axil_wready) begin
        fail("write accepted before AWVALID");
      end
    end
    s_axil_awaddr  = ADDRESS_CTRL;
    s_axil_awvalid = 1'b1;
    wait_write_ready();
    expect_register(ADDRESS_CTRL, 32'h0000000C, "CTRL written data first");

    // BREADY held low: the response holds and no second write is accepted
    @(negedge axil_clk);
    s_axil_bready  = 1'b0;
    s_axil_awaddr  = ADDRESS_CTRL;
    s_axil_wdata   = 32'h00000006;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    wait_write_ready();
    s_axil_wdata   = 32'h00000009;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    repeat (6) begin
      if (!s_axil_bvalid || s_axil_bresp != OKAY) begin
        fail("BVALID or BRESP not held while BREADY is low");
      end
      @(negedge axil_clk);
    end
    s_axil_bready = 1'b1;
    @(negedge axil_clk);
    wait_write_ready();
    expect_register(ADDRESS_CTRL, 32'h00000009, "CTRL after the write held behind BVALID");

    // RREADY held low: the data hold and no second read is accepted
    @(negedge axil_clk);
    s_axil_rready  = 1'b0;
    s_axil_araddr  = ADDRESS_CTRL;
    s_axil_arvalid = 1'b1;
    wait_read_ready();
    s_axil_araddr  = ADDRESS_EPSILON;
    s_axil_arvalid = 1'b1;
    repeat (6) begin
      if (!s_axil_rvalid || s_axil_rresp != OKAY || s_axil_rdata != 32'h00000009) begin
        fail($sformatf("read of CTRL not held while RREADY is low (0x%08h)", s_axil_rdata));
      end
      @(negedge axil_clk);
    end
    s_axil_rready = 1'b1;
    @(negedge axil_clk);
    wait_read_ready();
    if (!s_axil_rvalid || s_axil_rdata != 32'h00000321) begin
      fail($sformatf("EPSILON read held behind RVALID gave 0x%08h", s_axil_rdata));
    end

    // BUSY over a frame, and STATUS read in the cycle of its clear
    program_case(narrow);
    frame_index = frame_total;
    fork
      begin
        send_frame(narrow, LINE_BLANKING, 1'b1, frame);
        frame_blanking(narrow, LINE_BLANKING);
      end
      begin
        wait (driver_frame == frame_index && driver_row >= 1);
        read_check(ADDRESS_STATUS, STATUS_BUSY, ALL_BITS, OKAY, "STATUS BUSY during a frame");
        write_check(ADDRESS_STATUS, STATUS_BUSY, 4'hF, OKAY);
        read_check(ADDRESS_STATUS, STATUS_BUSY, ALL_BITS, OKAY, "STATUS BUSY after a write to it");
        wait (driver_row >= case_height[narrow] - 1);
        wait_clock(last_sample + 3 * (case_pairs(narrow) + LINE_BLANKING));
        read_check(ADDRESS_STATUS, STATUS_BUSY, ALL_BITS, OKAY, "STATUS BUSY during the flush rows");
      end
    join
    wait_frames_done(clock_count + 1000);
    wait_clock(clock_count + 16);
    check_frame_registers("after one frame");
    send_line(-1, narrow, 0, case_pairs(narrow), 1'b0, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(1);
    wait_clock(error_clock + 16);
    expect_register(ADDRESS_STATUS, STATUS_MARKER, "STATUS after a line with no frame open");
    fork
      write_check(ADDRESS_STATUS, STATUS_MARKER, 4'hF, OKAY);
      read_check(ADDRESS_STATUS, STATUS_MARKER, ALL_BITS, OKAY, "STATUS read with its clear in the same cycle");
    join
    if (write_accept_clock != read_accept_clock) begin
      fail("read and clear of STATUS presented together not accepted together");
    end
    expect_register(ADDRESS_STATUS, 0, "STATUS after the same-cycle clear");
    pixel_idle_until(error_clock + 7 * (case_pairs(narrow) + LINE_BLANKING));
    send_frame(narrow, LINE_BLANKING, 1'b1, frame);
    frame_blanking(narrow, LINE_BLANKING);
    wait_frames_done(clock_count + 1000);
    check_frame_registers("after two frames");
  endtask

  task automatic test_core_reset();
    int          warm;
    int          big;
    int          frame_index;
    int          after;
    int          frame;
    int          error_clock;
    int          reset_clock;
    int          sof_clock;
    int          period;
    logic [31:0] data;
    logic [1:0]  response;
    load_case("small_ph0", warm);
    load_case("medium", big);
    load_case("small_ph5", after);
    period = case_pairs(warm) + LINE_BLANKING;
    reset_both();

    // A frame count and a sticky bit for the reset to clear
    program_case(warm);
    send_frame(warm, LINE_BLANKING, 1'b1, frame);
    frame_blanking(warm, LINE_BLANKING);
    send_line(-1, warm, 0, case_pairs(warm), 1'b0, 1'b0, FAULT_FIRST, 0, error_clock);
    pixel_idle(1);
    pixel_idle_until(error_clock + 7 * period);
    wait_frames_done(clock_count + 1000);
    expect_register(ADDRESS_STATUS, STATUS_MARKER, "STATUS before the core reset");
    expect_register(ADDRESS_FRAME_COUNT, 1, "FRAME_COUNT before the core reset");

    // rst_n alone in the middle of a frame, with STATUS and FRAME_COUNT read
    program_case(big);
    reset_clock = 1 << 30;
    frame_index = frame_total;
    fork
      begin
        send_frame(big, LINE_BLANKING, 1'b1, frame);
        frame_blanking(big, LINE_BLANKING);
      end
      begin
        wait (driver_frame == frame_index && driver_row >= 12);
        wait_clock(clock_count + 40);
        rst_n = 1'b0;
        reset_clock = clock_count;
        repeat (24) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (driver_frame == frame_index && driver_row >= 10);
        while (driver_row < 16) begin
          axil_read(ADDRESS_STATUS, data, response);
          if (read_accept_clock < reset_clock && (data & ~STATUS_BUSY) != STATUS_MARKER) begin
            fail($sformatf("STATUS 0x%08h before the core reset", data));
          end
          if (read_accept_clock >= reset_clock + 8 && data != 0) begin
            fail($sformatf("STATUS 0x%08h in or after the core reset", data));
          end
          axil_read(ADDRESS_FRAME_COUNT, data, response);
          if (read_accept_clock < reset_clock && data != 1) begin
            fail($sformatf("FRAME_COUNT %0d before the core reset", data));
          end
          if (read_accept_clock >= reset_clock + 8 && data != 0) begin
            fail($sformatf("FRAME_COUNT %0d in or after the core reset", data));
          end
          axil_read(ADDRESS_EPSILON, data, response);
          if (data != case_epsilon[big]) begin
            fail($sformatf("EPSILON 0x%08h changed by the core reset", data));
          end
        end
      end
    join
    expect_register(ADDRESS_CTRL, case_ctrl(big), "CTRL after the core reset");
    check_frame_registers("after the frame cut by the core reset");

    // Next legal frame
    program_case(after);
    send_frame(after, LINE_BLANKING, 1'b1, frame);
    frame_blanking(after, LINE_BLANKING);
    wait_frames_done(clock_count + 1000);
    check_frame_registers("after the frame that follows the core reset");

    // A pix_sof in the first clock after the release, sampled by the second
    // and by the first rising edge after it, is ignored with its frame
    for (int edge_index = 2; edge_index >= 1; edge_index--) begin
      sof_clock = clock_count + 40;
      fork
        begin
          pixel_idle_until(sof_clock);
          send_frame(warm, LINE_BLANKING, 1'b0, frame);
          frame_blanking(warm, LINE_BLANKING);
        end
        begin
          wait_clock(sof_clock - 20);
          rst_n = 1'b0;
          wait_clock(sof_clock + 1 - edge_index);
          rst_n = 1'b1;
        end
      join
      check_frame_registers("after the frame that started with the core reset release");
      send_frame(after, LINE_BLANKING, 1'b1, frame);
      frame_blanking(after, LINE_BLANKING);
      wait_frames_done(clock_count + 1000);
      check_frame_registers("after the frame that follows the ignored frame");
    end
  endtask

  task automatic test_axil_reset();
    int first;
    int second;
    int frame;
    int frame_index;
    int sof_clock;
    int release_clock;
    load_case("eps_max", first);
    load_case("small_ph5", second);
    reset_both();

    // axil_rst_n alone in mid-traffic, with a read at the release
    program_case(first);
    frame_index = frame_total;
    fork
      begin
        send_frame(first, LINE_BLANKING, 1'b1, frame);
        frame_blanking(first, LINE_BLANKING);
      end
      begin
        wait (driver_frame == frame_index && driver_row >= case_height[first] / 2);
        register_reset_pulse(clock_count + 40, 1'b0, ADDRESS_CTRL, 0, 0);
        expect_register(ADDRESS_EPSILON, EPSILON_RESET, "EPSILON after axil_rst_n");
        expect_register(ADDRESS_CTRL, 0, "CTRL after axil_rst_n");
      end
    join
    wait_frames_done(clock_count + 1000);

    // axil_rst_n around a pix_sof: the frame runs on the copy of the frame
    // before, and a write presented at the release lands.
    sof_clock = clock_count + 40;
    release_clock = sof_clock + 20;
    fork
      begin
        pixel_idle_until(sof_clock);
        send_frame(first, LINE_BLANKING, 1'b1, frame);
        frame_blanking(first, LINE_BLANKING);
      end
      begin
        wait_clock(sof_clock - 20);
        register_reset_pulse(release_clock, 1'b1, ADDRESS_CTRL, case_ctrl(second), 0);
        write_check(ADDRESS_EPSILON, case_epsilon[second], 4'hF, OKAY);
        expect_register(ADDRESS_CTRL, case_ctrl(second), "CTRL written at axil_rst_n release");
        expect_register(ADDRESS_EPSILON, case_epsilon[second], "EPSILON after axil_rst_n release");
      end
    join
    wait_frames_done(clock_count + 1000);

    // A frame on the values written after the release
    send_frame(second, LINE_BLANKING, 1'b1, frame);
    frame_blanking(second, LINE_BLANKING);
    wait_frames_done(clock_count + 1000);
    check_frame_registers("after the register resets");
  endtask

  // Both resets low from the start; axil_rst_n is released alone
  task automatic test_axil_first();
    int          first;
    int          frame;
    int          edges;
    int          waited;
    load_case("small_ph5", first);
    repeat (RESET_CLOCKS) @(negedge clk);
    edges = aclk_edges;
    repeat (40) @(negedge clk);
    if (aclk_edges != edges) begin
      fail("axil_clk runs while both resets are low");
    end

    // A read presented with the release waits out the register reset
    axil_rst_n = 1'b1;
    s_axil_araddr  = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    edges = aclk_edges;
    waited = 0;
    while (!s_axil_arready && waited < 200) begin
      @(negedge clk);
      waited = waited + 1;
      if (s_axil_arready && aclk_edges - edges < 4) begin
        fail($sformatf("read accepted at aclk edge %0d after axil_rst_n release", aclk_edges - edges + 1));
      end
    end
    if (aclk_edges == edges) begin
      fail("axil_clk does not start after axil_rst_n release with rst_n low");
      report_and_finish();
    end
    wait_read_ready();
    if (!s_axil_rvalid || s_axil_rdata != ID_VALUE || s_axil_rresp != OKAY) begin
      fail($sformatf("ID read presented with axil_rst_n release gave 0x%08h", s_axil_rdata));
    end
    edges = aclk_edges;
    repeat (40) @(negedge clk);
    if (aclk_edges - edges != 20) begin
      fail($sformatf("axil_clk made %0d rising edges in 40 clk cycles", aclk_edges - edges));
    end

    // Configuration with the core in reset
    program_case(first);
    expect_register(ADDRESS_STATUS, 0, "STATUS with rst_n low");
    expect_register(ADDRESS_FRAME_COUNT, 0, "FRAME_COUNT with rst_n low");

    // Release the core and run a frame on that configuration
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CORE_START_CLOCKS) @(negedge clk);
    send_frame(first, LINE_BLANKING, 1'b1, frame);
    frame_blanking(first, LINE_BLANKING);
    wait_frames_done(clock_count + 1000);
    check_frame_registers("after the frame configured before rst_n release");

    // Both resets fall together while a read response waits for RREADY, so
    // aclk stops with the register file's delayed reset still released.
    // After axil_rst_n alone is released no RVALID may appear, since no
    // read is presented.
    repeat (2) @(negedge axil_clk);
    s_axil_rready  = 1'b0;
    s_axil_araddr  = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    wait_read_ready();
    wait (s_axil_rvalid);
    @(negedge clk);
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    repeat (40) @(negedge clk);
    axil_rst_n = 1'b1;
    repeat (40) @(negedge clk);
    if (s_axil_rvalid) begin
      fail("RVALID after axil_rst_n release with no read presented");
    end
    s_axil_rready = 1'b1;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic void report_and_finish();
    real rate;
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    // Output pixels of full-width lines over the time from each line's first
    // to its last output pair, counted as (last - first + 1) clocks per line
    if (line_clocks > 0) begin
      rate = line_pixels * 1000.0 / (line_clocks * period_ns);
      $display("FIGURE mpixel_per_s %0.2f", rate);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload":     begin watchdog_clocks = 120000; test_workload();     end
      "phases":       begin watchdog_clocks = 60000;  test_phases();       end
      "numerics":     begin watchdog_clocks = 60000;  test_numerics();     end
      "bypass":       begin watchdog_clocks = 60000;  test_bypass();       end
      "sizes":        begin watchdog_clocks = 60000;  test_sizes();        end
      "errors":       begin watchdog_clocks = 250000; test_errors();       end
      "status_clear": begin watchdog_clocks = 120000; test_status_clear(); end
      "regs":         begin watchdog_clocks = 40000;  test_regs();         end
      "core_reset":   begin watchdog_clocks = 60000;  test_core_reset();   end
      "axil_reset":   begin watchdog_clocks = 40000;  test_axil_reset();   end
      "axil_first":   begin watchdog_clocks = 20000;  test_axil_first();   end
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_frames_done(clock_count + 1000);
    if (frame_total == 0 && test_name != "") begin
      fail("no frame was checked");
    end
    report_and_finish();
  end

endmodule
