// ===========================================================================
// rmsc_qstat.sv : quad sums, products and window sums per colour
// ===========================================================================

module rmsc_qstat
  import rmsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_enable,

  // Column slots
  input  logic                       slot_valid,
  input  logic [COLUMN_BITS-1:0]     slot_column,
  input  logic                       slot_first,
  input  logic                       slot_pair,
  input  logic                       row_stats,
  input  logic                       row_corner_first,
  input  logic                       row_corner_early,
  input  logic                       row_corner_late,
  input  logic                       row_corner_last,
  input  logic                       row_corner_odd,
  input  logic                       row_qmean_read,
  input  logic                       row_qmean_write,
  input  logic [2:0]                 row_phase,

  // Rows r .. r-5 from the line buffer
  input  logic [5:0][23:0]           row_pairs,

  // Quad mean memory
  output logic                       qmean_read_enable,
  output logic                       qmean_write_enable,
  output logic [8:0]                 qmean_address,
  output logic [QMEAN_WORD_BITS-1:0] qmean_write_data,
  input  logic [QMEAN_WORD_BITS-1:0] qmean_read_data,

  // Solver lanes
  output logic                       solver_clock_enable,
  output logic                       solver_valid,
  output logic                       solver_context,
  output logic [15:0]                red_sum_white,
  output logic [15:0]                red_sum_colour,
  output logic [29:0]                red_sum_white_white,
  output logic [29:0]                red_sum_white_colour,
  output logic [15:0]                green_sum_white,
  output logic [15:0]                green_sum_colour,
  output logic [29:0]                green_sum_white_white,
  output logic [29:0]                green_sum_white_colour,
  output logic [15:0]                blue_sum_white,
  output logic [15:0]                blue_sum_colour,
  output logic [29:0]                blue_sum_white_white,
  output logic [29:0]                blue_sum_white_colour
);

  localparam int QUAD_BITS    = QUAD_SUM_BITS;
  localparam int PRODUCT_BITS = 2 * QUAD_BITS;

  // Slot flags carried with the data
  localparam int FLAG_PAIR          = 0;
  localparam int FLAG_FIRST         = 1;
  localparam int FLAG_LEFT          = 2;
  localparam int FLAG_ODD           = 3;
  localparam int FLAG_CORNER_FIRST  = 4;
  localparam int FLAG_CORNER_EARLY  = 5;
  localparam int FLAG_CORNER_LATE   = 6;
  localparam int FLAG_CORNER_LAST   = 7;
  localparam int FLAG_CORNER_ODD    = 8;
  localparam int FLAG_PHASE_WHITE   = 9;
  localparam int FLAG_SWAP_ROWS     = 10;
  localparam int FLAG_RED_COLUMN    = 11;
  localparam int FLAG_BITS          = 12;

  // Pipeline stages, numbered by clocks after the slot
  localparam int STAGE_INPUT   = 3;
  localparam int STAGE_QUAD    = 4;
  localparam int STAGE_COLUMN  = 6;
  localparam int STAGE_PAIRED  = 7;
  localparam int STAGE_CORNER  = 8;

  // Quad white and colour sums, white phase 0 or 1
  function automatic logic [2*QUAD_BITS-1:0] quad_sums(input logic [23:0] top, input logic [23:0] bottom, input logic white_phase);
    logic [QUAD_BITS-1:0] white;
    logic [QUAD_BITS-1:0] colour;
    if (white_phase) begin
      white  = QUAD_BITS'(top[23:12]) + QUAD_BITS'(bottom[11:0]);
      colour = QUAD_BITS'(top[11:0]) + QUAD_BITS'(bottom[23:12]);
    end else begin
      white  = QUAD_BITS'(top[11:0]) + QUAD_BITS'(bottom[23:12]);
      colour = QUAD_BITS'(top[23:12]) + QUAD_BITS'(bottom[11:0]);
    end
    return {colour, white};
  endfunction

  // ==========================================================================
  // Slot pipeline and clock gates
  // ==========================================================================

  logic                 stage_valid [2:STAGE_CORNER];
  logic [FLAG_BITS-1:0] stage_flags [2:STAGE_CORNER];
  logic                 input_valid;
  logic [FLAG_BITS-1:0] input_flags;
  logic                 pipeline_enable;
  logic                 pipeline_clock;

  always_comb begin
    input_valid                    = slot_valid & row_stats;
    input_flags                    = '0;
    input_flags[FLAG_PAIR]         = slot_pair;
    input_flags[FLAG_FIRST]        = slot_first;
    input_flags[FLAG_LEFT]         = slot_column < COLUMN_BITS'(2);
    input_flags[FLAG_ODD]          = slot_column[0];
    input_flags[FLAG_CORNER_FIRST] = row_corner_first;
    input_flags[FLAG_CORNER_EARLY] = row_corner_early;
    input_flags[FLAG_CORNER_LATE]  = row_corner_late;
    input_flags[FLAG_CORNER_LAST]  = row_corner_last;
    input_flags[FLAG_CORNER_ODD]   = row_corner_odd;
    input_flags[FLAG_PHASE_WHITE]  = row_phase[0];
    input_flags[FLAG_SWAP_ROWS]    = row_corner_odd ^ row_phase[2];
    input_flags[FLAG_RED_COLUMN]   = slot_column[0] == row_phase[1];

    pipeline_enable = input_valid;
    for (int stage = 2; stage <= STAGE_CORNER; stage++) begin
      pipeline_enable = pipeline_enable | stage_valid[stage];
    end
  end

  rmsc_cg u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clock)
  );

  // The corner stage holds corner j-1 of slot j, so slot 0 gives none
  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 2; stage <= STAGE_CORNER; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= input_valid;
      for (int stage = 3; stage < STAGE_CORNER; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      stage_valid[STAGE_CORNER] <= stage_valid[STAGE_PAIRED] & !stage_flags[STAGE_PAIRED][FLAG_FIRST];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_flags[2] <= input_flags;
    for (int stage = 3; stage <= STAGE_CORNER; stage++) begin
      stage_flags[stage] <= stage_flags[stage-1];
    end
  end

  // ==========================================================================
  // Quad mean memory
  // ==========================================================================

  // Word k of quad row c-2 is read in the slot of pair 2k. Quad row c-1
  // replaces it three clocks later, in the slot of pair 2k+3, from the quad
  // register of column 2k and the quad sums of column 2k+1. Quad row c-1
  // sits in quad register 1, or 0 when the rows are swapped.
  logic                       qmean_capture_enable;
  logic                       qmean_capture_clock;
  logic [QMEAN_WORD_BITS-1:0] qmean_capture;
  logic [8:0]                 slot_word;
  logic [2*QUAD_BITS-1:0]     quad_oldest;
  logic [QUAD_BITS-1:0]       quad_white  [4];
  logic [QUAD_BITS-1:0]       quad_colour [4];
  logic [1:0]                 stored_row;

  always_comb begin
    stored_row         = stage_flags[STAGE_QUAD][FLAG_SWAP_ROWS] ? 2'd0 : 2'd1;
    slot_word          = slot_column[COLUMN_BITS-1:1];
    qmean_read_enable  = slot_valid & row_stats & row_qmean_read & slot_pair & !slot_column[0];
    qmean_write_enable = slot_valid & row_stats & row_qmean_write & slot_column[0] & (slot_column != COLUMN_BITS'(1));
    qmean_address      = slot_column[0] ? slot_word - 1'b1 : slot_word;
    qmean_write_data   = {quad_oldest, quad_colour[stored_row], quad_white[stored_row]};
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      qmean_capture_enable <= 1'b0;
    end else begin
      qmean_capture_enable <= qmean_read_enable;
    end
  end

  rmsc_cg u_qmean_gate (
    .clk         (clk),
    .enable      (qmean_capture_enable),
    .test_enable (test_enable),
    .gated_clk   (qmean_capture_clock)
  );

  always_ff @(posedge qmean_capture_clock) begin
    qmean_capture <= qmean_read_data;
  end

  // ==========================================================================
  // Quad sums of the four window rows
  // ==========================================================================

  // Window rows c-2 .. c+1, index 0 .. 3. Quad row c+1 is raw rows r-1 and
  // r, row c is r-3 and r-2, row c-1 is r-5 and r-4, row c-2 is the stored
  // quad mean row. The edge rule picks among them at the top and bottom.
  //
  // Window rows c-2 and c have the parity of corner row c. They hold red
  // and green quads when c plus the phase row bit is even, so the pairs of
  // rows swap otherwise, and quad rows 0 and 2 always hold the red rows.
  logic [FLAG_BITS-1:0]   input_stage;
  logic [2*QUAD_BITS-1:0] quad_recent;
  logic [2*QUAD_BITS-1:0] quad_middle;
  logic [2*QUAD_BITS-1:0] quad_stored;
  logic [2*QUAD_BITS-1:0] window_next [4];
  logic [2*QUAD_BITS-1:0] colour_next [4];

  always_comb begin
    input_stage    = stage_flags[STAGE_INPUT];
    quad_recent    = quad_sums(row_pairs[1], row_pairs[0], input_stage[FLAG_PHASE_WHITE]);
    quad_middle    = quad_sums(row_pairs[3], row_pairs[2], input_stage[FLAG_PHASE_WHITE]);
    quad_oldest    = quad_sums(row_pairs[5], row_pairs[4], input_stage[FLAG_PHASE_WHITE]);
    quad_stored    = input_stage[FLAG_ODD] ? qmean_capture[51:26] : qmean_capture[25:0];
    window_next[0] = input_stage[FLAG_CORNER_EARLY] ? quad_middle : quad_stored;
    window_next[1] = input_stage[FLAG_CORNER_FIRST] ? quad_recent : quad_oldest;
    window_next[2] = input_stage[FLAG_CORNER_LAST] ? quad_stored : quad_middle;
    window_next[3] = input_stage[FLAG_CORNER_LATE] ? quad_oldest : quad_recent;
    for (int row = 0; row < 4; row++) begin
      colour_next[row] = input_stage[FLAG_SWAP_ROWS] ? window_next[row ^ 1] : window_next[row];
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int row = 0; row < 4; row++) begin
      quad_white[row]  <= colour_next[row][QUAD_BITS-1:0];
      quad_colour[row] <= colour_next[row][2*QUAD_BITS-1:QUAD_BITS];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [QUAD_BITS-1:0]    product_white        [4];
  logic [QUAD_BITS-1:0]    product_colour       [4];
  logic [PRODUCT_BITS-1:0] product_white_white  [4];
  logic [PRODUCT_BITS-1:0] product_white_colour [4];

  always_ff @(posedge pipeline_clock) begin
    for (int row = 0; row < 4; row++) begin
      product_white[row]        <= quad_white[row];
      product_colour[row]       <= quad_colour[row];
      product_white_white[row]  <= quad_white[row] * quad_white[row];
      product_white_colour[row] <= quad_white[row] * quad_colour[row];
    end
  end

  // ==========================================================================
  // Column sums per row parity
  // ==========================================================================

  // Class 0 holds the red and green rows, class 1 the green and blue rows
  localparam int COLUMN_SUM_BITS     = QUAD_BITS + 1;
  localparam int COLUMN_PRODUCT_BITS = PRODUCT_BITS + 1;

  logic [COLUMN_SUM_BITS-1:0]     column_white        [2];
  logic [COLUMN_SUM_BITS-1:0]     column_colour       [2];
  logic [COLUMN_PRODUCT_BITS-1:0] column_white_white  [2];
  logic [COLUMN_PRODUCT_BITS-1:0] column_white_colour [2];

  always_ff @(posedge pipeline_clock) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      column_white[class_index]        <= COLUMN_SUM_BITS'(product_white[class_index]) + COLUMN_SUM_BITS'(product_white[class_index+2]);
      column_colour[class_index]       <= COLUMN_SUM_BITS'(product_colour[class_index]) + COLUMN_SUM_BITS'(product_colour[class_index+2]);
      column_white_white[class_index]  <= COLUMN_PRODUCT_BITS'(product_white_white[class_index]) + COLUMN_PRODUCT_BITS'(product_white_white[class_index+2]);
      column_white_colour[class_index] <= COLUMN_PRODUCT_BITS'(product_white_colour[class_index]) + COLUMN_PRODUCT_BITS'(product_white_colour[class_index+2]);
    end
  end

  // ==========================================================================
  // Column pairs
  // ==========================================================================

  // Pair j adds columns j and j-2, so corner j-1 takes pairs j-1 and j.
  // The edge rule maps columns -2, -1 to 0, 1 and P, P+1 to P-2, P-1, so
  // pairs 0 and 1 double the current column and pairs P and P+1 double
  // the column two back. Each pair is kept by its column colour, red and
  // green or green and blue, so the two latest pairs are always one of
  // each.
  localparam int PAIR_SUM_BITS     = COLUMN_SUM_BITS + 1;
  localparam int PAIR_PRODUCT_BITS = COLUMN_PRODUCT_BITS + 1;

  logic [COLUMN_SUM_BITS-1:0]     previous_white        [2][2];
  logic [COLUMN_SUM_BITS-1:0]     previous_colour       [2][2];
  logic [COLUMN_PRODUCT_BITS-1:0] previous_white_white  [2][2];
  logic [COLUMN_PRODUCT_BITS-1:0] previous_white_colour [2][2];
  logic [PAIR_SUM_BITS-1:0]       pair_white            [2];
  logic [PAIR_SUM_BITS-1:0]       pair_colour           [2];
  logic [PAIR_PRODUCT_BITS-1:0]   pair_white_white      [2];
  logic [PAIR_PRODUCT_BITS-1:0]   pair_white_colour     [2];
  logic [PAIR_SUM_BITS-1:0]       red_white             [2];
  logic [PAIR_SUM_BITS-1:0]       red_colour            [2];
  logic [PAIR_PRODUCT_BITS-1:0]   red_white_white       [2];
  logic [PAIR_PRODUCT_BITS-1:0]   red_white_colour      [2];
  logic [PAIR_SUM_BITS-1:0]       blue_white            [2];
  logic [PAIR_SUM_BITS-1:0]       blue_colour           [2];
  logic [PAIR_PRODUCT_BITS-1:0]   blue_white_white      [2];
  logic [PAIR_PRODUCT_BITS-1:0]   blue_white_colour     [2];
  logic                           border_right;
  logic                           border_left;
  logic                           red_column;

  // Index [class][0] is column j-1, [class][1] column j-2
  always_ff @(posedge pipeline_clock) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      previous_white[class_index][0]        <= column_white[class_index];
      previous_colour[class_index][0]       <= column_colour[class_index];
      previous_white_white[class_index][0]  <= column_white_white[class_index];
      previous_white_colour[class_index][0] <= column_white_colour[class_index];
      previous_white[class_index][1]        <= previous_white[class_index][0];
      previous_colour[class_index][1]       <= previous_colour[class_index][0];
      previous_white_white[class_index][1]  <= previous_white_white[class_index][0];
      previous_white_colour[class_index][1] <= previous_white_colour[class_index][0];
    end
  end

  assign border_right = !stage_flags[STAGE_COLUMN][FLAG_PAIR];
  assign border_left  = stage_flags[STAGE_COLUMN][FLAG_LEFT];
  assign red_column   = stage_flags[STAGE_COLUMN][FLAG_RED_COLUMN];

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      pair_white[class_index]        = PAIR_SUM_BITS'(border_right ? previous_white[class_index][1] : column_white[class_index])
                                     + PAIR_SUM_BITS'(border_left ? column_white[class_index] : previous_white[class_index][1]);
      pair_colour[class_index]       = PAIR_SUM_BITS'(border_right ? previous_colour[class_index][1] : column_colour[class_index])
                                     + PAIR_SUM_BITS'(border_left ? column_colour[class_index] : previous_colour[class_index][1]);
      pair_white_white[class_index]  = PAIR_PRODUCT_BITS'(border_right ? previous_white_white[class_index][1] : column_white_white[class_index])
                                     + PAIR_PRODUCT_BITS'(border_left ? column_white_white[class_index] : previous_white_white[class_index][1]);
      pair_white_colour[class_index] = PAIR_PRODUCT_BITS'(border_right ? previous_white_colour[class_index][1] : column_white_colour[class_index])
                                     + PAIR_PRODUCT_BITS'(border_left ? column_white_colour[class_index] : previous_white_colour[class_index][1]);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (red_column) begin
        red_white[class_index]        <= pair_white[class_index];
        red_colour[class_index]       <= pair_colour[class_index];
        red_white_white[class_index]  <= pair_white_white[class_index];
        red_white_colour[class_index] <= pair_white_colour[class_index];
      end else begin
        blue_white[class_index]        <= pair_white[class_index];
        blue_colour[class_index]       <= pair_colour[class_index];
        blue_white_white[class_index]  <= pair_white_white[class_index];
        blue_white_colour[class_index] <= pair_white_colour[class_index];
      end
    end
  end

  // ==========================================================================
  // Colour sums of the corner
  // ==========================================================================

  // Red is red rows in red columns, blue the opposite, green the other two
  always_ff @(posedge pipeline_clock) begin
    red_sum_white          <= 16'(red_white[0]);
    red_sum_colour         <= 16'(red_colour[0]);
    red_sum_white_white    <= 30'(red_white_white[0]);
    red_sum_white_colour   <= 30'(red_white_colour[0]);
    blue_sum_white         <= 16'(blue_white[1]);
    blue_sum_colour        <= 16'(blue_colour[1]);
    blue_sum_white_white   <= 30'(blue_white_white[1]);
    blue_sum_white_colour  <= 30'(blue_white_colour[1]);
    green_sum_white        <= 16'(blue_white[0]) + 16'(red_white[1]);
    green_sum_colour       <= 16'(blue_colour[0]) + 16'(red_colour[1]);
    green_sum_white_white  <= 30'(blue_white_white[0]) + 30'(red_white_white[1]);
    green_sum_white_colour <= 30'(blue_white_colour[0]) + 30'(red_white_colour[1]);
  end

  assign solver_valid   = stage_valid[STAGE_CORNER];
  assign solver_context = stage_flags[STAGE_CORNER][FLAG_CORNER_ODD];

  // ==========================================================================
  // Solver clock gate
  // ==========================================================================

  // The lanes run from their first corner until the last one has left, so
  // their valid pipelines are empty whenever the gate closes.
  localparam int DRAIN_BITS = $clog2(SOLVER_LATENCY + 1);

  logic [DRAIN_BITS-1:0] solver_drain;
  logic [DRAIN_BITS-1:0] solver_drain_next;
  logic                  solver_valid_next;

  always_comb begin
    solver_valid_next = stage_valid[STAGE_PAIRED] & !stage_flags[STAGE_PAIRED][FLAG_FIRST];
    if (solver_valid) begin
      solver_drain_next = DRAIN_BITS'(SOLVER_LATENCY);
    end else if (solver_drain != '0) begin
      solver_drain_next = solver_drain - 1'b1;
    end else begin
      solver_drain_next = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      solver_drain        <= '0;
      solver_clock_enable <= 1'b0;
    end else begin
      solver_drain        <= solver_drain_next;
      solver_clock_enable <= solver_valid_next | (solver_drain_next != '0);
    end
  end

endmodule
