// ===========================================================================
// rmsc_wint.sv : white plane of the output row, two pixels a clock
// ===========================================================================

module rmsc_wint
  import rmsc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Column slots
  input  logic             slot_valid,
  input  logic             slot_first,
  input  logic             slot_pair,
  input  logic             slot_last,
  input  logic             slot_final,
  input  logic             slot_close,
  input  logic             row_output,
  input  logic             row_output_first,
  input  logic             row_output_last,
  input  logic             row_output_odd,
  input  logic             row_quad_odd,
  input  logic             row_colour_even,
  input  logic             row_bypass,

  // Rows r-4, r-5 and r-6 from the line buffer
  input  logic [23:0]      down_pair,
  input  logic [23:0]      middle_pair,
  input  logic [23:0]      up_pair,

  // Slot, white value and raw pair of the output row
  output logic             white_valid,
  output logic             white_close,
  output logic             white_pair,
  output logic             white_first,
  output logic             white_last,
  output logic             white_output_first,
  output logic             white_output_last,
  output logic             white_output_odd,
  output logic             white_quad_odd,
  output logic             white_colour_even,
  output logic             white_bypass,
  output logic [11:0]      white_value,
  output logic [23:0]      white_raw
);

  // Flags carried with the data
  localparam int FLAG_PAIR         = 0;
  localparam int FLAG_FIRST        = 1;
  localparam int FLAG_LAST         = 2;
  localparam int FLAG_OUTPUT_FIRST = 3;
  localparam int FLAG_OUTPUT_LAST  = 4;
  localparam int FLAG_OUTPUT_ODD   = 5;
  localparam int FLAG_QUAD_ODD     = 6;
  localparam int FLAG_COLOUR_EVEN  = 7;
  localparam int FLAG_BYPASS       = 8;
  localparam int FLAG_BITS         = 9;

  // Stages, numbered by clocks after the slot
  localparam int STAGE_INPUT  = 3;
  localparam int STAGE_WINDOW = 4;
  localparam int STAGE_WHITE  = 6;

  // The white value waits here for the corners of its pair, which the
  // coefficient buffer reads 19 clocks after the slot.
  localparam int OUTPUT_STAGE = 19;
  localparam int DELAY_DEPTH  = OUTPUT_STAGE - STAGE_WHITE;

  // ==========================================================================
  // Slot pipeline and clock gate
  // ==========================================================================

  // Only slots 0 .. P of output rows come here, slot P for the last
  // corner. A close token follows the last slot of an aborted frame.
  logic                 stage_valid [2:STAGE_WHITE];
  logic                 stage_close [2:STAGE_WHITE];
  logic [FLAG_BITS-1:0] stage_flags [2:STAGE_WHITE];
  logic                 input_valid;
  logic [FLAG_BITS-1:0] input_flags;
  logic                 delay_occupied;
  logic                 pipeline_enable;
  logic                 pipeline_clock;

  always_comb begin
    input_valid                    = slot_valid & row_output & !slot_final;
    input_flags                    = '0;
    input_flags[FLAG_PAIR]         = slot_pair;
    input_flags[FLAG_FIRST]        = slot_first;
    input_flags[FLAG_LAST]         = slot_last;
    input_flags[FLAG_OUTPUT_FIRST] = row_output_first;
    input_flags[FLAG_OUTPUT_LAST]  = row_output_last;
    input_flags[FLAG_OUTPUT_ODD]   = row_output_odd;
    input_flags[FLAG_QUAD_ODD]     = row_quad_odd;
    input_flags[FLAG_COLOUR_EVEN]  = row_colour_even;
    input_flags[FLAG_BYPASS]       = row_bypass;

    pipeline_enable = input_valid | slot_close | delay_occupied;
    for (int stage = 2; stage <= STAGE_WHITE; stage++) begin
      pipeline_enable = pipeline_enable | stage_valid[stage] | stage_close[stage];
    end
  end

  rmsc_cg u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 2; stage <= STAGE_WHITE; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_close[stage] <= 1'b0;
      end
    end else begin
      stage_valid[2] <= input_valid;
      stage_close[2] <= slot_close;
      for (int stage = 3; stage <= STAGE_WHITE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_close[stage] <= stage_close[stage-1];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_flags[2] <= input_flags;
    for (int stage = 3; stage <= STAGE_WHITE; stage++) begin
      stage_flags[stage] <= stage_flags[stage-1];
    end
  end

  // ==========================================================================
  // Neighbours of the colour pixel
  // ==========================================================================

  // Rows y-1 and y+1 mirror into each other at the top and bottom rows.
  // The window holds pair p, and the pair after it is still at the input.
  logic [FLAG_BITS-1:0] input_stage;
  logic [FLAG_BITS-1:0] window_stage;
  logic [23:0]          up_source;
  logic [23:0]          down_source;
  logic [11:0]          window_up;
  logic [11:0]          window_down;
  logic [23:0]          window_middle;
  logic [11:0]          window_before;

  always_comb begin
    input_stage = stage_flags[STAGE_INPUT];
    up_source   = input_stage[FLAG_OUTPUT_FIRST] ? down_pair : up_pair;
    down_source = input_stage[FLAG_OUTPUT_LAST] ? up_pair : down_pair;
  end

  always_ff @(posedge pipeline_clock) begin
    window_up     <= input_stage[FLAG_COLOUR_EVEN] ? up_source[11:0] : up_source[23:12];
    window_down   <= input_stage[FLAG_COLOUR_EVEN] ? down_source[11:0] : down_source[23:12];
    window_middle <= middle_pair;
    window_before <= window_middle[23:12];
  end

  // Left and right, mirrored at columns -1 and W
  logic [11:0] left;
  logic [11:0] right;

  always_comb begin
    window_stage = stage_flags[STAGE_WINDOW];
    if (window_stage[FLAG_COLOUR_EVEN]) begin
      left  = window_stage[FLAG_FIRST] ? window_middle[23:12] : window_before;
      right = window_middle[23:12];
    end else begin
      left  = window_middle[11:0];
      right = window_stage[FLAG_LAST] ? window_middle[11:0] : middle_pair[11:0];
    end
  end

  // ==========================================================================
  // Gradients and means
  // ==========================================================================

  logic [11:0] difference_horizontal;
  logic [11:0] difference_vertical;
  logic [12:0] sum_horizontal;
  logic [12:0] sum_vertical;
  logic [23:0] difference_raw;

  always_ff @(posedge pipeline_clock) begin
    difference_horizontal <= (left > right) ? left - right : right - left;
    difference_vertical   <= (window_up > window_down) ? window_up - window_down : window_down - window_up;
    sum_horizontal        <= 13'(left) + 13'(right);
    sum_vertical          <= 13'(window_up) + 13'(window_down);
    difference_raw        <= window_middle;
  end

  logic [13:0] sum_all;
  logic [11:0] white_next;
  logic [11:0] white_colour;
  logic [23:0] white_raw_pair;

  always_comb begin
    sum_all = 14'(sum_horizontal) + 14'(sum_vertical) + 14'd2;
    if (difference_horizontal < difference_vertical) begin
      white_next = 12'((sum_horizontal + 13'd1) >> 1);
    end else if (difference_vertical < difference_horizontal) begin
      white_next = 12'((sum_vertical + 13'd1) >> 1);
    end else begin
      white_next = 12'(sum_all >> 2);
    end
  end

  always_ff @(posedge pipeline_clock) begin
    white_colour   <= white_next;
    white_raw_pair <= difference_raw;
  end

  // ==========================================================================
  // Delay to the coefficient read
  // ==========================================================================

  logic [1:0]           delay_control;
  logic [FLAG_BITS-1:0] delay_flags;

  rmsc_delay #(
    .DEPTH        (DELAY_DEPTH),
    .CONTROL_BITS (2),
    .DATA_BITS    (FLAG_BITS + 36)
  ) u_delay (
    .clk         (pipeline_clock),
    .reset_n     (reset_n),
    .control_in  ({stage_close[STAGE_WHITE], stage_valid[STAGE_WHITE]}),
    .data_in     ({stage_flags[STAGE_WHITE], white_colour, white_raw_pair}),
    .control_out (delay_control),
    .data_out    ({delay_flags, white_value, white_raw}),
    .occupied    (delay_occupied)
  );

  assign white_valid        = delay_control[0];
  assign white_close        = delay_control[1];
  assign white_pair         = delay_flags[FLAG_PAIR];
  assign white_first        = delay_flags[FLAG_FIRST];
  assign white_last         = delay_flags[FLAG_LAST];
  assign white_output_first = delay_flags[FLAG_OUTPUT_FIRST];
  assign white_output_last  = delay_flags[FLAG_OUTPUT_LAST];
  assign white_output_odd   = delay_flags[FLAG_OUTPUT_ODD];
  assign white_quad_odd     = delay_flags[FLAG_QUAD_ODD];
  assign white_colour_even  = delay_flags[FLAG_COLOUR_EVEN];
  assign white_bypass       = delay_flags[FLAG_BYPASS];

endmodule
