// ===========================================================================
// rmsc_apply.sv : corner means, gain times white plus offset
// ===========================================================================

module rmsc_apply
  import rmsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // Slot, white value and raw pair, 19 clocks after the line timer
  input  logic                      white_valid,
  input  logic                      white_close,
  input  logic                      white_pair,
  input  logic                      white_first,
  input  logic                      white_last,
  input  logic                      white_output_first,
  input  logic                      white_output_last,
  input  logic                      white_colour_even,
  input  logic                      white_bypass,
  input  logic [11:0]               white_value,
  input  logic [23:0]               white_raw,

  // Corners of the pair from the coefficient buffer
  input  logic [1:0][COEF_BITS-1:0] top_current,
  input  logic [1:0][COEF_BITS-1:0] top_next,
  input  logic [1:0][COEF_BITS-1:0] bottom_current,
  input  logic [1:0][COEF_BITS-1:0] bottom_next,

  // Output pair
  output logic                      result_valid,
  output logic                      result_close,
  output logic                      result_first,
  output logic                      result_last,
  output logic                      result_output_first,
  output logic                      result_output_last,
  output logic [23:0]               result_bayer,
  output logic [23:0]               result_white
);

  localparam int GAIN_SUM_BITS   = GAIN_BITS + 2;
  localparam int OFFSET_SUM_BITS = OFFSET_BITS + 2;
  localparam int CENTRED_BITS    = PIXEL_BITS + 1;
  localparam int PRODUCT_BITS    = GAIN_SUM_BITS + CENTRED_BITS;
  localparam int VALUE_BITS      = PRODUCT_BITS - 8;

  localparam logic signed [CENTRED_BITS-1:0] WHITE_CENTRE   = 2048;
  localparam logic signed [PRODUCT_BITS-1:0] ROUNDING       = 512;
  localparam logic signed [VALUE_BITS-1:0]   OFFSET_CENTRE  = 2048;
  localparam logic signed [VALUE_BITS-1:0]   PIXEL_MAXIMUM  = 4095;

  // Flags carried with the data
  localparam int FLAG_FIRST        = 0;
  localparam int FLAG_LAST         = 1;
  localparam int FLAG_OUTPUT_FIRST = 2;
  localparam int FLAG_OUTPUT_LAST  = 3;
  localparam int FLAG_COLOUR_EVEN  = 4;
  localparam int FLAG_BYPASS       = 5;
  localparam int FLAG_BITS         = 6;

  // Stages, numbered by clocks after the slot
  localparam int INPUT_STAGE  = 19;
  localparam int STAGE_CORNER = 22;
  localparam int STAGE_SUM    = 23;
  localparam int STAGE_SCALED = 24;
  localparam int STAGE_RESULT = 25;

  // ==========================================================================
  // Delay to the corners and clock gate
  // ==========================================================================

  logic                 input_valid;
  logic [FLAG_BITS-1:0] input_flags;
  logic                 corner_valid;
  logic                 corner_close;
  logic [FLAG_BITS-1:0] corner_flags;
  logic [11:0]          corner_white;
  logic [23:0]          corner_raw;
  logic                 delay_occupied;
  logic                 stage_valid [STAGE_SUM:STAGE_RESULT];
  logic                 stage_close [STAGE_SUM:STAGE_RESULT];
  logic [FLAG_BITS-1:0] stage_flags [STAGE_SUM:STAGE_RESULT];
  logic                 pipeline_enable;
  logic                 pipeline_clock;

  always_comb begin
    input_valid                    = white_valid & white_pair;
    input_flags                    = '0;
    input_flags[FLAG_FIRST]        = white_first;
    input_flags[FLAG_LAST]         = white_last;
    input_flags[FLAG_OUTPUT_FIRST] = white_output_first;
    input_flags[FLAG_OUTPUT_LAST]  = white_output_last;
    input_flags[FLAG_COLOUR_EVEN]  = white_colour_even;
    input_flags[FLAG_BYPASS]       = white_bypass;

    pipeline_enable = input_valid | white_close | delay_occupied;
    for (int stage = STAGE_SUM; stage <= STAGE_RESULT; stage++) begin
      pipeline_enable = pipeline_enable | stage_valid[stage] | stage_close[stage];
    end
  end

  rmsc_cg u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clock)
  );

  rmsc_delay #(
    .DEPTH        (STAGE_CORNER - INPUT_STAGE),
    .CONTROL_BITS (2),
    .DATA_BITS    (FLAG_BITS + 36)
  ) u_delay (
    .clk         (pipeline_clock),
    .reset_n     (reset_n),
    .control_in  ({white_close, input_valid}),
    .data_in     ({input_flags, white_value, white_raw}),
    .control_out ({corner_close, corner_valid}),
    .data_out    ({corner_flags, corner_white, corner_raw}),
    .occupied    (delay_occupied)
  );

  always_ff @(posedge pipeline_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = STAGE_SUM; stage <= STAGE_RESULT; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_close[stage] <= 1'b0;
      end
    end else begin
      stage_valid[STAGE_SUM] <= corner_valid;
      stage_close[STAGE_SUM] <= corner_close;
      for (int stage = STAGE_SUM + 1; stage <= STAGE_RESULT; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_close[stage] <= stage_close[stage-1];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_flags[STAGE_SUM] <= corner_flags;
    for (int stage = STAGE_SUM + 1; stage <= STAGE_RESULT; stage++) begin
      stage_flags[stage] <= stage_flags[stage-1];
    end
  end

  // ==========================================================================
  // Corner sums
  // ==========================================================================

  // Index 0 is the even pixel of the pair, 1 the odd pixel. Corner index
  // 0 .. 3 is top p, top p+1, bottom p, bottom p+1.
  logic        [COEF_BITS-1:0]       corner     [2][4];
  logic signed [GAIN_SUM_BITS-1:0]   gain_sum   [2];
  logic        [OFFSET_SUM_BITS-1:0] offset_sum [2];
  logic        [11:0]                sum_white  [2];
  logic        [23:0]                sum_raw;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      corner[pixel][0] = top_current[pixel];
      corner[pixel][1] = top_next[pixel];
      corner[pixel][2] = bottom_current[pixel];
      corner[pixel][3] = bottom_next[pixel];
    end
  end

  // The white pixel of the pair keeps its raw value
  always_ff @(posedge pipeline_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      gain_sum[pixel]   <= GAIN_SUM_BITS'(signed'(corner[pixel][0][COEF_BITS-1:OFFSET_BITS]))
                         + GAIN_SUM_BITS'(signed'(corner[pixel][1][COEF_BITS-1:OFFSET_BITS]))
                         + GAIN_SUM_BITS'(signed'(corner[pixel][2][COEF_BITS-1:OFFSET_BITS]))
                         + GAIN_SUM_BITS'(signed'(corner[pixel][3][COEF_BITS-1:OFFSET_BITS]));
      offset_sum[pixel] <= OFFSET_SUM_BITS'(corner[pixel][0][OFFSET_BITS-1:0])
                         + OFFSET_SUM_BITS'(corner[pixel][1][OFFSET_BITS-1:0])
                         + OFFSET_SUM_BITS'(corner[pixel][2][OFFSET_BITS-1:0])
                         + OFFSET_SUM_BITS'(corner[pixel][3][OFFSET_BITS-1:0]);
    end
    sum_white[0] <= corner_flags[FLAG_COLOUR_EVEN] ? corner_white : corner_raw[11:0];
    sum_white[1] <= corner_flags[FLAG_COLOUR_EVEN] ? corner_raw[23:12] : corner_white;
    sum_raw      <= corner_raw;
  end

  // ==========================================================================
  // Gain times centred white
  // ==========================================================================

  logic signed [CENTRED_BITS-1:0]    centred        [2];
  logic signed [PRODUCT_BITS-1:0]    product        [2];
  logic        [OFFSET_SUM_BITS-1:0] product_offset [2];
  logic        [11:0]                product_white  [2];
  logic        [23:0]                product_raw;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      centred[pixel] = signed'({1'b0, sum_white[pixel]}) - WHITE_CENTRE;
    end
  end

  always_ff @(posedge pipeline_clock) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      product[pixel]        <= gain_sum[pixel] * centred[pixel];
      product_offset[pixel] <= offset_sum[pixel];
      product_white[pixel]  <= sum_white[pixel];
    end
    product_raw <= sum_raw;
  end

  // ==========================================================================
  // Round, add offset, clamp
  // ==========================================================================

  logic signed [VALUE_BITS-1:0] scaled      [2];
  logic signed [VALUE_BITS-1:0] value       [2];
  logic        [11:0]           value_clamp [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      scaled[pixel] = VALUE_BITS'((product[pixel] + ROUNDING) >>> 10);
      value[pixel]  = scaled[pixel] + signed'(VALUE_BITS'(product_offset[pixel])) - OFFSET_CENTRE;
      if (value[pixel] < 0) begin
        value_clamp[pixel] = '0;
      end else if (value[pixel] > PIXEL_MAXIMUM) begin
        value_clamp[pixel] = 12'd4095;
      end else begin
        value_clamp[pixel] = value[pixel][11:0];
      end
    end
  end

  always_ff @(posedge pipeline_clock) begin
    result_bayer <= stage_flags[STAGE_SCALED][FLAG_BYPASS] ? product_raw : {value_clamp[1], value_clamp[0]};
    result_white <= {product_white[1], product_white[0]};
  end

  assign result_valid        = stage_valid[STAGE_RESULT];
  assign result_close        = stage_close[STAGE_RESULT];
  assign result_first        = stage_flags[STAGE_RESULT][FLAG_FIRST];
  assign result_last         = stage_flags[STAGE_RESULT][FLAG_LAST];
  assign result_output_first = stage_flags[STAGE_RESULT][FLAG_OUTPUT_FIRST];
  assign result_output_last  = stage_flags[STAGE_RESULT][FLAG_OUTPUT_LAST];

endmodule
