// ===========================================================================
// solver_tb.sv : solver lane testbench against model vectors
// ===========================================================================

module solver_tb;

  import rmsc_pkg::*;

  parameter int    DIV_QBITS   = 3;
  parameter string VECTOR_FILE = "tests/unit/solver_vectors.hex";

  localparam int    CONTEXT_BITS = 16;
  localparam int    LANES        = 2;
  localparam int    RESET_CYCLE  = 40;
  localparam int    BUBBLE_RATE  = 4;
  localparam time   HALF_PERIOD  = 5ns;

  typedef struct {
    logic [15:0] sum_white;
    logic [15:0] sum_color;
    logic [29:0] sum_white_white;
    logic [29:0] sum_white_color;
    logic [15:0] epsilon;
    logic [9:0]  gain;
    logic [10:0] offset;
  } vector_t;

  typedef struct {
    int unsigned index;
    longint      cycle;
  } issue_t;

  // ==========================================================================
  // Clock, reset and lanes
  // ==========================================================================

  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk   = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                    in_valid        [LANES];
  logic [CONTEXT_BITS-1:0] in_context      [LANES];
  logic [15:0]             sum_white       [LANES];
  logic [15:0]             sum_color       [LANES];
  logic [29:0]             sum_white_white [LANES];
  logic [29:0]             sum_white_color [LANES];
  logic [15:0]             epsilon         [LANES];
  logic                    out_valid       [LANES];
  logic [CONTEXT_BITS-1:0] out_context     [LANES];
  logic [9:0]              gain            [LANES];
  logic [10:0]             offset          [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rmsc_solver #(
      .DIV_QBITS    (DIV_QBITS),
      .WINDOW_QUADS (4 << lane),
      .CONTEXT_BITS (CONTEXT_BITS)
    ) u_solver (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (in_valid[lane]),
      .in_context      (in_context[lane]),
      .sum_white       (sum_white[lane]),
      .sum_color       (sum_color[lane]),
      .sum_white_white (sum_white_white[lane]),
      .sum_white_color (sum_white_color[lane]),
      .epsilon         (epsilon[lane]),
      .out_valid       (out_valid[lane]),
      .out_context     (out_context[lane]),
      .gain            (gain[lane]),
      .offset          (offset[lane])
    );
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  vector_t vectors [LANES][$];

  task automatic load_vectors();
    int          file;
    string       line;
    int unsigned window_quads;
    vector_t     entry;
    int          fields;

    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      $display("cannot open %s", VECTOR_FILE);
      $display("0 passed, 1 failed");
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", window_quads, entry.sum_white, entry.sum_color,
                       entry.sum_white_white, entry.sum_white_color, entry.epsilon, entry.gain, entry.offset);
      if (fields == 8 && window_quads == 4) begin
        vectors[0].push_back(entry);
      end else if (fields == 8 && window_quads == 8) begin
        vectors[1].push_back(entry);
      end
    end
    $fclose(file);
    if (vectors[0].size() == 0 || vectors[1].size() == 0) begin
      $display("no vectors for one window size in %s", VECTOR_FILE);
      $display("0 passed, 1 failed");
      $finish;
    end
  endtask

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  // Inputs and outputs are both handled at the falling edge, so a vector
  // driven in cycle n must be seen at the outputs in cycle n + SOLVER_LATENCY.
  int unsigned passed = 0;
  int unsigned failed = 0;
  int unsigned next_vector [LANES];
  issue_t      in_flight   [LANES][$];
  logic        streaming = 1'b0;
  logic        bubbles   = 1'b0;

  function automatic void fail(int lane, string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL lane N=%0d cycle %0d: %s", 4 << lane, cycle, message);
    end
  endfunction

  task automatic check_outputs(int lane);
    issue_t  issue;
    vector_t expected;

    if (!out_valid[lane]) begin
      if (in_flight[lane].size() != 0 && in_flight[lane][0].cycle + longint'(SOLVER_LATENCY) <= cycle) begin
        fail(lane, "output missing");
        void'(in_flight[lane].pop_front());
      end
      return;
    end
    if (in_flight[lane].size() == 0) begin
      fail(lane, "output without input");
      return;
    end
    issue = in_flight[lane].pop_front();
    expected = vectors[lane][issue.index];
    if (cycle - issue.cycle != longint'(SOLVER_LATENCY)) begin
      fail(lane, $sformatf("vector %0d latency %0d", issue.index, cycle - issue.cycle));
    end else if (out_context[lane] != CONTEXT_BITS'(issue.index)) begin
      fail(lane, $sformatf("vector %0d context %h", issue.index, out_context[lane]));
    end else if (gain[lane] != expected.gain || offset[lane] != expected.offset) begin
      fail(lane, $sformatf("vector %0d gain %h offset %h, expected %h %h", issue.index,
                           gain[lane], offset[lane], expected.gain, expected.offset));
    end else begin
      passed++;
    end
  endtask

  task automatic drive_inputs(int lane);
    vector_t entry;
    logic    send;

    send = streaming && next_vector[lane] < vectors[lane].size();
    if (bubbles && $urandom_range(BUBBLE_RATE - 1) == 0) begin
      send = 1'b0;
    end
    in_valid[lane] = send;
    if (!send) begin
      return;
    end
    entry = vectors[lane][next_vector[lane]];
    in_context[lane]      = CONTEXT_BITS'(next_vector[lane]);
    sum_white[lane]       = entry.sum_white;
    sum_color[lane]       = entry.sum_color;
    sum_white_white[lane] = entry.sum_white_white;
    sum_white_color[lane] = entry.sum_white_color;
    epsilon[lane]         = entry.epsilon;
    in_flight[lane].push_back('{index: next_vector[lane], cycle: cycle});
    next_vector[lane]++;
  endtask

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_outputs(lane);
      drive_inputs(lane);
    end
  end

  // Reset in mid-traffic
  // The reset is asserted between clock edges, so valid must fall at once,
  // and the vectors still in the pipeline are dropped.
  task automatic reset_in_traffic();
    #(HALF_PERIOD / 2);
    streaming = 1'b0;
    rst_n = 1'b0;
    #1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane]) begin
        fail(lane, "valid high in reset");
      end
      in_flight[lane].delete();
    end
  endtask

  function automatic logic lanes_done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_vector[lane] < vectors[lane].size() || in_flight[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    load_vectors();
    for (int lane = 0; lane < LANES; lane++) begin
      in_valid[lane]    = 1'b0;
      next_vector[lane] = 0;
    end

    // Back-to-back stream
    repeat (3) @(posedge clk);
    #(HALF_PERIOD / 2);
    rst_n = 1'b1;
    streaming = 1'b1;
    while (!lanes_done()) @(posedge clk);

    // Stream with bubbles, then a reset in mid-traffic
    for (int lane = 0; lane < LANES; lane++) begin
      next_vector[lane] = 0;
    end
    bubbles = 1'b1;
    repeat (RESET_CYCLE) @(posedge clk);
    reset_in_traffic();
    repeat (2) @(posedge clk);

    // Resume in the first cycle after the release
    #(HALF_PERIOD / 2);
    rst_n = 1'b1;
    streaming = 1'b1;
    while (!lanes_done()) @(posedge clk);
    repeat (SOLVER_LATENCY + 2) @(posedge clk);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
